Gregale-RIU design review
=========================

The plan was reviewed against the statement of work by working concrete cases through it, in three rounds:
the first plan (R1 to R10), the fixed plan (S1 to S4), and the specification written from it (P1 to P7).
The layout runs then showed three faults of the plan's own figures (P8 to P10), and a failed gate-level run
showed one fault of the slice's assertions (P11). The protocol models then checked the credit, queue and
dedup rules of the specification, and the counterexample to each rule that we did not choose is a row too
(M1 to M7). Release 1.0 was then reviewed as chip integration would take its bundle, with its open items
and the slice's own mutant draw (V1 to V8). Each row gives the failing case, its severity, the fix or the reason for none, and the test or
make target that covers it, with the run record and the commit of each run. A figure that comes from the
plan's reasoning and not from a run is marked so.

Bench runs are named by their ``+test`` argument. Sign-off runs twelve of them, which is its limit:
``workload``, ``backpressure``, ``small_odd``, ``back_to_back``, ``skew``, ``overflow,spill_found``,
``registers``, ``alarm``, ``reset_core``, ``reset_fabric``, ``reset_both`` and ``reset_sweep``. The
``spill_found`` run, in which a slice's lanes look up found keys in spilled sets, therefore runs together
with ``overflow`` as ``+test=overflow,spill_found``. The ``cycles`` run plays the reference model's
committed cases of nominal batches and of one full slice, and ``make cycle-tie`` uses it with
``overflow,spill_found`` and ``workload``. The twelve runs, then with ``overflow`` alone, first passed at
commit ca3c165 with seeds 1 to 20 of each (run record First passes of the top-level bench). The last run
record of the bench is at commit 186747a (bench 16 of 16, run record Coverage and mutants of the top-level
bench), before ``spill_found`` was added. A bench test marked "not written" does not exist yet. Rows M1 to
M4 are tested by a directed test at the slice's ports, ``make slice-dedup``, whose three cases drive one
slice with keys aimed at chosen sets and judge every result with the test's own scoreboard; ``make
slice-dedup-selftest`` builds scratch copies of the RTL with one row's fix reverted each and fails unless
each makes its case fail. Both run in ``make test`` from commit 1201707, after release 1.0. Row M6 is
tested by the top-level bench's ``route_full`` run, which sign-off does not run (``make route-full`` and its
self-test, in ``make test`` from commit 15f733f).

Coverage passes (3 of 3 items) at commit 186747a. At the same commit the mutants check catches 29 of 30
mutants over all modules and 20 of 20 in control logic. The one survivor, survivor 3 in the ingress queue's
lane ranking, is kept under the slice port rule (interface specification, Slice ports), because we found no
input at the top's ports that shows it (run record Coverage and mutants of the top-level bench). In the
release run of release 1.0.1 (commit 9438099) the top's draw catches 29 of 30 and 20 of 20 with the same
survivor, and the slice's own draw 29 of 30 and 20 of 20 (rows V7 and V8). The
reference model's tests and those of the project's own checks run with ``python3 -m pytest model
scripts``. All 121 pass (40 of the model, 81 of the checks) at commit d342357 (``python3 -m pytest -q -p
no:cacheprovider model scripts``, no run record).

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a register per slice pitch the credit loop to ``u_slice3`` is 6 to 11 cycles, and 8 queue
       entries give 2.3 to 3.2 keys a cycle, so a nominal batch takes 5,568 to 7,724 cycles (plan
       reasoning with a cycle model of the first plan, no recorded run).
     - high
     - No stage per pitch, a 7-cycle credit loop, 16 queue entries (plan, Sizes), 16-entry response FIFOs.
       The depth was chosen in run record Slice trial placement at INGRESS_DEPTH 12, commit 67c4381.
     - ``workload`` figures ``scatter_ids_per_cycle`` 4.0 (at least 3.5) and ``batch_cycles`` 4,536 (at
       most 5,400): run record First passes of the top-level bench, commit ca3c165 (plan, Cycle budget).
       Run record Release 1.0, commit d967582.
   * - R2
     - Keys to ``u_slice3`` passed three spine stages each way, so the round trip was 9 to 11 cycles and the
       7-cycle assertion fires on the first relabel key to that slice (plan reasoning, no run).
     - medium
     - Stage table with the same stages for every slice, reassembly at mid-spine.
     - Assertions ``relabel_round_trip`` and ``relabel_slow_path`` in every bench run: run record First
       passes of the top-level bench, commit ca3c165. Run record Release 1.0, commit d967582.
   * - R3
     - With the trunk latency charged to ``throttle``, or its register far from the mean arrival of the port
       registers, output paths fail by 200 to 300 ps (plan reasoning, no run).
     - high
     - Budgets from the mean arrival at port registers, every port register within 50 ps of it, a stated
       slice insertion delay, port registers placed by their pins.
     - Sign-off clock and slack checks at every corner (top setup +69.6 ps, hold +12.0 ps, port registers
       within 30.2 ps of their mean), ``make check-clock-tree`` (top balanced to the slices within 38.3 ps)
       and ``make flat-timing`` (worst setup +26.4 ps): run record First sign-off from a clean checkout,
       commit e649a51. Run record Release 1.0, commit d967582.
   * - R4
     - The dedup loop reaches about 1,035 ps at SS when it ends on a clock-gate enable (plan reasoning, no
       run).
     - medium
     - Loop state takes D-pin enables and is never gated; LVT allowed on the loop.
     - Placed timing at SS with scan flops, +69.4 ps: run record Slice placement at INGRESS_DEPTH 16, commit
       ca3c165. Slice setup slack at sign-off, +62.1 ps: run record Slice sign-off pass, commit 3ae16c7,
       and run record First sign-off from a clean checkout, commit e649a51. Run record Release 1.0, commit
       d967582.
   * - R5
     - With ``hresetn`` through a synchronizer, a write in the first two cycles after release is dropped with
       OKAY. A registered ``smp_ready`` lets a beat transfer in the cycle where the core reset starts (plan
       reasoning, no run).
     - high
     - ``hresetn`` acts directly on the fabric logic; ``smp_ready`` is gated with the synchronized core reset.
     - ``reset_core``, ``reset_fabric``: access in the first cycle after each reset, ``rst_n`` falling with
       ``smp_valid`` high. Run record First passes of the top-level bench, commit ca3c165. Run record
       Release 1.0, commit d967582. From release 2.0.1, ``make reset-pair``: two core data resets of the
       minimum length 0.5 to 2 ``clk`` cycles apart, with core register reads from the first ``hclk``
       cycle after the second release, in both bins (run record Release 2.0.1).
   * - R6
     - A core reset alone held the alarm path in reset: an alarm in a 16-cycle reset reached ``throttle`` 20
       cycles later (plan reasoning, no run).
     - high
     - Alarm path, sensor settings and ``throttle`` on the core control reset from ``hresetn``.
     - ``alarm`` with an alarm during a core reset alone; ``registers`` and the reset runs read back after
       each reset; ``workload`` figure ``alarm_cycles`` 3 (at most 3). Run record First passes of the
       top-level bench, commit ca3c165. Run record Release 1.0, commit d967582.
   * - R7
     - A fabric reset 0.5 ns after a configuration request cleared the data while the core could still
       capture it, giving a value that neither side wrote (plan reasoning, no run).
     - medium
     - Holding registers have no reset and load only when a request is raised.
     - ``reset_sweep``: each reset at its minimum length, from a random start, in every cycle of a
       configuration and a status transfer. Run record First passes of the top-level bench, commit ca3c165.
       Run record Release 1.0, commit d967582.
   * - R8
     - With the fixed table sizes, about 4% of nominal batches overflowed some set's two ways and the
       16-entry store. 834 of 20,000 batches (4.17%) need displacement, from ``python3 model/riu_ref.py
       --monte-carlo 20000 --seed 1 --margin 550`` (interface specification, Capacity errors), which gives
       the same at commit d342357.
     - medium
     - Rate and outcome stated; replaced by displacement (S1).
     - ``overflow``, run in sign-off as ``overflow,spill_found``: run record First passes of the top-level
       bench, commit ca3c165, and from commit 88abc9f with a displaced key from every set of every slice
       (run record Coverage and mutants of the top-level bench). Run record Release 1.0, commit d967582.
   * - R9
     - The kit's memory views OR writes into old contents and the register file's view has other pins, so a
       second batch reads stale rows.
     - medium
     - The project's own memory models.
     - ``back_to_back`` in RTL simulation (run record First passes of the top-level bench, commit ca3c165)
       and in gate-level simulation, sign-off ``gatesim`` at both levels (run record First sign-off from a
       clean checkout, commit e649a51). Run record Release 1.0, commit d967582.
   * - R10
     - No power feed model, so drop at the sensor's pins could not be computed.
     - medium
     - Bump model: 16 um pads, VDD and VSS alternating, each rail on a 50 um pitch, fed on the M9 straps.
     - Sign-off ``ir`` with those feed points: 1.43% on ``VDD`` and 1.22% on ``VSS`` against 1.5% once the
       top's grid was widened (run record Top layout, second and third passes, second pass, commit
       3579676). ``make check-ir``: sensor pins 0.48% and 1.03% (at most 1.5%), both levels 2.00% and
       1.76% (at most 2.5%), run record First sign-off from a clean checkout, commit e649a51. Run record
       Release 1.0, commit d967582.
   * - S1
     - About 4% of nominal batches lose keys, because both home ways and the 16-entry store of some set fill
       (the R8 command).
     - high
     - Fixed by displacement into the next 7 sets, with a spill flag per set and a slow path. No modelled
       nominal batch loses a key: 0 of 20,000 and 0 of 200,000 batches with ``ERR_TABLE``, from the
       commands in the interface specification, Capacity errors.
     - ``overflow`` (one set past its ways, the store and 7 neighbours; one slice past 1,024 keys) and
       ``skew``: run record First passes of the top-level bench, commit ca3c165, widened at commit 88abc9f
       (run record Coverage and mutants of the top-level bench). Run record Release 1.0, commit d967582.
       Model Monte Carlo: the commands above, no run record; the 20,000-batch one gives 0 again at commit
       d342357.
   * - S2
     - A fabric reset alone cleared the batch configuration of a running batch, so its remaining phases ran
       with the reset values.
     - high
     - Fixed: batch copies in the core data domain, loaded only by an accepted start, reset only by
       ``rst_n``.
     - ``reset_fabric``: ``hresetn`` mid-batch, outputs checked against the model. Run record First passes
       of the top-level bench, commit ca3c165. Run record Release 1.0, commit d967582.
   * - S3
     - The asynchronous assertion of a reset reached synchronous flops, and the live ``smp_ready`` output,
       between clock edges.
     - high
     - Fixed: both resets synchronized in assertion and release, ``smp_ready`` gated by the synchronized
       reset, minimum lengths that include the synchronizer.
     - ``reset_core``, ``reset_both``, ``reset_sweep``: run record First passes of the top-level bench,
       commit ca3c165. ``make four-state``, no unknown control output in 528 ``clk`` and 262 ``hclk``
       cycles: run record First sign-off from a clean checkout, commit e649a51. Run record Release 1.0,
       commit d967582.
   * - S4
     - The relabel round trip exceeded 7 cycles, and two plan sections disagreed on the spine stages.
     - medium
     - Fixed: no stage per pitch, and one stage table counted from the landing register, at most 7 cycles.
     - Assertions ``relabel_round_trip`` and ``relabel_slow_path`` in every bench run: run record First
       passes of the top-level bench, commit ca3c165. Run record Release 1.0, commit d967582.
   * - P1
     - Dedup clears one key a cycle, and each ID is used 8 times, so one slice can receive about 2,300 keys
       (plan reasoning). The dedup drain then reaches 296 cycles against the 150 budgeted, in the cycle model
       at 12 queue entries (``python3 model/riu_ref.py --throughput --seed N --batches 1``, seeds 1 to 200,
       commit aea6b2d).
     - low
     - Budget redone from the cycle model (plan, Cycle budget). No design change.
     - ``workload`` ``batch_cycles`` 4,536: run record First passes of the top-level bench, commit ca3c165.
       Run record Release 1.0, commit d967582. ``make cycle-tie``, in which the cycle model gives
       ``BATCH_CYCLES`` of 24 of 24 bench batches exactly: run record Relabel stall Monte Carlo and cycle
       tie, commit d342357.
   * - P2
     - The relabel lanes stalled 2 cycles for every lookup whose home set had spilled, also when the key was
       found at home or in the store. The approximate cycle model of that time, with every stall cycle
       charged in full, put about 7 in 100,000 nominal batches over 5,400 cycles (``python3
       model/riu_ref.py --monte-carlo 200000 --seed 2 --margin 588 --found-stall 2``, commit e649a51).
     - medium
     - Fixed at commit 186747a: a lane stalls only for a key that is in neither its home ways nor the
       overflow store while its home set has spilled, so a found key costs no cycle. The stall is now
       decided on the compare and the store search, which the slice's timing closes with (run record
       Release 1.0, commit d967582). The cycle model now ties the RTL's ``BATCH_CYCLES`` exactly (24 of
       24 batches; the lanes before the change tie only with ``--found-stall 2``). Over 200,000 nominal
       batches it gives a mean of 4,596.6 cycles, a 99.99th percentile of 5,035 and a maximum of 5,264,
       against 4,597.4, 5,096 and 5,395 with the old stall; no batch passes 5,400 cycles either way (plan,
       Cycle budget).
     - ``make cycle-tie`` and ``make cycle-tie-selftest``, the 200,000-batch Monte Carlo (run record Relabel
       stall Monte Carlo and cycle tie, commits d342357 and 603ab06); ``spill_found`` (found keys of
       spilled sets relabelled with the lanes full, no slow-path cycle for them) and ``overflow`` in every
       sign-off bench run (run record Release 1.0, commit d967582)
   * - P3
     - The relabel round-trip assertion would fire on a key that probes, whose round trip takes up to 9 + 2n
       cycles (plan reasoning, no run), and on a beat that meets a bank conflict behind a slow-path lookup.
       The earlier form fired in ``small_odd``, seed 8 (run record First passes of the top-level bench, on
       the RTL before commit ca3c165).
     - medium
     - The assertion judges only beats issued into an empty relabel path, and allows a later answer from a
       slice that may hold a spilled set, within a second bound (plan, Spine). Fixed at commit ca3c165.
     - Assertions ``relabel_round_trip`` and ``relabel_slow_path`` in every bench run: run record First
       passes of the top-level bench, commit ca3c165. Run record Release 1.0, commit d967582.
   * - P4
     - A skewed batch sends up to 8,192 keys to one slice, twice the ID buffer. With 1,024 unique IDs in one
       slice, slow-path stalls hold dedup about 14,800 cycles (plan reasoning, no run), so a queue that kept
       releasing would overwrite unread rows. The model's one-slice Monte Carlo gives more, a mean of 19,238
       and at most 23,392 cycles over 2,000 such batches (``python3 model/riu_ref.py --monte-carlo 2000
       --seed 3 --unique 1024 --one-slice`` at commit d342357, no run record).
     - high
     - The queue holds its keys (and so its credits) while the ID buffer is full.
     - ``skew`` with every ID in one slice: run record First passes of the top-level bench, commit ca3c165.
       Run record Release 1.0, commit d967582.
   * - P5
     - After ``START``, a ``STATUS`` read in the next transfer returns the previous batch's ``DONE = 1``,
       because the start and the new snapshot take at least two synchronizer crossings. The first bench
       build failed on it in ``workload`` (run record First passes of the top-level bench, RTL of commit
       3dc21c6).
     - medium
     - Fixed at commit ca3c165: a ``start_seen`` bit in the status word flips for every ``START`` that the
       sequencer acts on. Core reads wait until the fabric's copy matches, and a ``CTRL`` write waits for the
       previous ``START``'s outcome (plan, Control, sensor and throttle).
     - ``workload``, ``back_to_back`` and ``registers`` read ``STATUS`` right after ``START``: run record
       First passes of the top-level bench, commit ca3c165. Run record Release 1.0, commit d967582.
   * - P6
     - After ``hresetn`` alone mid-batch, ``STATUS`` reads its reset value (``BUSY = 0``) until the status is
       sent again, so software sees an idle core.
     - medium
     - A core status read waits until a snapshot taken after the last reset of either domain has arrived.
     - ``reset_fabric``: run record First passes of the top-level bench, commit ca3c165. Run record Release
       1.0, commit d967582.
   * - P7
     - ``edge_valid`` and ``uniq_valid`` from flops with a synchronous reset stay high in the first cycle of
       the core reset, so a beat can transfer while its logic is in reset. Seen in ``reset_core`` at cycles
       3193 and 6839 (run record First passes of the top-level bench, RTL of commit 3dc21c6). The order of
       ``ERR_LIST`` and ``ERR_TABLE`` for one key was also open, so model and RTL could disagree.
     - low
     - Fixed at commit ca3c165: both valids are gated with the synchronized core reset like ``smp_ready``,
       and the list-full check comes first.
     - ``reset_core``, ``reset_sweep``, ``overflow`` (in sign-off ``overflow,spill_found``): run record
       First passes of the top-level bench, commit ca3c165. Run record Release 1.0, commit d967582.
   * - P8
     - The plan built each slice for a clock insertion delay of 150 ps at SS. The routed slice's tree needs
       five levels, because a gated branch is an ICG and a leaf buffer behind it (run record Slice clock
       tree, routing and first whole sign-off, commit 1858697), and puts its registers at 166 to 186 ps
       (``make check-clock-tree``, run record First sign-off from a clean checkout, commit e649a51). The
       count of 1,947 of 4,218 clock pins outside 150 +- 25 ps has no run record.
     - low
     - The stated delay is 175 ps +- 25 ps at SS, the value of the routed slice (173.9 ps, run record Slice
       sign-off pass, commit 3ae16c7), to which the top's tree is balanced; the slice's views carry it.
     - ``make check-clock-tree`` (slice and top, every corner): slice 166 to 186 ps at SS, top balanced to
       the slices within 38.3 ps, run record First sign-off from a clean checkout, commit e649a51. Run
       record Release 1.0, commit d967582.
   * - P9
     - The sensor's stand-in LEF left 0.24 um strips open on M3 and M5 beside each signal pin. The router
       dropped 6 other nets from M6 to M5 inside the M5 strips, up to 0.13 um over the sensor, against the
       keep-out of no M1 to M5 wire over it (run record Top layout, second and third passes, second pass,
       commit 3579676).
     - medium
     - M5 is obstructed over the whole sensor; its pins are reached on M3 from the south (commit 50cc4da).
     - ``make check-sensor-keepout`` on the routed top: third pass, commit 50cc4da (run record Top layout,
       second and third passes), and run record First sign-off from a clean checkout, commit e649a51. Run
       record Release 1.0, commit d967582.
   * - P10
     - The plan took an unrepeated M7 wire across a slice as 12.5 ohm and 0.147 fF a um, the platform's
       figures. Extracted between the many M7 wires over the slices it has about 0.27 fF a um, and 200 um
       hub-to-spine wires put 8 pins over the 0.32 ns slew limit, the worst at 0.369 ns, after repair had
       judged them by the platform's figures (sign-off ``electrical``, run record Top layout, second and
       third passes, second pass, commit 3579676).
     - medium
     - Repair after global routing takes 0.27 fF a um for M7, so that it puts repeaters in the channels,
       and an ECO stage upsizes drivers on the routed top against sign-off's extraction (commit 1d5523a). In
       the third pass it took 6 pins over the limit to none (same record, commit 50cc4da).
     - Sign-off ``electrical`` on the routed top: run record Top layout, second and third passes, third
       pass, commit 50cc4da, and run record First sign-off from a clean checkout, commit e649a51. Run record
       Release 1.0, commit d967582.
   * - P11
     - From a power-up state of all ones, the slice's reset register reads high before the top's reset
       synchronizer passes the reset, so assertions armed by the first reset were armed while the top's
       registers still held their power-up values; the top's gate-level runs from ones failed on the new
       port assertion ``command_without_keys`` (0 of 24). The failed run was sign-off ``gatesim`` on the
       RTL of commit 186747a; it has no run record.
     - low
     - The slice's assertions are armed only once the reset has been held for two cycles in a row (commit
       3708b30); the slice's netlist is byte for byte the same.
     - Sign-off ``gatesim`` (24 of 24 on commit 3708b30's RTL, no run record, and run record Release 1.0,
       commit d967582).
   * - M1
     - With the table written two cycles after the decision, one key offered in four successive cycles over
       an earlier batch's entry under cleared valid bits: the fourth decision reads its row in the cycle of
       the write and gets the old word, no forward register holds the insert any longer, and the stale entry
       under the now valid way matches, so the key gets a wrong offset. Counterexample of the dedup
       model with ``WRITE_STAGE`` at its other setting (Protocol models, Choices and counterexamples; no run
       record).
     - high
     - Table written in the cycle after the decision from the first forward register (plan, Slice).
     - ``make model``, dedup model without error over 1,082,511 states (Protocol models, Results; models of
       commit 04df7b7, no run record). Run record Release 1.0, commit d967582. Directed test at the slice's
       ports, ``make slice-dedup`` case ``repeat_over_stale``: one key in 2, 3 and 4 successive cycles over
       an earlier batch's stale entries, passes at commit 1201707 (no run record); ``make
       slice-dedup-selftest`` shows it failing on the RTL with the table written a cycle later. Only runs
       with a new tag catch that revert at the ports: a repeated key with the stale word's own tag hits the
       stale entry and writes nothing, so it shows no wrong ID.
   * - M2
     - With one forward register, the same key offered in three successive cycles gets a wrong offset at its
       third decision, in the same way as M1. Counterexample of the dedup model with ``FORWARDS`` at 1
       (Protocol models, Choices and counterexamples; no run record).
     - high
     - Two forward registers.
     - As M1: ``make model`` (models of commit 04df7b7, no run record) and run record Release 1.0, commit
       d967582. ``make slice-dedup`` case ``repeat_over_stale`` (commit 1201707, no run record), which
       fails on the RTL with one forward register (``make slice-dedup-selftest``).
   * - M3
     - Displacing in the loop by the valid bits writes a row that the loop never read. With keys (set, tag)
       (0,1), (0,0), (0,2), (0,3), (1,0), (0,4), (1,0) in a model of 2 ways and a 2-entry store, (0,4) lands
       in set 1 way 1, its row write puts the entry of (0,1) into set 1 way 0, and (1,0) is then inserted
       twice. Counterexample of the dedup model with ``DISPLACE_IN_LOOP`` at its other setting (Protocol
       models, Choices and counterexamples; no run record).
     - high
     - Only the probes place a displaced key, and its row write is built from the probed row (plan,
       Displacement and the slow path).
     - ``make model``, dedup model (models of commit 04df7b7, no run record). Run record Release 1.0, commit
       d967582. ``make slice-dedup`` case ``displace_then_repeat``: a set's ways and the overflow store
       full, a key displaced into the next set the cycle after that set's own first key, then both keys
       again (commit 1201707, no run record); it fails on the RTL with displacement in the loop by the
       valid bits (``make slice-dedup-selftest``).
   * - M4
     - Keeping the row read when a stall began misses the insert written in that cycle. With (0,0), (1,1),
       (0,1), (0,2), (0,3), (1,0), (0,4), (1,0), key (0,4) stalls for its probe with (1,0) behind it, and
       after the stall (1,0) matches the earlier batch's entry in set 1 way 1. Counterexample of the dedup
       model with ``REREAD_AFTER_STALL`` at its other setting (Protocol models, Choices and
       counterexamples; no run record).
     - high
     - The key behind a stall has its row read again in the stall's last cycle.
     - ``make model``, dedup model (models of commit 04df7b7, no run record). Run record Release 1.0, commit
       d967582. ``make slice-dedup`` case ``stall_then_next_set``: a key stalls for its probes the cycle
       after a key of the next set is inserted, with a key that matches a stale entry behind it, then the
       same key again and a different new key (commit 1201707, no run record); it fails on the RTL
       whose key behind a stall keeps its first row read, in both forms (``make slice-dedup-selftest``).
       The test's checks that each case reached its timing read signals inside the slice's dedup unit;
       every result is judged at the ports.
   * - M5
     - A key that passes an empty queue returns no credit. A beat with two keys for one slice reaches its
       empty queue, one key passes it, and that slice's credits are no longer conserved. After
       ``INGRESS_DEPTH`` such keys no beat to that slice can issue. Counterexample of the relabel model with
       ``BYPASS_CREDIT`` at its other setting (Protocol models, Choices and counterexamples; no run record).
     - high
     - ``credit`` counts every key that left the queue or passed it.
     - ``make model``, relabel model without error over 994,040 states (Protocol models, Results; models of
       commit 04df7b7, no run record). Every bench run, which a lost credit would stop: run record First
       passes of the top-level bench, commit ca3c165. Run record Release 1.0, commit d967582.
   * - M6
     - With one route-FIFO entry, a beat with both keys to one slice and then one with both keys to another
       fit the credits and the response entries, and the second is written to a full route FIFO.
       Counterexample of the relabel model with ``ROUTE_DEPTH`` at 1 (Protocol models, Choices and
       counterexamples; no run record).
     - high
     - 16 route entries, as many beats as the response FIFOs can reserve (plan, Top again).
     - ``make model``, relabel model (models of commit 04df7b7, no run record). Run record Release 1.0,
       commit d967582. Bench test ``route_full`` (``make route-full``, commit 15f733f, no run record):
       ``edge_ready`` low in relabel until 16 route entries are taken with every response entry reserved,
       24 times over six beat patterns, among them every key of a beat to one slice and the next beat's
       to another; a check module bound into the design fails on a route written to a full route queue.
       24 of 24 holds reach the condition. ``make route-full-selftest`` shows it failing on the RTL with a
       route store of one slot and of 14 slots behind the counter of 16. The store had one slot more than
       the counter can use; it has 15 since row V5.
   * - M7
     - With one queue entry, a beat with two keys for one slice never issues and the batch stops.
       Counterexample of the relabel model with ``DEPTH`` at 1 (Protocol models, Choices and
       counterexamples; no run record).
     - high
     - Queue and response FIFO each hold a whole beat.
     - ``make model``, relabel model (models of commit 04df7b7, no run record). ``skew``, beats with four
       keys for one slice: run record First passes of the top-level bench, commit ca3c165. Run record
       Release 1.0, commit d967582.
   * - V1
     - Review of release 1.0. The top's GDS reaches up to 0.023 um past its LEF outline on the south and
       north edges: the row cells' own layers by up to 0.022 um, the M1 and M2 rails and their vias by
       0.009 um, and the M3 to M5 via stacks and M5 and M9 straps of the grid by up to 0.023 um, since the
       core was the die and the grid ended on the edge rails. A neighbour that abuts the outline meets
       those shapes. The bundle's GDS check only noted it.
     - high
     - The top's core keeps one row (0.27 um) from the die's south and north edges and the notch's floor
       (``flow/riu/outline.py``); the die, the slice row and the pin sides are unchanged. The bundle's GDS
       check fails on any shape past the LEF's outline or inside the die's notch.
     - The grid-built database of the new floorplan has no supply shape past the die, where the release's
       had 22,924. The GDS check on the release-1.0 bundle fails the top with 34 lines on the north and
       south sides (0.005 to 0.023 um) and passes the slice; ``make gds-selftest`` shows the outline and
       notch checks fail on damaged slice copies. Run record Release 1.0.1, commit 9438099: the bundle's
       GDS check passes both levels.
   * - V2
     - Review of release 1.0. The stock merge that builds the top's GDS adds the slice's copy of each
       standard cell and via cell to the kit's, so 247 cells (238 standard, 9 via) hold their shapes twice,
       and a chip-level merge would add a third copy.
     - medium
     - The top's final stage writes its GDS again from the final DEF (``flow/common/merge_gds.py``): each
       standard cell once from the kit's GDS, each via cell once, the slice as its own cell tree, and a
       failure on a same-named cell with other shapes. The GDS check fails on a cell with a shape twice and
       on a standard cell that differs from the kit's.
     - On the release-1.0 inputs the merge gives the same flattened shapes on all 51 layers (XOR empty)
       and no doubled cell; the GDS check fails the release-1.0 top on 247 doubled cells. ``make
       gds-selftest``. Sign-off's ``drc`` and ``lvs`` pass on the new GDS: run record Release 1.0.1, commit
       9438099.
   * - V3
     - Review of release 1.0. Both levels' Liberty models were timed on the router's own extraction, while
       the bundle hands over OpenROAD's SPEF, extracted as sign-off extracts it. The top was built and timed
       with the slice's model, so its slack at the slice pins rested on other wires: at SS on the
       release-1.0 layouts, the slice pins' slacks differ from flat timing by up to 10.1 ps, output hold
       optimistic by up to 10.0 ps on 130 pin checks. Flat timing read the router's SPEF too.
     - medium
     - Each level's SPEF is extracted once from its final DEF as sign-off extracts it; the SS, TT and FF
       models are timed on it, one corner a session, and the bundle copies that file. Flat timing reads the
       same SPEFs. ``make port-compare`` holds the top's slack at every slice pin, with the slices as their
       models, to flat timing within 5 ps at SS and FF in both modes.
     - ``make port-compare`` on the release-1.0 layouts: at most 4.7 ps with the new slice models, 10.1 ps
       (790 pin checks beyond 5 ps) with the release's, which fail it; ``make port-compare-selftest``
       and ``make slice-model-selftest``. Run record Release 1.0.1, commit 9438099: every slice pin within
       5 ps but one, ``u_slice2/resp_id[1]`` at FF, 5.2 ps optimistic, allowed with its cause (a slice
       output buffer driving 23.2 fF of the top's wire).
   * - V4
     - Review of release 1.0. Every four-state run of the top-level bench reported 60 failures of slice
       assertions at 1.5 ns and exited 1: the reset flops were still unknown, the arming counters took the
       unknown reset as held, and ``disable iff (rst || !armed)`` gave X, which does not hold a check off.
       ``make route-full`` filtered them, which could also hide a real early failure, and the cycle tie read
       only the bench's log.
     - medium
     - Every assertion holds off unless its reset is known low and its arming known high, and arming counts
       only a reset known high; assertions only, both levels' synthesized netlists byte for byte the same.
       ``make route-full`` and the cycle tie fail on any non-zero exit of the simulator.
     - The twelve bench runs in four states exit 0 with no report (commit e0b3130, no run record); ``make
       four-state-bench-selftest`` plants a failing bound in the dedup's assertion and passes only if the
       run exits 1 with its reports, the first at 575.5 ns, none before the reset ends; ``make
       cycle-tie-runs`` fails on that copy. Both in ``make test``. The four-state reset step of run record
       Release 1.0.1, commit 9438099, exits 0.
   * - V5
     - Review of release 1.0. The route counter holds at most 16 routes and frees one a cycle after its beat
       is assembled, so the head register and 15 store slots hold every route: the 16th slot (10 flops)
       never filled, and the count of stored routes had a bit it never set.
     - low
     - 15 store slots with the pointers wrapping at 14, and a 4-bit count: 11 flops fewer.
     - ``make route-full``: 24 of 24 holds at 16 routes, the queue filling the head and all 15 slots;
       ``make route-full-selftest`` fails on stores of 1 and 14 slots, on the counter at 1, and on the old
       16 slots, whose last slot is never taken. Bench, coverage, mutants and the sign-off's equivalence of
       the top: run record Release 1.0.1, commit 9438099.
   * - V6
     - Review of release 1.0. DRC is a sample: the five draws of release 1.0 covered 44.0% of the slice's
       10 um windows and 56.3% of the top's; the rest were not checked.
     - medium
     - Further draws on the release-1.0.1 layouts (``signoff run ... --only drc --seed N``), with the share
       that all draws cover together and its split by windows in rows of cells (``scripts/drc_seeds.py
       --row-cells``), until it reached 75% at each level.
     - Run record Release 1.0.1, DRC coverage (commit 9438099's layouts): 42 draws of the slice cover 76.9%
       of its windows, 124 of the 134 in rows of cells and 56 of the 100 others; 11 draws of the top cover
       75.9%, 732 of its 933 windows in rows of cells and 489 of the 675 others. No draw judged a marker.
       The 54 and 387 windows that no draw reached were not checked.
   * - V7
     - Review of release 1.0. The slice's own mutant draw left four survivors (26 of 30, the bar) that no
       document listed: lane 0 comparing at the probe distance outside a probe (3), a reset value of
       ``unique_count`` (6), and a set's spill flag raised without a displaced key, inverted (15) or stuck
       at 1 (29). The README gave the top's draw only.
     - medium
     - Bench checks within sign-off's twelve runs: ``spill_found`` also runs ``miss_unspilled``, a miss in
       each of the 512 sets that never spilled, and holds its ``BATCH_CYCLES`` to the cycle model's 2,693
       (a wrong spill flag costs a 7-set probe, 16 cycles); ``reset_core`` cuts four lane-0 probes with an
       8-cycle core reset and checks the next batch's IDs, since the lanes' probe registers have no reset.
     - The slice's sign-off mutants: 29 of 30, 20 of 20 in control logic (3, 15 and 29 caught by
       ``reset_core`` and ``overflow,spill_found``); ``make slice-broken-selftest`` shows each check fail on
       a one-line broken copy. Run record Release 1.0.1, commit 9438099.
   * - V8
     - Review of release 1.0, found by the work on V7. The reset value of the slice's ``unique_count`` (and
       by reading, not simulated, those of ``err_table`` and ``err_list``) shows at no port of the top: the
       spine's status registers clear on the same core reset, and the sequencer reads a slice's count only
       two cycles after that slice's ``busy`` follows a START. Slice mutant 6 therefore survives.
     - low
     - None. The value is the slice's defined output during reset, which the plan's slice port table does
       not state; a test at the slice's own ports would be needed to see it.
     - Simulation of mutant 6 in all twelve runs from zero and all-ones starts, every top-level port
       dumped on every clock edge: no port differs, while ``u_slice0.unique_count`` differs on 50 to 1,336
       lines a run (no run record). It stays listed as a survivor.

Found sound: the single-edge batch worked through the model, offsets and bases across slices, ``SLICE_SHIFT``
at 0 and 28, a 12-bit base (at most 3,072) and local IDs up to 4,095, displacement across set 511, a
displaced entry next to a native key with the same tag, the reset lengths against both synchronizers, slice
area at 53%, the slice's macro placement, and M7 tracks over the slices (plan, Floorplan).

Review of release 1.1
---------------------

The throttle hold of release 1.1 changes the specification and is made as an ECO on the routed top of
release 1.0.1 (plan, Release 1.1: throttle hold ECO). The plan's own review of the change gave rows T1 to T5.
A reviewer who had no part in the change then got the statement of work, the changed specification and the
ECO plan, worked the hold's cases, the wider settings word, each reset in mid-hold, scan, the free sites
and the frozen layout's budgets through them, and gave rows T6 to T15. The specification and the plan were
fixed before the ECO's sign-off. The ECO's bench runs are those of the top with ``alarm`` extended to
``alarm,throttle_hold,throttle_random``. The ECO's sign-off run is in run record ECO 1: throttle hold (the
stage at commit d6724ef, SIGNOFF PASS), and the release run in run record Release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With ``HOLD = 4``, an alarm that falls after edge 100 and rises after edge 105 leaves ``throttle`` low
       for one cycle (it falls after 107 and rises after 108), against a plain "no gap" rule.
     - medium
     - The no-gap rule holds for a return after edge ``n + HOLD`` at the latest; a later return leaves the
       cycles in between low (interface, Throttle hold).
     - ``throttle_hold``: low times 1 to 7 at ``HOLD = 4``, no gap up to 4 and exactly one low cycle at 5;
       the reference model's test of the same case.
   * - T2
     - The frozen check leaves cells without signal pins out of both netlists, so an exception for the fill
       under the new cells matches nothing and fails.
     - low
     - Placement is kept with no exception.
     - The ECO's sign-off ``frozen`` check (ports, pins, pin order, outline and placement, no exception).
   * - T3
     - ``HOLD`` reads ``hwdata[14]`` and ``hwdata[15]``, so a copy of the top's unread-input entry names
       inputs that are now read and fails the structure check.
     - low
     - The ECO's entry names ``hwdata[16]`` to ``hwdata[31]`` and the ignored controls, with its reason
       given for 16 writable bits.
     - The ECO's sign-off ``structure`` check.
   * - T4
     - About half of the pocket's ``hclk`` sinks sit behind clock gates. A ``HOLD`` flop on a gated leaf loads
       only with a status transfer, so a ``THROTTLE_MASK`` write is lost.
     - high
     - Each new flop takes the nearest leaf net that leads back to its clock port through buffers and
       inverters only (the stage's search stops at a clock gate).
     - The ECO's sign-off ``equiv`` (clocks and enables) and ``gatesim``; ``registers`` and ``throttle_hold``
       read ``HOLD`` back and see it at ``throttle``, and fail on a copy whose fabric ``HOLD`` flop loads
       only with a status transfer.
   * - T5
     - The base bench fails ``throttle`` high seven cycles after the alarm's last high cycle, and its delay
       task gives up after 12 cycles, so every hold over 3 fails.
     - medium
     - The patched bench's bound is 6 + ``HOLD`` and the delay task waits up to 260 cycles.
     - ``FIGURE throttle_release_cycles 258`` at ``HOLD = 255``, the ECO's goal of exactly 258.
   * - T6
     - The plan's logic table gave the hold count no reset. A fabric reset in mid-hold would leave the count
       running, so ``throttle`` rises after the reset with ``HOLD`` reading 0, and from power-up the count
       is unknown, which makes ``throttle`` unknown.
     - high
     - The count is cleared by the core control reset (plan, Release 1.1: throttle hold ECO, Logic); the
       interface's reset tables name the count and the copy of ``HOLD``.
     - ``throttle_hold``: ``hresetn`` and both resets during a hold; the four-state reset simulation of
       the patched design; a bench copy whose count has no reset fails.
   * - T7
     - The row "``MASK`` cleared after a hold" gave the rise as 3 cycles after the mask stage, against
       "2 cycles after the core's copy changes" elsewhere (1 cycle after the mask stage).
     - medium
     - The row gives high after edge ``m + 2`` if the capture flop took the alarm high at edge ``m``,
       otherwise 3 cycles after the alarm rises.
     - ``throttle_hold``: ``MASK`` cleared under a high and under a low alarm.
   * - T8
     - "Low after edge ``m + 2`` at the latest" for ``MASK`` set in a hold is a bound, where the design gives
       ``m + 1`` with the alarm low and ``m + 2`` with it high.
     - low
     - Both outcomes are stated.
     - ``throttle_hold``: ``MASK`` set in a hold with the alarm low and with it high; the reference
       model's tests.
   * - T9
     - Which ``HOLD`` a hold uses depends on an edge ``m`` that no port shows, so a ``HOLD`` write just before
       the alarm's fall had no stated outcome; and after ``HOLD`` is written to 0 during a hold the old hold
       runs on, against the row "``HOLD = 0``: as release 1.0.1".
     - medium
     - A "Requests that meet" row: free order, the old or the new value, never a mix of bits. The
       ``HOLD = 0`` row holds with no hold running.
     - ``throttle_hold``: a transfer swept over 16 offsets around the fall, each outcome checked against
       the two allowed values; ``throttle_random``.
   * - T10
     - The reset tables, the table of ports during a reset, the plan's definition of ``alarm_cycles`` and the
       integration notes' chain lengths did not follow the change.
     - low
     - Updated with the change; the chain lengths are those of the ECO's stage report.
     - The ECO's scan shift through every chain (``make scan-shift-eco1``).
   * - T11
     - A sign-off configuration that follows the top's would name ``designs/riu.json``: the bench, coverage
       and mutants would run the release-1.0.1 RTL and bench, the ``rtl`` check would fail, and
       ``throttle_release_cycles`` would never be reported.
     - medium
     - The ECO has its own design file, ``designs/riu_eco1.json``, which names the patched copies and the
       hold tests.
     - The ECO's sign-off ``bench``, ``coverage``, ``mutants``, ``rtl`` and ``goals`` checks.
   * - T12
     - The mask stage stands beside the sensor, where the top's routing is tightest (run record Release 1.0).
       The copies and the counter there add 16 flops, about 60 gates and nine wires of about 200 um from
       the pocket.
     - medium
     - Kept by the mask stage, as the ECO plan places them. Each new cell keeps 4 sites from every other
       cell, and the nine wires are driven by ``BUFx12f`` at the pocket. Global routing may not move other
       nets' guides. Detailed routing still moves wires of other nets near the mask stage to reach the new
       pins; the record counts them.
     - The ECO's sign-off ``routing``, ``drc`` and ``electrical`` checks and its ``nets_rerouted`` figure
       (run record ECO 1: throttle hold).
   * - T13
     - The new flops load existing clock leaves, which delays those leaves' other sinks, and no existing cell
       may be changed to mend a miss.
     - low
     - None needed if the added load fits: measured.
     - The ECO's sign-off ``slack`` and ``clocks`` checks in every mode and corner, and ``make
       check-clock-tree`` on the ECO's top.
   * - T14
     - New flops stitched "next to the nearest flop" could fall between a synchronizer's two stages, which
       loads the first stage.
     - low
     - The new flops go into their chain ahead of a flop that is not a synchronizer's second stage (MASK's
       fabric flop and the mask stage).
     - The ECO's sign-off ``crossings`` check and the scan shift through every chain.
   * - T15
     - The SDC's exception and sign-off's qualified crossing name ``u_ctrl.u_settings_handshake.held_data*``;
       new held-word flops with another name would be timed as a synchronous path with a hold check.
     - low
     - The new flops are named ``held_data[15:8]`` of ``u_settings_handshake``.
     - The ECO's sign-off ``crossings``, ``exceptions`` and ``slack`` checks.

Found sound in release 1.1: ``HOLD`` at 0, 1, 4 and 255 (the fall after edge ``n + 3 + HOLD``), a re-rise at
``n + HOLD`` and ``n + HOLD + 1``, a one-cycle alarm (high for ``1 + HOLD`` cycles), a ``HOLD`` write during a
hold, ``MASK`` over the count's load, the 16-bit settings word through the two-phase handshake, ``rst_n``
alone in mid-hold, the sensor keep-out (its rows are cut), room in the pocket, the ``throttle`` output path
(the new gate is on the D side), the ``hrdata`` read-back path, and the frozen check's keep list.

Review of release 2.0
---------------------

Release 2.0 closes both levels at 0.833 ns for the 1.2 GHz bin and signs the same files off in both bins
(plan, Release 2.0: a 1.2 GHz speed grade). The plan's own review gave rows G1 to G5. A reviewer with no part
in the grade then got the statement of work, the grade's plan, the interface specification's bins and
resets, the constraints and configurations of both bins and the design as built, with the grade's first RTL
change (copies of the core data reset's last stage by the link pins). The reviewer worked back-to-back
inserts to one set, a relabel round trip to ``u_slice3``, a core data reset in mid-batch with the
synchronizer's first stage metastable, scan shift, each crossing at 0.833 and 2.0 ns, the budgets and the
power, and gave rows G6 to G10. The reset copies were dropped before any layout of them was signed off
(G6), and the plan was changed with each row.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 26 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Flat timing runs in the router's timer, which counts an output budget from the reference register's
       early clock arrival, about 72 ps before its late one at SS. At 0.833 ns the plan's estimates were
       ``edge_valid`` -73 ps, ``smp_ready`` -54 ps and ``uniq_valid`` -17 ps; on the release-1.1 function
       laid out for 1.0 ns they read -5.6 ps, no failure and -14.9 ps, and on the first layout for 0.833 ns
       ``uniq_valid`` and the unique list's output register still failed by up to 16.6 ps, all from
       ``u_ctrl.u_core_reset.stage[1]`` in the control pocket.
     - high
     - The plan lists the outputs with both timers' figures. The core data reset's synchronizer, its test
       bypass and its select (instantiated cells, so that layout can find them) are placed in the spine by
       the link outputs instead of in the pocket, and the unique list's data register, which the
       specification leaves undefined in reset, no longer takes the reset. No copy of the last stage is made
       (G6).
     - Flat timing at 0.833 and 1.0 ns in every mode and corner; sign-off ``slack`` and ``crossings`` of
       ``riu`` and ``riu_1g2``; the bench in both bins; equivalence. On attempt 10 (commit 3e8950f) no
       path from the core data reset fails in either timer; flat timing passes at 1.0 ns (+77.8 ps) and
       misses at 0.833 ns by 5.9 ps on ``uniq_ready`` into the unique list's data register, which stays
       open (run records Release 2.0 attempts 1 to 10).
   * - G2
     - ``riu_slice`` and ``riu_slice_1g2`` sign off the same slice, and the top's ``levels`` check and the
       slices' power come from a slice run. Without a named report ``riu_1g2`` could take the 1.0 GHz slice
       run (44.5 mW a slice against 53.1 mW), so the grid would be checked at the wrong current.
     - medium
     - Each top configuration names its own bin's slice run by the slice macro's ``report``, and each bin runs
       its slice before its top (``make signoff``).
     - The ``levels`` and ``ir`` items of ``riu`` and ``riu_1g2``: on attempt 10, ``riu_1g2``'s ``levels``
       reads "build/signoff/riu_slice_1g2/report.json says PASS" (run record Release 2.0 attempt 10).
   * - G3
     - With 4.8 and 3.6 mW added for each slice memory, the slice would count its memories' 36.2 mW twice,
       since their Liberty views already carry power that follows the clock, and its drop would reach about
       1.15% against 1.0%.
     - medium
     - The slice adds no macro power in either bin; the top adds 6.0 mW for each 256x256 macro at 1.0 GHz
       and 7.2 mW at 1.2 GHz, and 1.5 mW for the sensor.
     - Power and IR of each level in each bin on attempt 10: slice 44.8 and 53.4 mW, 0.56% and 0.67%;
       top 230.5 and 274.6 mW, 1.42% and 1.70% (the latter open).
   * - G4
     - Locking all of ``tb/`` would lock the slice dedup test and the route check, which are bound to internal
       signals that the grade may retime.
     - medium
     - The lock holds the port-level benches and ``tests/cases/bench/`` only. The white-box checks follow the
       RTL; no grade change so far touched a signal that they bind, so neither was changed.
     - The lock check; ``make slice-dedup``, ``make route-full`` and their self-tests in ``make test``.
   * - G5
     - The fabric needs the core data reset for three ``hclk`` periods (6 ns). 8 ``clk`` cycles of ``rst_n``
       keep it for 7 cycles, 5.8 ns at 0.833 ns, so a metastable first ``hclk`` stage could miss it.
     - medium
     - The 1.2 GHz bin asks for 9 cycles (interface specification, Resets, with the arithmetic), and the
       constraints bound ``rst_n`` by one core period, 833 ps.
     - The arithmetic in the specification; sign-off ``sdc`` and ``constrained`` of ``riu_1g2``. The bench
       itself runs at 0.833 ns in the 1.2 GHz configurations, but resets with 8 cycles (G7).
   * - G6
     - The reset copies make the synchronizer's first stage feed four flops. Sign-off's reset scheme requires
       the first stage to feed the second alone, so ``crossings`` fails in both bins. With the copies 200 to
       300 um from the pocket, the first stage loses 130 to 200 ps of its settling time, and if it settles
       late a copy asserts one cycle after ``core_rst``: ``smp_ready`` then stays high for a cycle in which
       the hub and sequencer are in reset, and a beat is taken.
     - high
     - The copies were dropped. The whole synchronizer moves to the spine instead (G1), so both stages stay
       together and a single ``core_rst`` net serves every unit.
     - Sign-off ``crossings`` of ``riu`` and ``riu_1g2`` pass on attempt 10 (8 of 8 items each).
   * - G7
     - The locked bench holds ``rst_n`` low for 8 cycles in every reset case, below the 1.2 GHz bin's minimum
       of 9. The 1.2 GHz configurations therefore run ``reset_core``, ``reset_both`` and ``reset_sweep``
       outside the specification and never at its minimum. They pass because the simulator models no
       metastability.
     - medium
     - None in this release: the bench is locked at release 1.1. The README lists it as open.
     - Not covered. The arithmetic of G5 stands alone.
   * - G8
     - The edge buffer's memories carry clock energy and leakage in their Liberty views (about 2.8 mW each at
       1.0 GHz and 3.4 mW at 1.2 GHz, from the same tables as the slice's memories), and the top adds the
       statement of work's 6.0 or 7.2 mW to each, so they count about 11 and 13 mW too much over the four.
     - low
     - None: the statement of work's figure is kept as a margin on the top's power and IR, and the plan says
       so. The figure is an inference from the slice's tables, not read from the top's own power report.
     - The top's power report in each bin (attempt 10: 230.5 and 274.6 mW). The per-instance split was not
       read.
   * - G9
     - The 1.0 GHz bin's limits have no goal for the release at ``HOLD = 255``, and the ECO's configuration
       that checked it has left the build, so the 1.0 GHz sign-off would pass with any figure.
     - low
     - ``signoff/riu.toml`` holds ``bench_throttle_release_cycles`` to exactly 258, as the 1.2 GHz limits do.
     - Sign-off ``goals`` of ``riu``.
   * - G10
     - Roundings differ: the port band is 41.65 ps but the plan said 41.7 ps, and the interface gave the link
       budgets as 333 and 417 ps while the constraints time 333.3 and 416.7 ps.
     - low
     - The plan and the project's clock check state 41.65 ps, and the interface gives 333.3 and 416.7 ps, the
       shares rounded up.
     - ``make check-clock-tree CHECK_BIN=1g2``; the interface specification, Speed bins.

Found sound in release 2.0: the dedup loop and the 7-cycle round trip, which no grade change touches; the
test-mode bypass and the scan set-up of the reset synchronizer; the held words and handshakes at 0.833 and
2.0 ns (fabric-to-core words are taken at least 1,666 ps after their request, core-to-fabric ones at least
4,000 ps after); the 9-cycle arithmetic; the link budgets at 40% and 50% and the slice's at 375 ps; and the
IR estimate of about 1.7% for the top with release 1.1's grid at 1.2 times its current. The reviewer did not
check the flops' settling constant or any layout.
