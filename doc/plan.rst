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
  key in that slice's response FIFO.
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
key entered the landing register, at every slice. An assertion in ``riu`` checks this for every key that no
stall has delayed. A stall is a queue that is not empty, a bank conflict, a slow-path lookup (below), a full
response FIFO or a held ``edge_ready``.

A credit goes back through the slice's credit register, the far-leg return register and the counter at the
issue logic. The credit loop, from an issue to the first issue that can spend the same credit again, is 7
cycles, and the cycle model below assumes 7.

The four response FIFOs (16 entries each, reserved at issue) and the reassembly sit at mid-spine, beside the
output registers of both output links.

Slice
~~~~~

Every slice has the same logic and the same layout. Its ports are listed at the end of this section.

- **Ingress queue.** ``INGRESS_DEPTH`` entries (12, see Sizes). It accepts up to four keys a cycle in lane
  order and releases up to two.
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
- **New key.** A key found nowhere takes offset ``unique_count`` and is appended to the unique list, one
  ``riu_sram_256x128`` written four keys to a row. It is placed in the first free home way (way 0 first),
  else in the overflow store, else by displacement (below).
- **Relabel.** Two lanes, each reading one table bank. The two keys at the queue head go together only if
  their banks differ. A lane compares, searches the store, adds ``BASE`` and answers ``BASE + offset``, or
  ``16'hFFFF`` for a key that was never inserted. Responses leave in arrival order.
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
that set has a free way. Relabel probes only for a key whose home set has its spill flag set.

The cycle budget uses these bounds, where ``n`` (1 to 7) is the number of sets read:

- In dedup a slow-path step holds the loop for at most ``2n`` cycles (a read and a compare per set).
- In relabel a lookup that probes holds both lanes of its slice for at most ``2 + 2n`` cycles. A lookup
  found in its home ways or in the store is answered without a stall, also when its set has spilled.

Capacity errors
~~~~~~~~~~~~~~~

A key that is not inserted relabels to ``16'hFFFF`` and the batch still completes.

- ``err_table``: a new key finds no place in its home ways, the overflow store or any of the next 7 sets.
- ``err_list``: a new key arrives when 1,024 keys are already listed. This is checked before placement, so
  such a key never sets ``err_table``.

Both are sticky until the next ``START``. A dropped key takes no offset, and a later arrival of the same key
is dropped again, because the table never loses an entry within a batch.

With 1,024 uniformly spread unique IDs, about 4% of batches need displacement and none lost a key in
200,000 modelled batches. The rates are given in the Gregale-RIU interface specification, Capacity errors.

Top again
~~~~~~~~~

- **Prefix sum.** Once every slice has dropped ``busy`` after ``SCATTER_END``, the sequencer sets
  ``BASE_0 = 0`` and ``BASE_s = BASE_(s-1) + UNIQUE_COUNT_(s-1)``, drives the bases and sends ``RELABEL``.
- **Relabel reader.** It rereads the edge buffer and issues two edges (four keys) a cycle under the credit and
  response-FIFO rules. A route FIFO records the slice of each lane, and the reassembly builds each output beat
  from the heads of the response FIFOs in edge order.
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
     - command strobe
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

The slice's budgets split each top-to-slice cycle at the slice pin: inputs arrive 650 ps after the clock,
leaving 350 ps inside the slice to its boundary register, and outputs must reach the pin 350 ps after the
clock, leaving 650 ps to the top's register. Scan ports have 30% of the clock period on each side. The top's
longest slice path, from the far-leg register at mid-spine to the outer corner of ``u_slice0`` or
``u_slice3``, is about 260 um of M6, at most 53 ps of wire RC unrepeated (11.9 ohm and 0.176 fF per um).

Cycle budget
------------

We modelled the credit loops cycle by cycle for a 4,096-edge batch of 1,024 uniformly spread unique IDs, with
the sampler always valid and both output links always ready, 12 queue entries, a 7-cycle credit loop and
16-entry response FIFOs. Dedup takes one key a cycle and the slow-path costs above. Command:
``python3 model/riu_ref.py --throughput --seed N --batches 1`` for each batch, or ``--batches 20``.

.. list-table:: Cycles of a nominal batch, 193 modelled batches without slow path (seeds 1 to 200)
   :header-rows: 1

   * - phase
     - mean
     - worst
   * - scatter (8,192 keys at 3.84 to 3.92 keys a cycle)
     - 2,106
     - 2,133
   * - dedup drain after the last beat
     - 102
     - 296
   * - prefix sum and phase changes (allowance)
     - 20
     - 20
   * - relabel, 2,048 beats
     - 2,132
     - 2,162
   * - unique list, 256 to 259 beats and pull latency
     - 266
     - 267
   * - total (limit 5,400)
     - 4,626
     - 4,849

The dedup drain is the largest variable. Because each ID is used 8 times, one slice can receive up to about
2,300 keys, and dedup clears one key a cycle.

The 7 modelled batches that needed the slow path took 4,595 to 4,858 cycles. Over 20,000 batches
(``python3 model/riu_ref.py --monte-carlo 20000 --seed 1 --margin 550``) the slow-path bounds added at most
576 cycles to a batch, 144 at the 99th and 288 at the 99.9th percentile, and more than 550 cycles in 1
batch. Over 200,000 batches (the same command with ``--monte-carlo 200000 --seed 2``) the most was 832, and
4 batches passed 550. Such a batch can exceed 5,400 cycles only if it is also among the slowest batches
without slow path, so we expect fewer than 2 in 100,000 nominal batches over the limit.

The bench reports three figures from its workload and alarm runs:

- ``batch_cycles``: ``BATCH_CYCLES`` read after ``DONE`` (limit 5,400)
- ``scatter_ids_per_cycle``: ``2 x EDGE_COUNT`` over the ``clk`` cycles from the first to the last sampler
  transfer, both counted (at least 3.5)
- ``alarm_cycles``: ``clk`` edges from the sensor's alarm rising to ``throttle`` rising (limit 3)

Control, sensor and throttle
----------------------------

The AHB-Lite slave and the register bank run on ``hclk`` in the control pocket by the notch. Configuration
reaches the core domain through a request-acknowledge handshake, and status comes back the same way as one
snapshot. The holding registers of both transfers have no reset and load only when a request is raised, so a
reset on either side cannot mix old and new bits. ``EDGE_COUNT`` and ``SLICE_SHIFT`` travel with ``START``
and are copied into the sequencer's batch registers only when the start is accepted. The batch registers are
in the core data domain, so a fabric reset leaves a running batch alone. The register map, latencies and
interrupts are specified in the Gregale-RIU interface specification.

``u_sensor`` has pins ``clk``, ``enable``, ``trim[5:0]``, ``alarm`` and ``code[7:0]`` on M4 at its south
edge, and ``VDD`` and ``VSS`` on M5. Its outputs are valid 300 ps after ``clk``. ``enable`` and ``trim``
need 150 ps setup and 30 ps hold, and come from flops. The alarm is captured in a flop (cycle 1), passes a
registered mask stage (cycle 2) and sets the ``throttle`` flop (cycle 3). The alarm path is reset only by the
core control reset.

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
along it, and up into the hub. Each slice is built for a clock insertion delay of 150 ps at the slow corner,
from its ``clk`` pin to its registers and macro clock pins, within 25 ps. The slice's timing views carry the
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

In ``test_mode`` each internal reset comes straight from its pin, so scan capture controls it. The link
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

   y=344  +-----------------------------------+
          | hub                               |
          | sampler ingress, edge     control |     notch, left to the
          | buffer, issue logic,      pocket  |     tile's router
          | sequencer                         |
   y=206  +--------------+-+--------------+-+-+------------+-+--------------+
          | u_slice0     | | u_slice1     | | u_slice2     | | u_slice3     |
          |              | |              | |              | |              |
   y=30   +--------------+-+--------------+-+--------------+-+--------------+
          | spine: landing register, far-leg registers, sensor, reassembly  |
   y=0    +-----------------------------------------------------------------+

Sizes follow from the slice. A slice holds five ``fakeram_256x128`` (16.72 x 84 um, 1,404 um\ :sup:`2` each)
and four ``fakeregfile_128x64`` (8.36 x 33.6 um, 281 um\ :sup:`2` each), 8,146 um\ :sup:`2` of macros.
At about 0.12 um\ :sup:`2` a cell on average (a scan flop is 0.36 um\ :sup:`2`, a two-input gate 0.06), its
25,000 cells take about 3,000 um\ :sup:`2`. At 53% utilization (cells, taps and macros over the slice area) a
slice needs about 21,100 um\ :sup:`2`.

- Die width ``W = 4w + 3c`` with slice width ``w`` and channels ``c = 12`` um. The height is ``W / 1.5``. The
  south leg is 60% of it, and the slice height ``h`` is the south leg less a 30 um spine, so
  ``h = 0.4W - 30``.
- ``w x h = 21,100`` um\ :sup:`2` gives ``w`` = 120 um and ``h`` = 176 um, so the die is 516 x 344 um
  (145,550 um\ :sup:`2`), the notch 232 x 138 um, the hub (west leg) 284 x 138 um and the spine 516 x 30 um.
- Slices stand at x = 0, 132, 264 and 396 um, from y = 30 to 206 um, with 12 um channels. The hub ends at
  x = 284 um.

Placement by unit:

- **Slices.** One row along the south leg, pins on the south edge. Inside, the four ID-buffer macros stand
  along the north edge in two facing pairs, the west one of each pair mirrored so that both pin edges face a
  shared 10 to 12 um channel, and the unique-list macro stands at the east end with its own channel. That
  row takes 114 to 118 um of the 120. The four register files stand in two facing pairs at mid-height, next
  to the dedup logic, and the queue, write combiner, relabel lanes and port registers lie along the south
  edge. No macro is rotated by 90 degrees.
- **Hub.** The four 256x256 macros (33.25 x 84 um) stand in two facing pairs along the hub's north edge from
  its west end, near the sampler pins. The issue logic and sequencer lie along the hub's south edge above
  ``u_slice0`` and ``u_slice1``.
- **Control pocket.** The hub's east end, by the notch's west face, where the AHB-Lite pins and ``hclk``
  enter. The fabric clock tree stays inside it.
- **Spine.** Landing register under ``u_slice0`` and ``u_slice1``. Far-leg registers, response FIFOs,
  reassembly and the output registers at mid-spine (x = 258 um), by the output pins.
- **Sensor.** At mid-spine, x = 248 to 268 um and y = 10 to 26 um, with a 4 um placement halo and M1 to M5
  blockages over it. Its capture, enable and trim flops lie just south of its pins. The alarm runs north on
  M7 over ``u_slice2`` to the ``throttle`` register in the hub's southeast corner.
- **Pins.** Sampler, ``clk``, ``rst_n`` and scan on the hub's west face, ``clk`` at its south end. Output links
  on the south edge around mid-spine. AHB-Lite, ``hclk`` and ``irq`` on the notch's west face. ``throttle``
  on the notch's south face within 10 um of the notch's inner corner, next to its register.

Layers: slices route on M1 to M6, the top on M1 to M7, and M8 and M9 carry power only. An unrepeated M7 wire
across a slice (176 um) adds about 22 ps of wire RC (12.5 ohm and 0.147 fF per um). About 250 top signals
cross the slices, against 1,875 M7 tracks over each slice.

Power
-----

Slices end their grid on M6 straps, which are their supply pins. The top has M7 straps over the slices and
M8 and M9 straps everywhere. The sensor's M5 pins are reached from M6.

- Static IR drop is shared between the levels, because their drops add: 1.5% at the top (from the feed points
  to the slice pins and to the sensor's pins) and 1.0% inside a slice, so a rail stays within 2.5%.
- Macro power is taken as 6 mW per 256x256, 4 mW per 256x128 and 3 mW per 128x64, 152 mW for the 40 macros,
  and 1.5 mW for the sensor. Standard-cell power comes from the workload run's activity.
- The top is fed at the tile's bump pads, modelled as feed points on the M9 straps under each pad: 16 um square
  pads, VDD centred at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j) um, so each rail is on a 50 um
  pitch in both directions. Pads wholly inside the L give 58 VDD and 45 VSS feed points.
- M9 straps run under every pad column, alternating VDD and VSS on a 25 um pitch, and M8 straps likewise
  under the pad rows.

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

.. list-table::
   :header-rows: 1

   * - level
     - cells (estimate)
     - macros
   * - ``riu_slice``
     - 25,000
     - 5 x ``fakeram_256x128``, 4 x ``fakeregfile_128x64``
   * - ``riu`` own logic
     - 15,000
     - 4 x ``fakeram7_256x256``, ``riu_sensor``
   * - total
     - 115,000
     - 40 memories and the sensor

``INGRESS_DEPTH`` is the slice parameter that moves size most. It must cover the credit loop. With the cycle
model above (7-cycle loop, 20 batches each, command ``python3 model/riu_ref.py --throughput --batches 20
--depth D``):

.. list-table:: Scatter rate by queue depth
   :header-rows: 1

   * - ``INGRESS_DEPTH``
     - keys a cycle (min to max)
     - batch cycles, mean
   * - 4
     - 1.20 to 1.24
     - 13,741
   * - 8
     - 2.77 to 2.86
     - 6,142
   * - 10
     - 3.47 to 3.56
     - 4,996
   * - 11
     - 3.70 to 3.79
     - 4,733
   * - 12
     - 3.85 to 3.92
     - 4,633
   * - 16
     - 3.99 to 4.00
     - 4,599

Depths of 11 to 16 hold 3.5 keys a cycle with margin. We start at 12 and set the final value after the first
synthesis to come nearest the cell estimates, within 11 to 16.
