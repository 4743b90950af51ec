Gregale-RIU implementation plan
===============================

Gregale-RIU is the subgraph reindex unit of a GNN training accelerator. It takes one sampled mini-batch of up
to 4,096 edges, whose endpoints are 30-bit global node IDs, and turns it into local edges of 16-bit IDs and the
list of the batch's unique global IDs in local-ID order. Edges arrive two per cycle. We keep them in an edge
buffer and send every ID, by two programmable ID bits, to one of four slice partitions. Each slice
deduplicates its IDs and gives every new one the next offset. Once all slices are idle, a prefix sum of the
four unique counts gives each slice a base. We then read the edges back, look up both endpoints and send the
local edges, followed by the unique list. The design is in ASAP7 at 1.0 GHz.

This plan is the specification of the design, its floorplan and its clocking. What is seen at the ports and
registers is specified in the Gregale-RIU interface specification, and the chip team's part is in the
Gregale-RIU integration notes. Where this plan and the Gregale-RIU statement of work differ, the statement of
work holds.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``riu``
     - one
     - hub, spine, control pocket (``u_ctrl``), sensor (``u_sensor``)
   * - hardened partition
     - ``riu_slice``
     - ``u_slice0`` to ``u_slice3``
     - one layout placed four times
   * - black box
     - ``riu_sensor``
     - ``u_sensor``
     - droop and thermal sensor, 20 x 16 um

The modes are ``func`` and ``shift``. The sign-off configurations are ``signoff/riu.toml`` and
``signoff/riu_slice.toml``, with the locked limits beside them.

Data path
---------

A batch runs through five phases, in this order: scatter, dedup drain, prefix sum, relabel and unique list.
Commands to the slices travel down the same pipeline as keys, so every slice sees a command in order with
the keys around it.

The rules below for credits, the ingress queue, the route and response FIFOs and the dedup loop were checked
before the RTL with two Murphi models in ``model/murphi``, one of the relabel messages and one of the dedup
pipeline cycle by cycle. Their README gives the sizes that they check, what they leave out, and the
counterexample that each rule answers.

Hub
~~~

The hub fills the west leg of the die.

- The ingress registers the sampler link. Two beats (four edges) are combined into one 256-bit row of the
  edge buffer, four ``riu_sram_256x256`` macros with 1,024 rows in all, enough for 4,096 edges.
- The batch length is ``EDGE_COUNT`` (1 to 4,096) and the ingress takes ``ceil(EDGE_COUNT/2)`` beats. For an
  odd count the upper edge of the last beat is not used.
- A beat carries four IDs in lanes 0 to 3 (``src0``, ``dst0``, ``src1``, ``dst1``). The slice of an ID is
  ``id[SLICE_SHIFT+1:SLICE_SHIFT]``, and the 28-bit key that the slice sees is the ID with those two bits
  removed.
- The issue logic at the hub's south edge sends one beat of four keys a cycle down to the spine's landing
  register. It keeps a credit counter per slice (``INGRESS_DEPTH`` at reset) and issues a beat only when every
  slice that the beat addresses has a credit for each of its keys. In relabel it also reserves one entry per
  key in that slice's response FIFO and one entry in the route FIFO (see Top again).
- The sequencer (batch phases, batch copies of ``EDGE_COUNT`` and ``SLICE_SHIFT``, status, cycle counter) sits
  beside the issue logic.

Spine
~~~~~

The spine is a strip along the die's south edge under all four slices. The crossbar keeps lanes in place:
it is one bus of four 28-bit lanes with a valid bit per lane and slice, so a slice can take up to four keys a
cycle. Keys come down from the hub to the landing register on M7 over ``u_slice0`` and ``u_slice1``, go to
the far-leg register at mid-spine, and from there east and west to the slices. There is no stage per slice
pitch, so all four slices see the same stages.

.. list-table:: Stage table, the same for every slice (cycle = the clock edge that loads the register)
   :header-rows: 1

   * - cycle
     - register
     - place
     - content
   * - 0
     - landing register
     - spine, under ``u_slice0`` and ``u_slice1``
     - key issued; credit (and in relabel a response-FIFO entry) taken
   * - 1
     - far-leg register
     - mid-spine
     - key, lane valids, command
   * - 2
     - slice input register
     - slice, south edge
     - queue write, or straight on when the queue is empty
   * - 3
     - table read data
     - slice
     - register-file word of the key's set
   * - 4
     - response register
     - slice, south edge
     - tag compare, ``BASE`` added
   * - 5
     - far-leg return register
     - mid-spine
     - response-FIFO write; credits and slice status
   * - 6 to 7
     - reassembled beat register
     - mid-spine
     - output beat, driving ``edge_data``

Without contention, a relabel key's local ID reaches the reassembled beat register at most 7 cycles after the
key entered the landing register, at every slice. Two assertions in the reassembly check this, armed by the
first core data reset:

- ``relabel_round_trip`` judges only a beat that is issued while the relabel path is empty (every credit and
  response entry returned, the route FIFO empty, no beat waiting in reassembly) and that has at most two keys
  for each slice. Such a beat meets no contention but a bank conflict, which costs one cycle and still fits.
  Its beat must be assembled within 7 cycles, except that a slice with 19 or more unique keys may answer
  later, because it may hold a spilled set (two home ways, 16 store entries and a displaced key). The
  slice's ports show neither its spill flags nor its probes.
- ``relabel_slow_path`` requires that same beat within 7 + 32 cycles, which covers two slow-path lookups of
  at most ``2 + 2 x 7`` cycles each in one slice.

Every other beat is exempt, because keys ahead of it in a queue, a full response FIFO or a held ``edge_ready``
can delay it by any amount.

A credit goes back through the slice's credit register, the far-leg return register and the counter at the
issue logic. The credit loop, from an issue to the first issue that can spend the same credit again, is 7
cycles, and the cycle model below assumes 7.

The four response FIFOs (16 entries each, reserved at issue) and the reassembly sit at mid-spine, beside the
output registers of both output links.

Slice
~~~~~

Every slice has the same logic and the same layout. Its ports are listed at the end of this section.

- **Ingress queue.** ``INGRESS_DEPTH`` key entries (16, see Sizes) and one more for the single command that
  can wait in it. It accepts up to four keys a cycle in lane order, with a command of the same cycle after
  them, and releases up to two keys a cycle. A command leaves alone. A key that arrives at an empty queue is
  written and read past in the same cycle, and it returns its credit like a queued key, so ``credit`` counts
  every key that left the queue or passed it. The queue holds a whole beat, so a beat with four keys for one
  slice can always issue once the queue is empty.
- **Scatter.** Keys are combined four to a row (112 of 128 bits) and written round-robin into the ID buffer,
  four ``riu_sram_256x128`` banks used as one 1,024-row circular FIFO (4,096 keys). ``SCATTER_END`` flushes a
  partial row. When the ID buffer is full the queue holds its keys, so a skewed batch is slowed but loses
  nothing.
- **Dedup.** It runs alongside scatter, reads rows back and handles one key a cycle. The set index is
  ``key[8:0]`` (512 sets) and the tag is ``key[27:9]``. The table is four ``riu_regfile_128x64`` banks; bank
  is ``index[1:0]`` and row is ``index[8:2]``. A row holds way 1 in bits [63:32] and way 0 in bits [31:0], each
  ``{tag[18:0], offset[9:0], disp[2:0]}``. The 1,024 valid bits and 512 spill flags are flops, cleared in one
  cycle by ``START``. A 16-entry overflow store holds ``{key, offset}`` with a valid flop per entry.
- **Dedup loop.** The table read is issued a cycle ahead. In one cycle the loop compares both ways (tag and
  ``disp == 0``), searches the overflow store, forwards the two inserts not yet written (compared against the
  registered index) and picks a way. The loop's state flops take their enables at D and are never behind a
  clock gate, and LVT cells are allowed on the loop.
- **Table write.** A decision loads the first forward register, and the register-file write, the valid flops
  and the spill flag load from it in the next cycle. The second forward register then holds that insert for
  one more cycle, because a key decided two cycles later read its row in the cycle of the write and got the
  old word. The register file writes whole rows, so every row write is built from the row that the deciding
  key compared against (memory word or forward register), with the new entry in the free way.
- **New key.** A key found nowhere takes offset ``unique_count`` and is appended to the unique list, one
  ``riu_sram_256x128`` written four keys to a row. It is placed in the first free home way (way 0 first),
  else in the overflow store, else by displacement (below). The loop itself places a key only in its home
  set or in the store.
- **Relabel.** Two lanes, each reading one table bank. The two keys at the queue head go together only if
  their banks differ. A lane compares, searches the store, adds ``BASE`` and answers ``BASE + offset``, or
  ``16'hFFFF`` for a key that was never inserted. Responses leave in arrival order. Both lanes stall only
  when a lane's key is in neither its home ways nor the overflow store and its home set has its spill flag
  set: that lane takes the slow path. A key found at home or in the store is answered at once, whatever its
  set's spill flag. The stall is decided on the compare and the store search, so both lie on the queue's
  release path (design review P2).
- **Unique readout.** ``UNIQUE`` sets the read pointer to row 0. Each ``ulist_pull`` reads the next row, which
  comes back on ``ulist_valid`` and ``ulist_data`` 4 cycles later at most. The top knows the count and pads
  the last row.

Displacement and the slow path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new key whose home ways and the overflow store are all full is placed in the first set ``home + d``
(``d`` = 1 to 7, modulo 512) that has a free way. Its entry holds ``disp = d``, and ``spill[home]`` is set.

A key that misses its home ways and the store while both are full takes the slow path. The loop stalls, and
sets ``home + 1``, ``home + 2`` and so on are read one at a time and compared on the tag and ``disp == d``.
Probing stops at the first set that holds the key, at the first set with a free way, or after ``home + 7``.
No key of this home can lie beyond a set with a free way, because a key is displaced only past full sets and
no entry leaves a set within a batch. In dedup a new key is then placed in the set where probing stopped, if
that set has a free way. Only the probes place a displaced key, and its row write is built from the probed
row.

The key behind the stalled one waits with its table read already issued. Its row is read again in the last
cycle of the stall, because the row that it read when the stall began can miss the insert written in that
cycle.

Relabel probes only for a key that is in neither its home ways nor the store and whose home set has its spill
flag set. The cycle budget uses these costs, where ``n`` (1 to 7) is the number of sets read:

- In dedup a slow-path step holds the loop for ``2n`` cycles (a read and a compare per set). With the table
  write in the cycle after the decision, no insert is left to write when a stall begins.
- In relabel a pair of lookups in which a key probes holds both lanes of its slice for ``2 + 2n`` cycles (a
  stop cycle, a read and a compare for each set, and an answer cycle), with the probes of both lanes in
  turn and ``n`` the sets that both read. A pair whose keys are found at home or in the store costs no
  cycle, whatever the spill flags of their sets.

Capacity errors
~~~~~~~~~~~~~~~

A key that is not inserted relabels to ``16'hFFFF`` and the batch still completes.

- ``err_table``: a new key finds no place in its home ways, the overflow store or any of the next 7 sets.
- ``err_list``: a new key arrives when 1,024 keys are already listed. This is checked before placement, so
  such a key never sets ``err_table``.

Both are sticky until the next ``START``. A dropped key takes no offset, and a later arrival of the same key
is dropped again, because the table never loses an entry within a batch.

Displacement is needed in about one batch of 25 with 1,024 uniformly spread unique IDs. The rates and the
Monte Carlo runs behind them are in the Gregale-RIU interface specification, Capacity errors.

Top again
~~~~~~~~~

- **Slice status.** After an accepted ``START`` a slice still shows the last batch's count and errors until
  it has taken the command, and it clears them a cycle after its ``busy`` rises. The sequencer therefore
  counts a slice's ``unique_count``, ``err_table`` and ``err_list`` only from the second cycle after it sees
  that slice's ``busy``, and takes them as 0 before.
- **Prefix sum.** Once every slice has dropped ``busy`` after ``SCATTER_END``, the sequencer sets
  ``BASE_0 = 0`` and ``BASE_s = BASE_(s-1) + UNIQUE_COUNT_(s-1)``, drives the bases and sends ``RELABEL``.
  It first waits 8 cycles after ``SCATTER_END``, the round trip of a command and of ``busy``,
  because in a short batch a slice's ``busy`` can still be low from before it took ``START``.
- **Relabel reader.** It rereads the edge buffer and issues two edges (four keys) a cycle under the credit and
  response-FIFO rules. A route FIFO records the slice of each lane, and the reassembly builds each output beat
  from the heads of the response FIFOs in edge order. Each response FIFO holds a whole beat. The route FIFO
  holds 16 beats, as many as the response FIFOs can reserve (four slices of 16 entries over four lanes), so
  the issue logic's check for a full route FIFO never holds a beat back.
- **Unique list.** After ``edge_last`` has been accepted, the sequencer sends ``UNIQUE`` and pulls rows from
  slice 0, then 1, 2 and 3. It restores the slice bits, writes ``32'hFFFF_FFFF`` into empty words, and skips a
  slice with no unique IDs. The batch is done when the last unique beat is accepted.

Slice ports
~~~~~~~~~~~

All ports are synchronous to ``clk``. Inputs are registered at the slice boundary and outputs come from
flops. Every port is on the slice's south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core data reset, active low, synchronous; registered once inside before use
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two scan chains (``scan_out`` tied low in RTL)
   * - ``key_valid``
     - in
     - 4
     - lane valid
   * - ``key_data``
     - in
     - 112
     - lane ``i`` key in ``[28i+27:28i]``
   * - ``cmd_valid``
     - in
     - 1
     - command strobe, only in a cycle without keys (Gregale-RIU interface specification, Slice ports)
   * - ``cmd_code``
     - in
     - 2
     - 0 ``START``, 1 ``SCATTER_END``, 2 ``RELABEL``, 3 ``UNIQUE``
   * - ``base``
     - in
     - 12
     - ``BASE_s``, stable from ``RELABEL`` on
   * - ``ulist_pull``
     - in
     - 1
     - request the next unique-list row
   * - ``credit``
     - out
     - 2
     - queue entries freed this cycle (0 to 2)
   * - ``resp_valid``
     - out
     - 2
     - relabel responses this cycle; with both, lane 0 is older
   * - ``resp_id``
     - out
     - 32
     - lane ``j`` in ``[16j+15:16j]``: ``BASE + offset``, or ``16'hFFFF``
   * - ``ulist_valid``
     - out
     - 1
     - unique-list row
   * - ``ulist_data``
     - out
     - 112
     - four keys in offset order, word ``w`` in ``[28w+27:28w]``; unused words of the last row are don't-care
   * - ``busy``
     - out
     - 1
     - high from ``START`` until, after ``SCATTER_END``, every key is deduplicated and every row written
   * - ``unique_count``
     - out
     - 11
     - 0 to 1,024
   * - ``err_table``, ``err_list``
     - out
     - 1 each
     - sticky capacity errors

``START`` clears the valid flops, spill flags, overflow store, counters and errors and enters scatter.
``SCATTER_END`` means no more scatter keys. ``RELABEL`` makes the following keys lookups with a valid base.
``UNIQUE`` resets the unique-list read pointer.

The slice's port budgets count from the mean clock arrival at the slice's port registers. Every spine input
and output has 450 ps outside the slice, which leaves the slice about 520 ps to or from its port register
after uncertainty. ``rst_n`` has 600 ps, because it only loads the slice's reset register. Scan ports have 30%
of the clock period on each side. The budgets follow from the top's side of each path:

- An input leaves the far-leg register at mid-spine (about 60 ps from clock to output) and crosses up to
  250 um of repeated M6 and M7 wire to the farthest pin of ``u_slice0`` or ``u_slice3``, about 0.65 ps per um
  or 170 ps with derate. That register may lie 50 ps off the mean arrival, so the top needs about 280 ps.
- An output crosses the same wire to the far-leg return register (170 ps, 15 ps setup, 50 ps offset), about
  235 ps.

The constraints are ``sdc/riu_slice.sdc``, and the sign-off configuration holds the same budgets.

Cycle budget
------------

The reference model's cycle model steps the registers of the RTL cycle by cycle: the hub's ready and
issue, the three spine stages, the three-stage credit return, the ID buffer's holding register and rows,
dedup's issue, resolve and probes, the busy registers that the sequencer reads, the relabel pairs, the
response queues and reassembly, the edge skid register and the 7-cycle unique pull. It gives each batch's
``BATCH_CYCLES`` exactly: ``make cycle-tie`` runs the bench on 12 nominal batches (seeds 1 to 10, 84 and 91),
a batch that fills one slice's ID buffer, the nine batches of the overflow run, the ``spill_found`` run and the
workload, with the sampler's offers and the ready levels that the bench drew, and fails on any difference in
``BATCH_CYCLES`` or in the cycle of any transfer (24 of 24 tie). The same check with the relabel lanes of
commit 1b69520 ties only with the old found-key stall of 2 cycles (``--found-stall 2``).

A nominal batch has 4,096 edges and 1,024 uniformly spread unique IDs, with the sampler always valid and both
output links always ready. ``python3 model/riu_ref.py --throughput --batches 200 --seed 1`` gives, for seeds
1 to 200:

.. list-table:: Cycles of a nominal batch, cycle model, 200 batches (seeds 1 to 200)
   :header-rows: 1

   * - phase
     - mean
     - worst
   * - scatter, 8,192 keys, to the last sampler beat
     - 2,051
     - 2,054
   * - dedup drain and prefix sum, to the first relabel issue
     - 167
     - 373
   * - relabel, 2,048 beats, to the last edge beat
     - 2,108
     - 2,150
   * - unique list, 256 to 259 beats and pull latency
     - 274
     - 275
   * - total (limit 5,400)
     - 4,600
     - 4,822

The dedup drain is the largest variable. Each ID is used 8 times, so a slice that draws more than its share
of IDs receives far more than a quarter of the keys, and dedup clears one key a cycle.

Seven of the 200 batches have displaced keys (seeds 84, 91, 103, 116, 121, 184 and 199), and take 4,549 to
4,822 cycles. With the relabel lanes of commit 1b69520, which stalled 2 cycles for a key found in a spilled
set, the same batches took 8 to 33 cycles more (``--found-stall 2``). The Monte Carlo of 200,000 nominal
batches on the cycle model, before and after that change, is in the run record Relabel stall Monte Carlo and
in the Gregale-RIU design review, P2.

The bench reports three figures from its workload run:

.. list-table::
   :header-rows: 1

   * - figure
     - definition
     - limit
     - commit ca3c165
   * - ``batch_cycles``
     - ``BATCH_CYCLES`` read after ``DONE``
     - at most 5,400
     - 4,536
   * - ``scatter_ids_per_cycle``
     - ``2 x EDGE_COUNT`` over the ``clk`` cycles from the first to the last sampler transfer, both counted
     - at least 3.5
     - 4.0
   * - ``alarm_cycles``
     - ``clk`` edges from the sensor's alarm rising to ``throttle`` rising, and falling to falling at
       ``HOLD = 0``
     - at most 3
     - 3

The measured figures are those of the run record First passes of the top-level bench.

Control, sensor and throttle
----------------------------

The AHB-Lite slave and the register bank run on ``hclk`` in the control pocket by the notch. Configuration
reaches the core domain through a request-acknowledge handshake, and status comes back the same way as one
snapshot. The holding registers of both transfers have no reset and load only when a request is raised, so a
reset on either side cannot mix old and new bits. ``EDGE_COUNT`` and ``SLICE_SHIFT`` travel with ``START``
and are copied into the sequencer's batch registers only when the start is accepted. The batch registers are
in the core data domain, so a fabric reset leaves a running batch alone. The register map, latencies and
interrupts are specified in the Gregale-RIU interface specification.

A status word is fresh for the fabric when it was taken after the last reset of either domain and after the
core acted on the last ``START``. Two bits of the word and a flag of the fabric's tell this:

- ``start_seen`` flips at the ``clk`` edge at which the sequencer acts on a ``START``, whether it accepts it,
  refuses it or loses it in a core data reset. It enters the status word with the status that this edge
  produced. The fabric flips a bit of its own for every ``START`` that it sends, and a ``START`` in its data
  phase counts as sent.
- The epoch flips when a core data reset starts, and no word is sent until the core's status registers hold
  values taken after the reset. The fabric compares it with the core's epoch bit taken through a two-flop
  synchronizer.
- One bit cannot tell a word sent before two resets in quick succession from one sent after both, so the
  fabric also marks its copy stale in every cycle in which it sees the core data reset, until the next word
  arrives. At the minimum reset length every word launched before a reset arrives while the fabric still
  sees that reset, and the core sends a word after every core data reset, even an unchanged one. A word
  launched at the last ``clk`` edge before the reset is taken at most 8 ns later (an ``hclk`` edge to
  reach, two synchronizer flops, one of them metastable, and the capture edge). The fabric sees a reset of
  the 1.2 GHz bin's minimum, 8 ``clk`` cycles inside (6.67 ns), until more than 2 ns after it ends, so
  for more than 8.67 ns after it starts, and on the ``hclk`` grid that leaves an edge after the arrival at
  which the flag is set again. At 1.0 GHz the reset lasts 7 ns inside.

A read of ``STATUS``, ``UNIQUE_COUNTn`` or ``BATCH_CYCLES`` waits until the fabric's copy is fresh by both
bits and not stale. A ``CTRL`` write waits until the outcome of the previous ``START`` is in the fabric's copy, not only
while that ``START`` is in transfer. At most one ``START`` is then ever unaccounted for, so one bit on each
side is enough.

``u_sensor`` has pins ``clk``, ``enable``, ``trim[5:0]``, ``alarm`` and ``code[7:0]`` on M4 at its south
edge, and ``VDD`` and ``VSS`` on M5. Its outputs are valid 300 ps after ``clk``. ``enable`` and ``trim``
need 150 ps setup and 30 ps hold, and come from flops. The alarm is captured in a flop (cycle 1), passes a
registered mask stage (cycle 2) and sets the ``throttle`` flop (cycle 3). The alarm path is reset only by the
core control reset. The capture, enable and trim flops belong to the control pocket with the rest of the
alarm path, so the sensor's signals cross the slice row (see Floorplan).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - uncertainty (setup, hold)
     - logic
   * - core
     - ``clk``
     - 1.000 ns
     - 10 ns
     - 30 ps, 10 ps
     - data path, sequencer, slices, sensor, alarm path, core side of the handshakes
   * - fabric
     - ``hclk``
     - 2.000 ns
     - 10 ns
     - 60 ps, 10 ps
     - AHB-Lite slave, register bank, fabric side of the handshakes

The clocks are asynchronous to each other. Every crossing goes through ``riu_sync`` or ``riu_reset_sync``
(two flops), or through a holding register whose request has passed one, and its timing is bounded with ``set_max_delay
-ignore_clock_latency`` and no hold check. In ``shift`` the tester drives both clocks at 100 MHz with
``scan_en`` and ``test_mode`` high.

``clk`` enters at the south end of the hub's west face. The top's tree runs a trunk down to the spine and
along it, and up into the hub. Each slice is built for a clock insertion delay of 175 ps at the slow corner,
from its ``clk`` pin to its registers and macro clock pins, within 25 ps. Its tree needs five levels,
because a gated branch is a clock gate and a leaf buffer behind it (review P8). The slice's timing views carry the
measured value, and the top's tree delivers the registers that talk to slices at the slices' register
arrival. Port budgets count from the mean clock arrival at the port registers, and every port register lies
within 50 ps of that mean (5% of the period). The input, output and ``throttle`` registers are placed by
their pins and balanced to it. The ``hclk`` tree stays inside the control pocket.

Resets
------

Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset. Only
the reset synchronizers sample a reset pin asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - how
     - clears
   * - core data reset (``core_rst``)
     - ``rst_n``
     - ``riu_reset_sync`` on ``clk``, assertion and release both after two edges
     - data path, sequencer and batch registers, slices (through their ``rst_n`` pin), link outputs
   * - fabric reset
     - ``hresetn``
     - used directly as a synchronous reset on ``hclk``; the fabric releases it on an ``hclk`` edge
     - AHB-Lite slave, register bank, fabric side of both transfers, interrupt state
   * - core control reset (``ctl_rst``)
     - ``hresetn``
     - ``riu_reset_sync`` on ``clk``
     - core copies of sensor enable, trim and throttle mask, alarm capture and mask stage, ``throttle``, core
       side of both transfers

In ``test_mode`` each internal reset comes straight from its pin, so scan capture controls it. The pin's leg
of that bypass passes an instantiated AND cell with ``test_mode``, so that synthesis cannot merge the pin into
the logic behind the reset and no functional path leads from the pin past the synchronizer. The link
handshake outputs (``smp_ready``, ``edge_valid``, ``uniq_valid``) are flop outputs gated with ``core_rst``, so
they are low in every cycle in which the core data reset is asserted.

The minimum reset lengths are given in the Gregale-RIU interface specification, Resets. They cover the
synchronizer, the slice's reset register and the crossing of each reset into the other clock's logic.

- After ``rst_n`` falls, ``core_rst`` rises within 3 ``clk`` edges (two stages, and one edge lost to an
  asynchronous fall). The slice registers its ``rst_n`` pin once more and clears its flops at the next edge,
  5 edges in all. With ``rst_n`` low for 8 cycles, ``core_rst`` stays high for at least 7, more than the 3
  ``hclk`` periods (6 ns) that the fabric's synchronizer needs to see it in every case.
- With ``hresetn`` low for 4 ``hclk`` cycles (8 ns), the fabric clears at its first edge. ``ctl_rst`` rises
  within 3 ``clk`` edges and the core side is clear within 4 ns. The core's acknowledge, now low, crosses the
  fabric's two-flop synchronizer within two more ``hclk`` edges, before the fabric leaves reset at 8 ns, and
  the fabric's request, low from its first edge, has crossed to the core long before ``ctl_rst`` releases.
  So no stale request or acknowledge survives the reset.
- ``rst_n`` acts only on ``clk`` edges, and ``hresetn`` needs both clocks.

Floorplan
---------

The die is an L: a 3:2 box with its northeast corner, 45% of the width by 40% of the height, left to the
tile's router. Above the slices the top routes only on M7, which runs north-south, because M8 and M9 carry
power. So every signal that crosses a slice runs north-south, and every slice has its pins on its south edge.

::

   y=355.05  +---------------------------------+
             | hub                       |ctl|      notch, left to the
             | edge buffer (4 banks),    |poc|      tile's router
             | ingress, issue logic,     |ket|
             | sequencer                 |   |
   y=213.03  +------------+-+------------+-+-+----------+-+------------+
             | u_slice0   | | u_slice1   | | u_slice2   | | u_slice3   |
             |            | |            | |            | |            |
   y=34.83   +------------+-+------------+-+------------+-+------------+
             | spine: landing and far-leg registers, sensor, reassembly |
   y=0       +---------------------------------------------------------+
             x=0          x=136.08       x=272.16       x=408.24   x=532.44

Sizes follow from the slice. The flow computes the outline from the slice's LEF (``flow/riu/outline.py``).

- **Slice.** The ID buffer stands in two columns of two ``fakeram_256x128`` (16.72 x 84 um), so the core is
  176.04 um tall: 168 um of banks and a strip under them for the key-lane port registers. The width was set
  for 53% utilization (cells, taps and macros over the core), from the synthesized cells grown by about 26%
  for floorplan repair, the scan swap and placement repair. The placed slice has 3,214 um\ :sup:`2` of
  cells, 102 um\ :sup:`2` of taps and 8,146 um\ :sup:`2` of macros (five ``fakeram_256x128`` and four
  ``fakeregfile_128x64``) in a 122.04 x 176.04 um core (21,484 um\ :sup:`2`), which is 53.4%. The die keeps
  1.08 um around the core, so that the pins on its edge stay clear of the grid's straps: 124.2 x 178.2 um.
- **Row.** The slice pitch is the slice width and a channel of at most 12 um, rounded down to 0.432 um, the
  least common multiple of the 0.054 um site and the 0.048 um M5 track, so that every slice's M5 pins stay on
  the top's tracks: 136.08 um, which leaves 11.88 um channels. The slices stand at x = 0, 136.08, 272.16 and
  408.24 um, and the die is 532.44 um wide.
- **Box.** The height is two thirds of the width on the 0.27 um row grid, 355.05 um. The notch is 45.0% by
  40.0% of the box, from x = 292.842 um and y = 213.03 um.
- **Legs.** The slices stand from y = 34.83 to 213.03 um, their north edges level with the notch's south face,
  so the spine is the 532.44 x 34.83 um strip under them. The hub is the west leg above them, 292.842 x
  142.02 um, and the control pocket is its east 19.98 um (x = 272.862 to 292.842 um).

Placement by unit:

- **Slices.** One row along the south leg, none turned. Inside a slice the ID-buffer banks hang from the
  north edge in two columns, the west column mirrored, so that both pin edges face the 20 um channel between
  them that holds the scatter and readback logic. The four register files stand east of them in two columns
  of two, mirrored likewise, across a 30 um channel that holds the dedup loop, and start at the top of the
  unique-list bank, which stands in the southeast corner by the readout and the unique-row pins. Every pin is
  on the south edge on M5, 0.24 um apart and centred, in the order of the spine: key lanes, commands and
  reset, ``clk``, responses, credits, unique rows, status and scan. No macro is rotated by 90 degrees.
- **Hub.** The four ``fakeram7_256x256`` (33.25 x 84 um) stand in one row along the hub's north edge at
  y = 267.84 um, on a 2.16 um grid that puts their pins on the M4 tracks, from x = 19.98 um, unturned with their pins facing west. The first bank leaves 20 um of
  ingress logic by the sampler pins, and each further bank has a 14 um pin channel on its west side. The
  issue logic lies along the hub's south edge above ``u_slice1``, and the sequencer beside the pocket.
- **Control pocket.** The AHB-Lite slave, register bank, handshakes, reset synchronizers and the sensor's
  settings and report. The AHB-Lite pins and ``hclk`` enter on its east side, the notch's west face, and the
  fabric clock tree stays inside it.
- **Spine.** The landing and far-leg registers, credit return register, response FIFOs, reassembly, unique
  readout and the output registers. Keys come down from the issue logic to the landing register on M7 over
  ``u_slice1`` and through the channels beside it. The output registers lie at mid-spine by the output pins.
- **Sensor.** At (256.23, 9.45) to (276.23, 25.45) um, centred on the die's mid-line under the channel
  between ``u_slice1`` and ``u_slice2``, with a 4 um placement halo and M1 to M5 blockages over it except for
  the strip of its own pins. The alarm's capture, mask and ``throttle`` flops stand beside it in the spine,
  and ``throttle`` runs north on M7 over ``u_slice2`` to its pin. The settings and the code run north through
  the channel to the pocket.

During global placement two fences hold the spine's logic in the spine and the control logic (``u_ctrl``) in
the pocket, and the hub's logic fills the rest of the west leg. The credit counters stand beside the issue
check in the hub, and only their return register is in the spine. The alarm's three flops and the
``throttle`` port buffer are fenced into the spine. A gate joins a fence when every register,
macro pin and port that its output reaches belongs to it, and a gate shared between regions stays free. The
fences are released after global placement, so that repair and legalization place the cells that they add
next to the nets that they serve.

.. list-table:: Pins of ``riu``
   :header-rows: 1

   * - pins
     - edge
     - place
   * - sampler link
     - west, on M4
     - centred on the edge-buffer banks, beside the ingress
   * - ``clk``, ``rst_n``
     - west, on M4
     - south end of the hub's west face, ``clk`` nearest the slice row
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west, on M4
     - west end of the spine
   * - local edges and unique list
     - south, on M5
     - centred at mid-spine
   * - AHB-Lite, ``hclk``, ``irq``
     - the notch's west face, on M4
     - centred on the pocket
   * - ``throttle``
     - the notch's south face, on M7
     - 4 um east of the notch's inner corner, above ``u_slice2``, reaching 1.2 um into the die

The test pins are at the spine's west end because the eight core chains start at the slices' scan inputs and
``scan_en`` and ``test_mode`` reach every slice, all on the slices' south edges along the spine. So all the
tester's pins (``clk``, ``rst_n`` and scan) are on the west edge. The west edge between the spine and the
hub is ``u_slice0``'s side, which has no pins.

Layers: slices route on M1 to M6, the top on M1 to M7, and M8 and M9 carry power only. An M7 wire across a
slice (178 um) has about 12.5 ohm and, between the other M7 wires over the slice, 0.27 fF per um once
extracted, so a hub-to-spine wire of 200 um needs a repeater in a channel to stay under the slew limit
(review P10). About 250 top signals
cross the slices, against about 1,700 M7 tracks over each slice that the M7 straps leave free.

Power
-----

Static IR drop is shared between the levels, because their drops add: 1.5% at the top (from the feed points
to the slices' and the sensor's supply pins) and 1.0% inside a slice, so a rail stays within 2.5%. Macro
power is taken as 6 mW per 256x256, 4 mW per 256x128 and 3 mW per 128x64, 152 mW for the 40 macros, and
1.5 mW for the sensor. Standard-cell power comes from the workload run's activity.

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - rails along the rows
     - rails along the rows
   * - M5
     - straps on a 5.4 um pitch, crossing the memories' M4 supply bars
     - straps on a 5.4 um pitch, and to the edge buffer's M4 pins
   * - M6
     - straps on a 5.4 um pitch over the whole slice, which are its supply pins
     - straps on a 5.4 um pitch, over the sensor too, joined to its M5 pins
   * - M7
     -
     - straps on a 10.8 um pitch everywhere, over the slices too, joined to the slices' M6 pins
   * - M8
     -
     - 1.7 um straps on a 5.4 um pitch at the 1.0 um spacing of long wires, 31% of the layer for each
       rail (1.6 um, 30%, before release 2.0)
   * - M9
     -
     - four 1.6 um straps under each pad column, 4 um apart and centred on the pads

The top is fed at the tile's bump pads, modelled as feed points on the M9 straps under each pad: 16 um square
pads, ``VDD`` centred at (25 + 50i, 25 + 50j) um and ``VSS`` at (50 + 50i, 50 + 50j) um from the die's
southwest corner, so each rail is on a 50 um pitch in both directions. The pads wholly inside the L are 58
``VDD`` and 50 ``VSS`` pads. A pad joins its four straps along its whole length, so each strap is fed at five
points 3.5 um apart, 20 points a pad.

Each slice draws about 44 mW, nearly all of it through the six pads above it, and M7 to M9 have 0.4 ohm a
square. With two straps under each pad, M8 straps on a 12.5 um pitch and six feed points a pad, the top's
drop to the slices' pins was 2.1% on ``VDD`` and 2.3% on ``VSS``, so the pads' current now spreads on four
straps each and on M8 at 30% of the layer.

Test
----

Full scan. Every flop but the reset synchronizers is on a chain, and no chain mixes ``clk`` and ``hclk`` or
ends on a synchronizer's first stage. Scan flops are swapped in after the floorplan and stitched by location
after global placement.

- Each slice has two chains, with ``scan_in[1:0]`` and ``scan_out[1:0]`` declared in its RTL.
- The top has nine chains. Chain ``2s + c`` (0 to 7) runs through slice ``s``'s chain ``c`` and then a share of the
  top's ``clk`` flops, and chain 8 holds the ``hclk`` flops.
- Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``riu_clock_gate``, with the test enable on ``test_mode``. They
  serve wide register groups with rare enables (holding registers, readout buffers), never the dedup loop.
- The scan pins have 30% of the shift period on each side.

Memories, clock gates and synchronizers are used only through the wrappers in ``rtl/``. The kit's Verilog
views of the memories OR each write into the old contents, and the register file's view has pins unlike its
LEF, so we simulate with our own models in ``views/models/``. A memory read returns its word in the next
cycle, a write replaces the word, and a register-file read of the word being written returns the old word.

Sizes
-----

Each level has a planned size, the estimate of the statement of work, and a planned ceiling, the ``cells``
figure of its locked limits: 50,000 cells for ``riu_slice`` and 30,000 for ``riu``. The ceiling is set at
twice the estimate because synthesis settings alone move the count by about half, and the sign-off size bar
judges it. The measured sizes at the RTL of review P2's change (commit 186747a) are:

.. list-table::
   :header-rows: 1

   * - level
     - estimate (statement of work)
     - planned ceiling (locked limits)
     - synthesized
     - routed, taps, fill and decap apart
     - macros
   * - ``riu_slice``
     - 25,000
     - 50,000
     - 18,511
     - 22,451
     - 5 x ``fakeram_256x128``, 4 x ``fakeregfile_128x64``
   * - ``riu`` own logic
     - 15,000
     - 30,000
     - 17,081
     - 25,114
     - 4 x ``fakeram7_256x256``, ``riu_sensor``
   * - total
     - 115,000
     - 230,000
     - 91,125
     - 114,918
     - 40 memories and the sensor

The synthesized counts are those of ``make synth-slice`` and ``make synth-top``; the routed ones are those of
the final stage reports of ``make final-slice`` and ``make final-top`` (run record Release 1.0). Layout
adds about a fifth to the slice (clock tree, hold and slew repair) and about half to the top, whose wires
to the slices and the edge buffer are long and take repeaters.

The top is larger than its estimate of 15,000 cells because of the spine's reassembly and unique-list
units. ``make cells-by-unit`` synthesizes the top's RTL with every module kept and sums its cells by unit:

.. list-table:: Cells of the top's units, synthesized with every module kept (17,499 cells in all)
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``riu_spine_reassembly`` (four response queues and edge reassembly)
     - 7,124
     - 1,500
   * - ``riu_spine_unique`` (unique-list row buffer and ID rebuild)
     - 3,180
     - 1,351
   * - ``riu_hub_queue``
     - 1,928
     - 543
   * - ``riu_ctrl`` (AHB-Lite pocket, handshakes, sensor interface)
     - 1,384
     - 458
   * - ``riu_sequencer``
     - 911
     - 217
   * - ``riu_hub_ingress``
     - 820
     - 297
   * - ``riu_spine_forward``
     - 586
     - 281
   * - ``riu_hub_buffer`` (around the four edge-buffer memories)
     - 556
     - 3
   * - ``riu_spine_credit``, ``riu_hub_extract``, ``riu_spine_status``, ``riu_hub_reader``, ``riu_hub_issue``
     - 1,004
     - 135

The four response queues hold 16 local IDs of 16 bits each in flops, with two writes and four reads a cycle,
and the unique-list buffer holds eight rows of 128 bits in flops with the shifts that rebuild each ID, so
these two units alone hold 2,851 flops and 10,304 cells, 59% of the kept-module count. The synthesized top
is 2,081 cells over its estimate, and layout adds 8,033 more: the routed top has 11,928 buffers and inverters
against 4,112 buffers, inverters and ties after synthesis, for the clock tree, hold and slew repair and the
long wires to the slices and the edge buffer. No logic is added or removed to come nearer an estimate.

``INGRESS_DEPTH`` is the slice parameter that moves size most. It must cover the credit loop. The cycle model
above gives these rates (20 batches each, ``python3 model/riu_ref.py --throughput --batches 20 --depth D``),
and synthesis gives the slice's cells at the depths that we synthesized (run record Slice trial placement at
INGRESS_DEPTH 12):

.. list-table:: Scatter rate and size by queue depth
   :header-rows: 1

   * - ``INGRESS_DEPTH``
     - keys a cycle (min to max)
     - batch cycles, mean
     - slice cells after synthesis
   * - 4
     - 1.39 to 1.44
     - 11,934
     - 16,151
   * - 8
     - 3.16 to 3.25
     - 5,449
     - 16,744
   * - 10
     - 3.76 to 3.84
     - 4,702
     - not synthesized
   * - 11
     - 3.90 to 3.95
     - 4,625
     - not synthesized
   * - 12
     - 3.96 to 3.99
     - 4,607
     - 17,298
   * - 16
     - 4.00
     - 4,605
     - 18,417

Depths of 10 to 16 hold 3.5 keys a cycle, and no depth reaches 25,000 cells. We set 16, the legal depth
nearest the estimate that holds the rate with the most margin. The top's credit counters start from their
own constant of 16, because the top never overrides the slice's parameter, so a change of depth must change
both.

Release 1.1: throttle hold ECO
------------------------------

The tile's power manager asks that ``throttle`` stay high for a programmable time after the alarm falls, so
that an alarm that hovers at its threshold does not toggle it every few cycles. ``THROTTLE_MASK`` gains
``HOLD`` in bits [15:8] (Gregale-RIU interface specification, Throttle hold). The change is made as a
functional ECO on the routed top of release 1.0.1. The slices are not touched, and ``rtl/``, ``tb/`` and
the layout scripts stay at release 1.0.1, so that make still rebuilds the database that the ECO starts from.
Release 2.0 takes the change into ``rtl/`` and ``tb/`` and drops the ECO stage from the build; release 1.1
is rebuilt by ``make release`` at its own commit, a9ae1e2.

Logic
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - flops
   * - register bank (``hclk``)
     - ``throttle_hold[7:0]``, reset by ``hresetn``, written with ``MASK`` from ``hwdata[15:8]``, read back
       in ``hrdata[15:8]``
     - 8
   * - settings handshake
     - held word from 8 to 16 bits (``held_data[15:8]`` of ``u_settings_handshake``, so that the crossing's
       constraints and sign-off entry name them with the other 8), loaded like the other 8
     - 8
   * - sensor interface (``clk``)
     - core copy ``throttle_hold[7:0]``, reset by the core control reset, loaded with the other settings
     - 8
   * - mask stage (``clk``)
     - ``hold_count[7:0]``: cleared by the core control reset and by ``MASK``, loaded from the copy while the
       mask stage is high, then counted down to 0; ``throttle`` takes
       ``alarm_unmasked || (hold_count != 0 && !MASK)``
     - 8

The count is loaded at every edge at which the mask stage is high, so its last load is at the edge at which
the mask stage takes the alarm's fall (edge ``n + 2``), with the copy's value from edge ``n + 1``. It then
reaches 0 after ``HOLD`` edges, and ``throttle`` falls one edge later than at ``HOLD = 0`` for each count.
``MASK`` clears the count before the load and gates it out of ``throttle``, so it ends a hold. With
``HOLD = 0`` the count stays 0 and ``throttle`` is the mask stage delayed by one cycle, as before. The
estimate is 32 flops and 60 to 100 gates: the write and read-back multiplexers of ``HOLD``, the held word's
enables, the copy's enables and reset, and the counter's decrement, zero test and load.

ECO flow
~~~~~~~~

- The RTL and bench change are patches in ``eco/``, which make applies to copies of ``rtl/`` and ``tb/`` in
  the build folder. The patched RTL is synthesized like the top, as the reference of sign-off's
  equivalence.
- The ECO stage reads the release-1.0.1 routed top and edits its netlist by query. Each new cell is placed
  on free sites near the logic that it joins: the fabric flops by the register bank's ``THROTTLE_MASK`` flop
  and the held word, the core flops by the mask stage and the ``throttle`` flop. Fill and decap are removed
  only under the new cells, and no existing cell moves.
- New flops are scan flops (``SDFH``), stitched into the chain of their own clock ahead of a flop beside
  them that is not a synchronizer's second stage, so that no synchronizer pair is split: chain 8 for
  ``hclk``, a core chain for ``clk``. Each takes its clock from the nearest leaf
  net of its clock whose driver leads back to the clock port through buffers and inverters only, since the
  patched RTL puts none of them behind a clock gate (review T4).
- Only the new and changed nets are routed again, and fill and decap then go back into the gaps. Timing is
  repaired on the new cells only, by size or by buffers on free sites.
- The mask stage stands beside the sensor, where the top's routing is tightest, and the core copies are
  loaded from the pocket. The held bits and the valid strobe therefore run down the spine as nine new wires,
  each driven by a buffer at the pocket. The new flops load existing clock leaves, which delays those
  leaves' other sinks by a few picoseconds; the ECO's sign-off times every mode and corner with them.
- ``signoff/riu_eco1.toml`` follows the top's configuration, with the same limits, a ``[frozen]`` table that
  keeps ports, pins, pin order, outline and placement against the release-1.0.1 routed top with no
  exception, and its own targets: no cell moved, at most 300 cells added and ``throttle_release_cycles`` at
  258.

Release 2.0: a 1.2 GHz speed grade
----------------------------------

The accelerator's fast bin runs the unit's core clock at 1.2 GHz. Release 2.0 is one layout of both levels,
closed at a core period of 0.833 ns at SS, 0.63 V, 100 C, with hold at FF, in the same outlines, with the
same macros, units and sizes and with release 1.1's function. The same files are signed off twice: under
the 1.0 GHz limits (``riu_slice``, ``riu``) and under the 1.2 GHz limits (``riu_slice_1g2``, ``riu_1g2``).
Each configuration has its own design file, whose clock target is the bin's period, and its own
functional constraints. In each bin the slice is run first, and the top's configuration names that run's
report, so the ``levels`` check and the slices' power come from the same bin (review G2). Every target in
cycles holds as before.

Bins
~~~~

.. list-table::
   :header-rows: 1

   * - clock or port
     - 1.0 GHz bin
     - 1.2 GHz bin
   * - ``clk`` in ``func``
     - 1.000 ns
     - 0.833 ns
   * - ``hclk`` in ``func``; both clocks in ``shift``
     - 2.000 ns; 10 ns
     - 2.000 ns; 10 ns
   * - uncertainty (setup, hold); derates
     - 30 ps (fabric 60 ps), 10 ps; 5% OCV, 10% on typical-only views
     - the same
   * - sampler link, in and out
     - 400 ps
     - 333.3 ps (40%)
   * - local edges and unique list, in and out
     - 500 ps
     - 416.7 ps (50%)
   * - ``throttle`` out
     - 550 ps
     - 550 ps
   * - AHB-Lite, on ``hclk``
     - 1,000 ps
     - 1,000 ps
   * - scan ports in ``func``
     - 300 ps (core chains), 600 ps (``hclk`` chain)
     - 250 ps, 600 ps
   * - bound on ``rst_n`` and on each crossing into a first synchronizer stage or held word
     - 1,000 ps
     - 833 ps
   * - bound on ``hresetn`` into the core control reset synchronizer
     - 2,000 ps (one fabric period)
     - 2,000 ps
   * - ``rst_n`` low at least
     - 8 ``clk`` cycles
     - 9 ``clk`` cycles (interface specification, Resets)

The link shares are rounded up to 0.1 ps so that the constraints are never looser than the share. The
bench runs in both bins: the 1.2 GHz configurations give it ``clk`` at 0.833 ns, with ``hclk`` at 2.007 ns
as in the 1.0 GHz bin, so the new clock ratio is simulated too.

The slice's port budgets at 0.833 ns keep the 1.0 GHz bin's share of the period outside the slice: 375 ps
for the spine inputs and the status outputs, 500 ps for ``rst_n`` and 250 ps for the scan ports
(``sdc/riu_slice_1g2.sdc``, which derives them). Release 1.1's flat timing left at least 168 ps across both
sides of every slice pin at 1.0 ns, so the 167 ps that the shorter period takes are shared between the
levels in the same proportion.

Power and IR drop
~~~~~~~~~~~~~~~~~

Macro power is counted once. The slice's memories take their power from their Liberty views, which follow
the workload's clock, so the slice adds no macro power in either bin (review G3). The top adds the
statement of work's 6 mW for each 256x256 macro at 1.0 GHz and 7.2 mW at 1.2 GHz, and 1.5 mW for the
sensor in both. The IR budget is unchanged: 1.0% inside a slice, 1.5% for the top, 2.5% per rail summed,
and 1.5% at the sensor's supply pins.

Release 1.1 measured 1.42% for the top and 0.56% for a slice at 1.0 GHz. At 1.2 times the current the top
would reach about 1.7%, so its grid is redesigned for the 1.2 GHz bin's power within the same outline and
bump pattern. The run record of the grid gives the change with its figures before and after.

Sign-off's drop analysis draws a slice's current from its M6 supply pins at the slice's middle, and the
sensor's from the middle of its M5 bars, so the distance from those middles to the nearest strap of each
rail sets most of their drop (run record Release 2.0 attempt 12). The top's M7 straps therefore go in
VDD/VSS pairs on a twelfth of the slices' pitch (11.34 um), one pair astride every slice's middle, and run
the full height; the sensor's M6 straps go in pairs astride its middle.

Where the time goes at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The respin of release 1.1's function at 1.0 GHz (run record Release 2.0 respin) was timed at 0.833 ns in
both timers. The classes below are its failing setup endpoints in flat timing, in the router's timer, with
the worst slack of each class and the number of endpoints over all four slices. Sign-off's timer gave the
slice -123.8 ps on the same files, on the same path.

.. list-table::
   :header-rows: 1

   * - class
     - worst slack, ps
     - endpoints
   * - slice: register file into the tag compares, stall and probe start (``u_relabel``)
     - -123.7
     - 296
   * - slice: register file into the overflow store's search (``u_store.slot_hit``)
     - -94.1
     - 136
   * - slice: register file through the stall into the ingress queue's count
     - -84.5
     - 88
   * - slice: ingress queue head into the table's valid flags and ID buffer
     - -76.3, -60.9
     - 232
   * - slice: input registers into the ingress queue
     - -46.6
     - 580
   * - slice: register file into the dedup loop (``u_dedup``)
     - -18.6
     - 88
   * - top: hub queue into the spine's credits and landing registers
     - -97.6, -69.5
     - 43
   * - top: reassembly, and slice responses into it
     - -55.0, -39.3
     - 234
   * - top: prefix sum and status into the sequencer
     - -40.2, -29.9
     - 27
   * - top: ``uniq_ready`` and ``edge_ready`` into the output registers
     - -29.7, -10.7
     - 90
   * - top: output ports ``uniq_valid``, ``edge_valid``
     - -14.9, -5.6
     - 2

These are paths of a layout repaired for 1.0 ns. The same RTL, synthesized and laid out for 0.833 ns
(run record Release 2.0 placement 1), closes the slice with the flow alone: synthesis meets 833 ps by its
estimate with 7.1% SLVT, placement leaves +36.6 ps and the routed slice +22.6 ps in the router's timer.
The top places at -47.1 ps before the tree's repair and routes to -16.6 ps, and every one of its nine
failing endpoints starts at ``u_ctrl.u_core_reset.stage[1]`` in the control pocket: ``uniq_valid`` and the
unique list's output register, which the core data reset gates and clears (review G1). That register's
clock leaf is also about 80 ps later than the spine's.

In the router's timer an output budget counts from the reference register's early clock arrival, about
72 ps before the late one at SS, which sign-off's timer does not do (run record Budget timers). The plan's
estimates for flat timing at 0.833 ns were ``edge_valid`` -73 ps, ``smp_ready`` -54 ps and ``uniq_valid``
-17 ps. On the respin ``edge_valid`` reads -5.6 ps and ``uniq_valid`` -14.9 ps, and ``smp_ready`` does not
fail. All three are gated by the core data reset from the control pocket, so the grade moves that gate to the
pins rather than relying on where the reference register happens to sit.

Changes, in order
~~~~~~~~~~~~~~~~~

No change alters a port's cycle behaviour. Each is asked for by a path class above.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - paths
     - cycles at the ports
   * - constraints
     - Both levels are synthesized, placed, repaired and routed to the 1.2 GHz constraints at every stage,
       the clock tree's repair and the ECO stage included (``LAYOUT_BIN`` 1g2).
     - every class of the slice; the top's hub, spine and prefix-sum classes
     - none
   * - RTL, link ends
     - The reassembly and the unique list register the transfer of the last edge beat and the end of the
       unique list by their pins (``edge_finished``, ``unique_finished``). The sequencer forms the phase,
       the command and the status that the end sets from that flag, in the cycle after the flag's edge,
       so every output equals what the direct signal gave.
     - ``edge_ready`` and ``uniq_ready`` into the sequencer's phase, command and status registers in the
       hub
     - none: the phase seen by every unit, the command to the slices and ``STATUS`` change at the same
       edge as before
   * - RTL, prefix sum
     - The three sums of the slices' counts are registered every cycle beside the counts, and the bases
       are taken from that register in the prefix phase. An assertion holds the counts still from the
       cycle before the prefix phase.
     - the spine's status register into ``slice_base``
     - none: the counts are final once every slice is idle, a cycle before the prefix phase
   * - RTL, output registers
     - The local-edge and unique-list data registers, which the specification leaves undefined in reset,
       take no reset, and their late ready only selects between two words formed in advance.
     - ``edge_ready`` and ``uniq_ready`` into 64 and 128 data flops, and the core data reset into them
     - none
   * - RTL and placement, core data reset
     - The synchronizer's select and test bypass are instantiated cells, and the synchronizer stands in
       the spine by the local-edge and unique-list outputs rather than in the pocket. ``smp_ready``'s
       gate is an instantiated cell too, fenced at the ``smp_ready`` pin for global placement. No copy of
       the last stage is made, because the first stage must feed the second alone (review G6).
     - ``uniq_valid``, ``edge_valid``, ``smp_ready``
     - none
   * - RTL, sampler link count
     - The ingress's remaining-beat count forms its decrement from the flop alone, and the link's
       accepted beat only selects it, in place of entering the subtraction as its borrow.
     - ``smp_valid`` into ``u_hub_ingress.remaining`` (-10.4 ps in OpenSTA on release 2.0 attempt 13)
     - none: the count takes the same value at every edge
   * - layout, ready data nets
     - The data nets of the registers that ``uniq_ready`` and ``edge_ready`` reach are left alone by the
       repairs, so hold repair delays the words' own paths one gate up, not the ready's path.
     - ``uniq_ready`` into ``uniq_data`` (-10.2 ps at sign-off on attempt 10, behind two hold buffers)
     - none
   * - placement and pins
     - Port registers stay by their pins through the port buffers and the regions of the spine and the
       pocket; the ``throttle`` flop stays by its pin on the notch's south face.
     - output ports, ``throttle`` (253 ps for the unit's own path at 0.833 ns, 211 ps planned)
     - none
   * - cells
     - The repair swaps thresholds before it upsizes; SLVT stays under 32% of all cells and is reported
       for each level.
     - remaining setup misses
     - none
   * - clocks
     - Useful skew only within the slice's insertion window (175 +- 25 ps at SS) and the port registers'
       band of 5% of the period (41.65 ps).
     - any class left after the steps above
     - none

Each change is followed by the locked bench in both bins, coverage and mutants, the white-box checks, the
cycle tie and sign-off's equivalence. A target that three different, well-founded attempts miss stays in
``tb/pending`` with its best figure and what limits it; the 1.0 GHz bin's sign-off then still runs on the
same files.

