Coverage and mutants of the top-level bench
===========================================

``signoff run signoff/riu.toml --only coverage,mutants`` on commit ca3c165 passed coverage (3 of 3 items)
and mutants (2 of 2 items), with three survivors in the draw over all modules:

.. code-block:: text

   survivor 1 (all): rtl/riu_slice_table.sv:83: u_slice1.u_dedup.write_spill stuck at 0 in
     'write_enable && write_spill', in the logic of u_slice1.u_table.spill_flags
   survivor 3 (all): rtl/riu_slice_ingress.sv:91: bit 2 of a constant inverted in
     '{29{item_valid[i] && (item_rank[i] == 3'(k))}} & item[i]', in the logic of u_slice1.u_ingress.ranked
   survivor 4 (all): rtl/riu_slice_store.sv:97: bit 1 of a constant inverted in 'pending_slot == 4'(i)',
     in the logic of u_slice0.u_store.slot_hit_next

Survivor 1 changes only the spill flag of set 31 of slice 1, and survivor 4 only the pending-insert match of
overflow-store slot 6 of slice 0; the bench never displaced a key from that set, nor looked up a store key
while its insert to that slot was pending. The overflow run now displaces one key from every set of every
slice and relabels each displaced key, and the skew run fills every store slot of every slice and looks each
key up again in the next two cycles. Both mutants now fail (overflow: edge beat 549 of ``spill_from_0``
reads 0xFFFF; skew: offsets one too high in ``store_repeated``), and the checks were also seen to fail on
scratch copies of the RTL with the fault moved to other sets, slots and slices. The same change added a
check that STATUS, the error bits and UNIQUE_COUNTn read clear right after every accepted START, which three
stale-status faults of the sequencer fail.

After commit 88abc9f the mutants check catches 29 of 30 mutants over all modules (bar 85%) and 20 of 20 in
control logic (bar 70%), with one proved equivalent. Survivor 3 remains. It changes bit 2 of a queue entry
only when a command arrives alone, and that bit is read only by signals masked by a lane valid and by the
read address of a table bank that is not being read; the top never sends a command in the same cycle as
keys. We found no input that makes it visible at the top's ports, and sign-off's proof that would set it
aside does not finish on a design of this size, so it stays listed as a survivor.

Survivor 3 and the slice port rule (commit 186747a)
---------------------------------------------------

The interface specification, Slice ports, now states that a command reaches a slice only in a cycle
without keys: the top's issue logic sends keys only in cycles without a command, and the landing and
far-leg registers delay both by the same two cycles. The slice checks the rule with the assertion
``command_without_keys`` at its ports. Survivor 3 changes a queue entry only for a command that arrives
alone, in bits that nothing reads for a command, so it stays listed as a survivor for that reason. The
directed test at the slice's ports (``make slice-ports``, in ``make test``) passes legal traffic and fails, as
it must, on the assertion when ``START`` arrives in the cycle of a key.

``signoff run signoff/riu.toml --only lock,design,bench,coverage,mutants -j 2`` on commit 186747a (RTL with
the relabel change of review P2 and the port rule) passed bench (16 of 16), coverage (3 of 3) and mutants
(2 of 2): 29 of 30 mutants caught over all modules (96.7%, bar 85%) and 20 of 20 in control logic (bar
70%), one proved equivalent in each draw. The one survivor is survivor 3:

.. code-block:: text

   survivor 3 (all): rtl/riu_slice_ingress.sv:91: bit 2 of a constant inverted in
     '{29{item_valid[i] && (item_rank[i] == 3'(k))}} & item[i]', in the logic of u_slice1.u_ingress.ranked
     (Yosys's $and, pin B, bit 2 of 29)
