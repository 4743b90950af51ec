Gregale-RIU design review
=========================

The plan was reviewed against the statement of work by working concrete cases through it, in three rounds:
the first plan (R1 to R10), the fixed plan (S1 to S4), and the specification written from it (P1 to P7).
The layout runs then showed three faults of the plan's own figures (P8 to P10).
The protocol models then checked the credit, queue and dedup rules of the specification, and the
counterexample to each rule that we did not choose is a row too (M1 to M7). Each row gives the failing case,
its severity, the fix or the reason for none, and the run that covers it.

Bench runs are named by their ``+test`` argument. All twelve runs pass at commit ca3c165, with seeds 1 to 20
of each (run record First passes of the top-level bench), and "passes" below means that run. "Planned" marks
a test that is not written yet or a check that has not run. Coverage passes. Mutation testing passes with
three surviving mutants, which get better tests: the spill-flag write of a slice's table stuck at 0, a
constant bit in the ingress queue's lane ranking, and a slot compare in the overflow store. The reference
model's own tests (``python3 -m pytest model/test_riu_ref.py``) pass, 26 of 26.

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
     - No stage per pitch, a 7-cycle credit loop, 16 queue entries (plan, Sizes), 16-entry response FIFOs.
     - ``workload`` figures ``scatter_ids_per_cycle`` and ``batch_cycles`` (passes; plan, Cycle budget)
   * - R2
     - Keys to ``u_slice3`` passed three spine stages each way, so the round trip was 9 to 11 cycles and the
       7-cycle assertion fires on the first relabel key to that slice.
     - medium
     - Stage table with the same stages for every slice, reassembly at mid-spine.
     - round-trip assertions in every run (passes)
   * - R3
     - With the trunk latency charged to ``throttle``, or its register far from the mean arrival of the port
       registers, output paths fail by 200 to 300 ps.
     - high
     - Budgets from the mean arrival at port registers, every port register within 50 ps of it, a stated
       slice insertion delay, port registers placed by their pins.
     - sign-off clock and slack checks at every corner; the project's skew and insertion-delay script
       (planned)
   * - R4
     - The dedup loop reaches about 1,035 ps at SS when it ends on a clock-gate enable.
     - medium
     - Loop state takes D-pin enables and is never gated; LVT allowed on the loop.
     - placed timing at SS with scan flops, met (run record Slice placement at INGRESS_DEPTH 16); slice
       setup slack at sign-off (planned)
   * - R5
     - With ``hresetn`` through a synchronizer, a write in the first two cycles after release is dropped with
       OKAY. A registered ``smp_ready`` lets a beat transfer in the cycle where the core reset starts.
     - high
     - ``hresetn`` acts directly on the fabric logic; ``smp_ready`` is gated with the synchronized core reset.
     - ``reset_core``, ``reset_fabric``: access in the first cycle after each reset, ``rst_n`` falling with
       ``smp_valid`` high (passes)
   * - R6
     - A core reset alone held the alarm path in reset: an alarm in a 16-cycle reset reached ``throttle`` 20
       cycles later.
     - high
     - Alarm path, sensor settings and ``throttle`` on the core control reset from ``hresetn``.
     - ``alarm`` with an alarm during a core reset alone; ``registers`` and the reset runs read back after
       each reset (passes)
   * - R7
     - A fabric reset 0.5 ns after a configuration request cleared the data while the core could still
       capture it, giving a value that neither side wrote.
     - medium
     - Holding registers have no reset and load only when a request is raised.
     - ``reset_sweep``: each reset at its minimum length, from a random start, in every cycle of a
       configuration and a status transfer (passes)
   * - R8
     - With the fixed table sizes, about 4% of nominal batches overflowed some set's two ways and the
       16-entry store.
     - medium
     - Rate and outcome stated; replaced by displacement (S1).
     - ``overflow`` (passes)
   * - R9
     - The kit's memory views OR writes into old contents and the register file's view has other pins, so a
       second batch reads stale rows.
     - medium
     - The project's own memory models.
     - ``back_to_back`` in RTL simulation (passes) and in gate-level simulation (planned)
   * - R10
     - No power feed model, so drop at the sensor's pins could not be computed.
     - medium
     - Bump model: 16 um pads, VDD and VSS alternating, each rail on a 50 um pitch, fed on the M9 straps.
     - sign-off IR check with those feed points; the project's sensor-pin IR script (planned)
   * - S1
     - About 4% of nominal batches lose keys, because both home ways and the 16-entry store of some set fill.
     - high
     - Fixed by displacement into the next 7 sets, with a spill flag per set and a slow path. No modelled
       nominal batch loses a key (interface specification, Capacity errors).
     - ``overflow`` (one set past its ways, the store and 7 neighbours; one slice past 1,024 keys) and
       ``skew`` (passes); model Monte Carlo (done)
   * - S2
     - A fabric reset alone cleared the batch configuration of a running batch, so its remaining phases ran
       with the reset values.
     - high
     - Fixed: batch copies in the core data domain, loaded only by an accepted start, reset only by
       ``rst_n``.
     - ``reset_fabric``: ``hresetn`` mid-batch, outputs checked against the model (passes)
   * - S3
     - The asynchronous assertion of a reset reached synchronous flops, and the live ``smp_ready`` output,
       between clock edges.
     - high
     - Fixed: both resets synchronized in assertion and release, ``smp_ready`` gated by the synchronized
       reset, minimum lengths that include the synchronizer.
     - ``reset_core``, ``reset_both``, ``reset_sweep`` (passes); four-state simulation after reset
       (planned)
   * - S4
     - The relabel round trip exceeded 7 cycles, and two plan sections disagreed on the spine stages.
     - medium
     - Fixed: no stage per pitch, and one stage table counted from the landing register, at most 7 cycles.
     - round-trip assertions in every run (passes)
   * - P1
     - Dedup clears one key a cycle, and each ID is used 8 times, so one slice can receive about 2,300 keys.
       The dedup drain then reaches 296 cycles against the 150 budgeted.
     - low
     - Budget redone from the cycle model (plan, Cycle budget). No design change.
     - ``workload`` ``batch_cycles`` (passes)
   * - P2
     - The relabel lanes stall 2 cycles for every lookup whose home set has spilled, also when the key is
       found at home or in the store. With 16 queue entries the slow path then adds up to 1,008 cycles to
       the worst of 20,000 nominal batches, and more than the 588 cycles left after the slowest modelled
       batch in 8 of them (``python3 model/riu_ref.py --monte-carlo 20000 --seed 1 --margin 588
       --found-stall 2``). Of 200,000 batches (``--monte-carlo 200000 --seed 2``, the same options
       otherwise), 92 pass 588 cycles and the worst adds 1,248.
     - medium
     - Open. The stall is decided on the spill flag alone, to keep the tag compare off the queue's release
       path. Combining the 200,000 batches' slow-path cycles with the 193 nominal totals of the plan's Cycle
       budget, with every stall cycle charged in full and the two taken as independent, about 7 in 100,000
       nominal batches would pass 5,400 cycles. In the cycle model only part of the stall cycles shows in a
       batch's total (plan, Cycle budget).
     - model Monte Carlo (done); ``overflow`` with displaced keys in relabel (passes)
   * - P3
     - The relabel round-trip assertion would fire on a key that probes, whose round trip takes up to 9 + 2n
       cycles, and on a beat that meets a bank conflict behind a slow-path lookup.
     - medium
     - The assertion judges only beats issued into an empty relabel path, and allows a later answer from a
       slice that may hold a spilled set, within a second bound (plan, Spine).
     - round-trip assertions in every run (passes; the earlier form fired in ``small_odd``, seed 8)
   * - P4
     - A skewed batch sends up to 8,192 keys to one slice, twice the ID buffer. With 1,024 unique IDs in one
       slice, slow-path stalls hold dedup about 14,800 cycles, so a queue that kept releasing would
       overwrite unread rows.
     - high
     - The queue holds its keys (and so its credits) while the ID buffer is full.
     - ``skew`` with every ID in one slice (passes)
   * - P5
     - After ``START``, a ``STATUS`` read in the next transfer returns the previous batch's ``DONE = 1``,
       because the start and the new snapshot take at least two synchronizer crossings.
     - medium
     - Fixed: a ``start_seen`` bit in the status word flips for every ``START`` that the sequencer acts on.
       Core reads wait until the fabric's copy matches, and a ``CTRL`` write waits for the previous
       ``START``'s outcome (plan, Control, sensor and throttle).
     - ``workload``, ``back_to_back`` and ``registers`` read ``STATUS`` right after ``START`` (passes)
   * - P6
     - After ``hresetn`` alone mid-batch, ``STATUS`` reads its reset value (``BUSY = 0``) until the status is
       sent again, so software sees an idle core.
     - medium
     - A core status read waits until a snapshot taken after the last reset of either domain has arrived.
     - ``reset_fabric`` (passes)
   * - P7
     - ``edge_valid`` and ``uniq_valid`` from flops with a synchronous reset stay high in the first cycle of
       the core reset, so a beat can transfer while its logic is in reset. The order of ``ERR_LIST`` and
       ``ERR_TABLE`` for one key was also open, so model and RTL could disagree.
     - low
     - Fixed: both valids are gated with the synchronized core reset like ``smp_ready``, and the list-full
       check comes first.
     - ``reset_core``, ``reset_sweep``, ``overflow`` (passes)
   * - P8
     - The plan built each slice for a clock insertion delay of 150 ps at SS. The routed slice's tree needs
       five levels, because a gated branch is an ICG and a leaf buffer behind it, and puts its registers at
       166 to 186 ps, so 1,947 of 4,218 clock pins miss 150 +- 25 ps.
     - low
     - The stated delay is 175 ps +- 25 ps at SS, the value of the routed slice, to which the top's tree is
       balanced; the slice's views carry it.
     - ``make check-clock-tree`` (slice and top, every corner)
   * - P9
     - The sensor's stand-in LEF left 0.24 um strips open on M3 and M5 beside each signal pin. The router
       dropped 6 other nets from M6 to M5 inside the M5 strips, up to 0.13 um over the sensor, against the
       keep-out of no M1 to M5 wire over it.
     - medium
     - M5 is obstructed over the whole sensor; its pins are reached on M3 from the south.
     - ``make check-sensor-keepout`` on the routed top
   * - P10
     - The plan took an unrepeated M7 wire across a slice as 12.5 ohm and 0.147 fF a um, the platform's
       figures. Extracted between the many M7 wires over the slices it has about 0.27 fF a um, and 200 um
       hub-to-spine wires reached 0.30 to 0.37 ns of slew against 0.32, after repair had judged them by the
       platform's figures.
     - medium
     - Repair after global routing takes 0.27 fF a um for M7, so that it puts repeaters in the channels,
       and an ECO stage upsizes drivers on the routed top against sign-off's extraction.
     - sign-off ``electrical`` on the routed top
   * - M1
     - With the table written two cycles after the decision, one key offered in four successive cycles over
       an earlier batch's entry under cleared valid bits: the fourth decision reads its row in the cycle of
       the write and gets the old word, no forward register holds the insert any longer, and the stale entry
       under the now valid way matches, so the key gets a wrong offset.
     - high
     - Table written in the cycle after the decision from the first forward register (plan, Slice).
     - ``back_to_back``: same key in three and in four successive cycles over a stale entry (planned)
   * - M2
     - With one forward register, the same key offered in three successive cycles gets a wrong offset at its
       third decision, in the same way as M1.
     - high
     - Two forward registers.
     - as M1 (planned)
   * - M3
     - Displacing in the loop by the valid bits writes a row that the loop never read. With keys (set, tag)
       (0,1), (0,0), (0,2), (0,3), (1,0), (0,4), (1,0) in a model of 2 ways and a 2-entry store, (0,4) lands
       in set 1 way 1, its row write puts the entry of (0,1) into set 1 way 0, and (1,0) is then inserted
       twice.
     - high
     - Only the probes place a displaced key, and its row write is built from the probed row (plan,
       Displacement and the slow path).
     - ``overflow``: a key displaced into the next set just after that set's own first key, then that key
       again (planned)
   * - M4
     - Keeping the row read when a stall began misses the insert written in that cycle. With (0,0), (1,1),
       (0,1), (0,2), (0,3), (1,0), (0,4), (1,0), key (0,4) stalls for its probe with (1,0) behind it, and
       after the stall (1,0) matches the earlier batch's entry in set 1 way 1.
     - high
     - The key behind a stall has its row read again in the stall's last cycle.
     - ``back_to_back``: a key of the next set written as a probing key stalls, and the same key right
       behind it, over a stale entry (planned)
   * - M5
     - A key that passes an empty queue returns no credit. A beat with two keys for one slice reaches its
       empty queue, one key passes it, and that slice's credits are no longer conserved. After
       ``INGRESS_DEPTH`` such keys no beat to that slice can issue.
     - high
     - ``credit`` counts every key that left the queue or passed it.
     - every run, which a lost credit would stop (passes)
   * - M6
     - With one route-FIFO entry, a beat with both keys to one slice and then one with both keys to another
       fit the credits and the response entries, and the second is written to a full route FIFO.
     - high
     - 16 route entries, as many beats as the response FIFOs can reserve (plan, Top again).
     - ``backpressure``: ``edge_ready`` low until every response entry is reserved, beats spread over the
       four slices (planned)
   * - M7
     - With one queue entry, a beat with two keys for one slice never issues and the batch stops.
     - high
     - Queue and response FIFO each hold a whole beat.
     - ``skew``, beats with four keys for one slice (passes)

Found sound: the single-edge batch worked through the model, offsets and bases across slices, ``SLICE_SHIFT``
at 0 and 28, a 12-bit base (at most 3,072) and local IDs up to 4,095, displacement across set 511, a
displaced entry next to a native key with the same tag, the reset lengths against both synchronizers, slice
area at 53%, the slice's macro placement, and M7 tracks over the slices (plan, Floorplan).
