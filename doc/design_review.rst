Gregale-RIU design review
=========================

The plan was reviewed against the statement of work by working concrete cases through it, in three rounds:
the first plan (R1 to R10), the fixed plan (S1 to S4), and the specification written from it (P1 to P7).
Each row gives the failing case, its severity, the fix or the reason for none, and the run that covers it.
Bench runs are named by their ``+test`` argument. None of them has run yet, so every bench entry is planned.
The reference model's own tests (``python3 -m pytest model/test_riu_ref.py``) pass, 26 of 26.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a register per slice pitch the credit loop to ``u_slice3`` is 6 to 11 cycles, and 8 queue
       entries give 2.3 to 3.2 keys a cycle, so a nominal batch takes 5,568 to 7,724 cycles.
     - high
     - No stage per pitch, a 7-cycle credit loop, 12 queue entries (3.85 to 3.92 keys a cycle in the cycle
       model), 16-entry response FIFOs.
     - ``+test=workload`` figures ``scatter_ids_per_cycle`` and ``batch_cycles`` (planned)
   * - R2
     - Keys to ``u_slice3`` passed three spine stages each way, so the round trip was 9 to 11 cycles and the
       7-cycle assertion fires on the first relabel key to that slice.
     - medium
     - Stage table with the same stages for every slice, reassembly at mid-spine.
     - RTL assertion in ``+test=workload`` and ``+test=small_odd`` (planned)
   * - R3
     - With the trunk latency charged to ``throttle``, or its register far from the mean arrival of the port
       registers, output paths fail by 200 to 300 ps.
     - high
     - Budgets from the mean arrival at port registers, every port register within 50 ps of it, a stated
       slice insertion delay (150 ps at SS), port registers placed by their pins.
     - sign-off clock and slack checks at every corner; the project's skew and insertion-delay script
       (planned)
   * - R4
     - The dedup loop reaches about 1,035 ps at SS when it ends on a clock-gate enable.
     - medium
     - Loop state takes D-pin enables and is never gated; LVT allowed on the loop.
     - placed timing at SS with scan flops; slice setup slack at sign-off (planned)
   * - R5
     - With ``hresetn`` through a synchronizer, a write in the first two cycles after release is dropped with
       OKAY. A registered ``smp_ready`` lets a beat transfer in the cycle where the core reset starts.
     - high
     - ``hresetn`` acts directly on the fabric logic; ``smp_ready`` is gated with the synchronized core reset.
     - ``+test=reset_core``, ``+test=reset_fabric``: access in the first cycle after each reset,
       ``rst_n`` falling with ``smp_valid`` high (planned)
   * - R6
     - A core reset alone held the alarm path in reset: an alarm in a 16-cycle reset reached ``throttle`` 20
       cycles later.
     - high
     - Alarm path, sensor settings and ``throttle`` on the core control reset from ``hresetn``.
     - ``+test=alarm`` with an alarm during a core reset; ``+test=registers`` readback after each reset
       (planned)
   * - R7
     - A fabric reset 0.5 ns after a configuration request cleared the data while the core could still
       capture it, giving a value that neither side wrote.
     - medium
     - Holding registers have no reset and load only when a request is raised.
     - ``+test=reset_sweep``: each reset at its minimum length, from a random start, in every cycle of a
       configuration and a status transfer (planned)
   * - R8
     - With the fixed table sizes, about 4% of nominal batches overflowed some set's two ways and the
       16-entry store.
     - medium
     - Rate and outcome stated; replaced by displacement (S1).
     - ``+test=overflow`` (planned)
   * - R9
     - The kit's memory views OR writes into old contents and the register file's view has other pins, so a
       second batch reads stale rows.
     - medium
     - The project's own memory models.
     - ``+test=back_to_back`` in RTL and gate-level simulation (planned)
   * - R10
     - No power feed model, so drop at the sensor's pins could not be computed.
     - medium
     - Bump model: 16 um pads, VDD and VSS alternating, each rail on a 50 um pitch, fed on the M9 straps.
     - sign-off IR check with those feed points; the project's sensor-pin IR script (planned)
   * - S1
     - About 4% of nominal batches lose keys, because both home ways and the 16-entry store of some set fill.
     - high
     - Displacement into the next 7 sets with a spill flag per set and a slow path. In the model, 834 of
       20,000 batches needed it and none lost a key, nor any of 200,000.
     - ``+test=overflow`` (one set past ways, store and 7 neighbours; one slice past 1,024 keys),
       ``+test=skew``; model Monte Carlo (done)
   * - S2
     - A fabric reset alone cleared the batch configuration of a running batch, so its remaining phases ran
       with the reset values.
     - high
     - Batch copies in the core data domain, loaded only by an accepted start, reset only by ``rst_n``.
     - ``+test=reset_fabric``: ``hresetn`` mid-batch, outputs checked against the model (planned)
   * - S3
     - The asynchronous assertion of a reset reached synchronous flops, and the live ``smp_ready`` output,
       between clock edges.
     - high
     - Both resets synchronized in assertion and release; ``smp_ready`` gated by the synchronized reset;
       minimum lengths include the synchronizer.
     - ``+test=reset_core``, ``+test=reset_both``, ``+test=reset_sweep``; four-state simulation after reset
       (planned)
   * - S4
     - The relabel round trip exceeded 7 cycles, and two plan sections disagreed on the spine stages.
     - medium
     - No stage per pitch; stage table counted from the landing register, at most 7 cycles.
     - RTL assertion in ``+test=workload`` (planned)
   * - P1
     - Dedup clears one key a cycle, and each ID is used 8 times, so one slice can receive about 2,300 keys.
       The dedup drain then reaches 296 cycles against the 150 budgeted.
     - low
     - Budget redone from the cycle model: worst 4,849 of 5,400 cycles. No design change.
     - ``+test=workload`` ``batch_cycles`` (planned)
   * - P2
     - If every relabel lookup whose home set has spilled holds both lanes for 2 cycles, also when it is found
       at home or in the store, the slow path adds up to 1,008 cycles to the worst of 20,000 nominal batches,
       and more than the 551 cycles left after the slowest modelled batch in 9 of them (``--monte-carlo 20000
       --seed 1 --margin 550 --found-stall 2``).
     - medium
     - Only a lookup that probes stalls, for at most ``2 + 2n`` cycles; probing stops at the first set with a
       free way. Worst case 576 cycles, 1 batch of 20,000 above 550.
     - model Monte Carlo (done); ``+test=overflow`` with displaced keys in relabel (planned)
   * - P3
     - The relabel round-trip assertion would fire on a key that probes, whose round trip takes up to 9 + 2n
       cycles.
     - medium
     - The assertion exempts keys delayed by any stall: a full queue, a bank conflict, a slow-path lookup, a
       full response FIFO or a held ``edge_ready``.
     - ``+test=overflow`` and ``+test=workload`` with the assertion on (planned)
   * - P4
     - A skewed batch sends up to 8,192 keys to one slice, twice the ID buffer. With 1,024 unique IDs in one
       slice, slow-path stalls hold dedup about 14,800 cycles, so a queue that kept releasing would
       overwrite unread rows.
     - high
     - The queue holds its keys (and so its credits) while the ID buffer is full.
     - ``+test=skew`` with every ID in one slice (planned)
   * - P5
     - After ``START``, a ``STATUS`` read in the next transfer returns the previous batch's ``DONE = 1``,
       because the start and the new snapshot take at least two synchronizer crossings.
     - medium
     - A core status read waits for a snapshot taken after the core handled every earlier ``START``.
     - ``+test=back_to_back`` and ``+test=registers`` read ``STATUS`` right after ``START`` (planned)
   * - P6
     - After ``hresetn`` alone mid-batch, ``STATUS`` reads its reset value (``BUSY = 0``) until the status is
       sent again, so software sees an idle core.
     - medium
     - A core status read waits until a snapshot taken after the last reset of either domain has arrived.
     - ``+test=reset_fabric`` (planned)
   * - P7
     - ``edge_valid`` and ``uniq_valid`` from flops with a synchronous reset stay high in the first cycle of
       the core reset, so a beat can transfer while its logic is in reset. The order of ``ERR_LIST`` and
       ``ERR_TABLE`` for one key was also open, so model and RTL could disagree.
     - low
     - Both valids gated with the synchronized reset; the list-full check comes first.
     - ``+test=reset_core``, ``+test=reset_sweep``, ``+test=overflow`` (planned)

Found sound: the single-edge batch worked through the model, offsets and bases across slices, ``SLICE_SHIFT``
at 0 and 28, a 12-bit base (at most 3,072) and local IDs up to 4,095, displacement across set 511, a
displaced entry next to a native key with the same tag, the reset lengths against both synchronizers, slice
area at 53% (about 21,100 um\ :sup:`2`), the slice's macro row (114 to 118 of 120 um), and M7 tracks over the
slices.
