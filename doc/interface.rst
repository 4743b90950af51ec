Gregale-RIU interface specification
===================================

Gregale-RIU has three valid/ready links on the core clock ``clk``: the sampler link in, and the local-edge
and unique-list links out. It is configured through an AHB-Lite slave on the fabric clock ``hclk``, and it
drives a ``throttle`` output from its droop and thermal sensor. This document gives everything that can be
seen at those ports and in the registers. The design behind them is in the Gregale-RIU implementation plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - while its logic is in reset
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.0 GHz or 1.2 GHz by speed bin (see Speed bins)
   * - ``rst_n``
     - in
     - 1
     - none
     -
     - core data reset, active low, asynchronous to ``clk``
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - ignored
     - sampler beat valid
   * - ``smp_data``
     - in
     - 128
     - ``clk``
     - ignored
     - two edges, see Sampler beats
   * - ``smp_ready``
     - out
     - 1
     - ``clk``
     - low
     - beat accepted at this edge if ``smp_valid`` is high
   * - ``edge_valid``
     - out
     - 1
     - ``clk``
     - low
     - local-edge beat valid
   * - ``edge_data``
     - out
     - 64
     - ``clk``
     - not defined
     - two local edges
   * - ``edge_last``
     - out
     - 1
     - ``clk``
     - low
     - last local-edge beat of the batch
   * - ``edge_ready``
     - in
     - 1
     - ``clk``
     - ignored
     - receiver takes the beat
   * - ``uniq_valid``
     - out
     - 1
     - ``clk``
     - low
     - unique-list beat valid
   * - ``uniq_data``
     - out
     - 128
     - ``clk``
     - not defined
     - four unique IDs
   * - ``uniq_last``
     - out
     - 1
     - ``clk``
     - low
     - last unique-list beat of the batch
   * - ``uniq_ready``
     - in
     - 1
     - ``clk``
     - ignored
     - receiver takes the beat
   * - ``throttle``
     - out
     - 1
     - ``clk``
     - low (core control reset)
     - alarm seen and not masked
   * - ``hclk``
     - in
     - 1
     -
     -
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     -
     - fabric reset, active low, asserted and released on ``hclk`` edges
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - ignored
     - AHB-Lite slave inputs; ``hburst``, ``hprot`` and ``hmastlock`` have no effect
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - high
     - AHB-Lite
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - low
     - AHB-Lite, 1 = ERROR
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - not defined
     - AHB-Lite read data, defined in the data phase of an OKAY read
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - low
     - interrupt, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     -
     - scan shift enable; test mode (reset bypass, clock-gate test enable); both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     -
     -
     - scan chains; chain 8 is the ``hclk`` chain

Every output comes from a flop. ``smp_ready``, ``edge_valid`` and ``uniq_valid`` are also gated by the core
data reset, so they are low in every ``clk`` cycle in which that reset is asserted inside (see Resets).

Speed bins
~~~~~~~~~~

The design is delivered as one layout in two speed bins. Every cycle count and reset length in this document
holds in both, with both clocks at the periods of this table.
Only the core clock and the budgets that follow it differ.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz bin
     - 1.2 GHz bin
   * - ``clk`` period in functional use
     - 1.000 ns
     - 0.833 ns
   * - ``hclk`` period; both clocks in scan shift
     - 2.000 ns; 10 ns
     - 2.000 ns; 10 ns
   * - sampler link, external delay in and out
     - 400 ps
     - 333.3 ps (40% of the period, rounded up)
   * - local-edge and unique-list links, external delay in and out
     - 500 ps
     - 416.7 ps (50% of the period, rounded up)
   * - ``throttle``, external delay
     - 550 ps
     - 550 ps
   * - AHB-Lite, external delay on ``hclk``
     - 1,000 ps
     - 1,000 ps
   * - ``rst_n`` low for at least (see Resets)
     - 8 ``clk`` cycles
     - 9 ``clk`` cycles

The link budgets keep their share of the period, because the neighbours on the links run on ``clk``.
``throttle`` goes to the tile's power manager on a clock of its own, so its budget stays in absolute time.
The sensor's interface also stays in absolute time: ``alarm`` and ``code`` valid 300 ps after ``clk``, and
150 ps of setup and 30 ps of hold on ``enable`` and ``trim``.

Links
-----

The three links follow the same rules.

- A beat transfers at a rising ``clk`` edge at which valid and ready are both high.
- Once valid is high, valid stays high and data and last stay unchanged until the beat transfers. The only
  exception is a core data reset, which drops the design's output valids at once.
- The design's ready never depends on valid in the same cycle, nor its valid on ready. A receiver's ready may
  change at any time.
- The sampler may raise ``smp_valid`` before the batch starts. ``smp_ready`` stays low until a start is
  accepted, then rises within 4 ``clk`` cycles.

Sampler beats
~~~~~~~~~~~~~

Edge ``k`` of the batch (``k`` from 0) is in beat ``floor(k/2)``, as edge ``k mod 2`` of that beat. The design takes
exactly ``ceil(EDGE_COUNT/2)`` beats, then holds ``smp_ready`` low until the next accepted start.

.. list-table::
   :header-rows: 1

   * - ``smp_data`` bits
     - content
   * - [29:0]
     - ``src`` of edge 0 of the beat
   * - [61:32]
     - ``dst`` of edge 0
   * - [93:64]
     - ``src`` of edge 1
   * - [125:96]
     - ``dst`` of edge 1
   * - [31:30], [63:62], [95:94], [127:126]
     - ignored
   * - [127:64] of the last beat when ``EDGE_COUNT`` is odd
     - ignored

Keys, slices and local IDs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The four IDs of a beat are lanes 0 to 3: ``src0``, ``dst0``, ``src1``, ``dst1``. With ``S = SLICE_SHIFT`` of the
running batch:

- the slice of an ID is ``id[S+1:S]``
- its key is the ID with those two bits removed, ``{id[29:S+2], id[S-1:0]}`` (``id[29:2]`` for ``S = 0``,
  ``id[27:0]`` for ``S = 28``)
- a slice's key stream is, for each beat in order and lanes 0 to 3 in order, the keys whose slice it is
- a key's offset is its place in the order of first arrival in its slice's key stream, counting only keys that
  were inserted (from 0)
- ``UNIQUE_COUNT_s`` is the number of keys inserted in slice ``s``, ``BASE_0 = 0`` and
  ``BASE_s = BASE_(s-1) + UNIQUE_COUNT_(s-1)``
- the local ID of an ID is ``BASE_s + offset`` (0 to 4,095), or ``16'hFFFF`` if its key was not inserted (see
  Capacity errors)

Local-edge beats
~~~~~~~~~~~~~~~~

Beat ``b`` carries edges ``2b`` and ``2b + 1``. There are ``ceil(EDGE_COUNT/2)`` beats, in edge order, and
``edge_last`` is high on the last.

.. list-table::
   :header-rows: 1

   * - ``edge_data`` bits
     - content
   * - [15:0]
     - local ID of ``src`` of edge ``2b``
   * - [31:16]
     - local ID of ``dst`` of edge ``2b``
   * - [47:32]
     - local ID of ``src`` of edge ``2b + 1``, ``16'hFFFF`` when ``EDGE_COUNT`` is odd and this is the last beat
   * - [63:48]
     - local ID of ``dst`` of edge ``2b + 1``, likewise

Unique-list beats
~~~~~~~~~~~~~~~~~

Word ``w`` of a beat is ``uniq_data[32w+31:32w]``. A valid word is ``{2'b00, id[29:0]}`` and an empty word is
``32'hFFFF_FFFF``.

- The list is sent slice 0 first, then slices 1, 2 and 3.
- Each slice's list starts on a new beat. Word ``w`` of the slice's beat ``b`` holds the ID with local ID
  ``BASE_s + 4b + w``.
- The last beat of a slice is padded with empty words. A slice with no unique IDs sends no beat.
- There are ``ceil(UNIQUE_COUNT_0/4) + ... + ceil(UNIQUE_COUNT_3/4)`` beats, and ``uniq_last`` is high on the
  last.

Order of a batch
~~~~~~~~~~~~~~~~

1. The start is accepted, and the sampler beats are taken.
2. After the last sampler beat, the slices finish deduplication and the design computes the bases. Nothing
   is sent.
3. All local-edge beats are sent. The first is sent only after the last sampler beat has been taken.
4. All unique-list beats are sent, the first only after the beat with ``edge_last`` has transferred.
5. The batch is done at the edge at which the beat with ``uniq_last`` transfers.

The two output links are never active at once, and either receiver may hold ready low for any time without
loss.

Example: ``EDGE_COUNT = 1``, ``SLICE_SHIFT = 0``, one beat with ``src = 30'h5`` (slice 1, key 1) and
``dst = 30'hA`` (slice 2, key 2). Then ``UNIQUE_COUNT = 0, 1, 1, 0``, ``BASE = 0, 0, 1, 2``, the edge beat is
``64'hFFFF_FFFF_0001_0000`` with ``edge_last``, and the unique list is two beats,
``128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_0000_0005`` and ``128'hFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_0000_000A``, the second
with ``uniq_last``.

The reference model ``model/riu_ref.py`` computes every output of a batch from its ``EDGE_COUNT``,
``SLICE_SHIFT`` and sampler beats, capacity errors included, and writes them as hex files for the testbench
(``python3 model/riu_ref.py --seed 1 --edges 300 --unique 200 --out tests/cases/NAME``). The files are
``batch.hex`` (32-bit words: ``EDGE_COUNT``, ``SLICE_SHIFT``, sampler beats, edge beats, unique beats,
``STATUS``, ``UNIQUE_COUNT0`` to ``3``, ``BASE0`` to ``3``, ``IRQ_STATUS``, local IDs equal to ``16'hFFFF``
outside the odd padding), ``smp.hex``, ``edge.hex`` and ``uniq.hex``, each with a first comment line naming
the command. ``--pattern one_slice``, ``one_set`` and ``full_list`` crowd one slice (``--slice N``), one set,
or every set evenly past 1,024 keys. ``--pattern spill_found`` sends every ID to one slice, spills 200 sets
and then looks up mostly keys found at home in them. With ``--cycles`` the model also writes ``cycles.hex``:
the ``BATCH_CYCLES`` that its cycle model gives with the ports always ready, then the count with a 2-cycle
relabel stall for every pair of lookups that holds a found key of a spilled set, as the lanes had before
commit 186747a.

Registers
---------

Registers are 32-bit words on ``haddr[11:0]``. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - W, reads 0
     - 0
     - [0] ``START``: writing 1 requests a batch start
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - [0] ``BUSY``, [1] ``DONE``, [2] ``ERR_TABLE``, [3] ``ERR_LIST``, [4] ``START_REFUSED``
   * - 0x008
     - ``EDGE_COUNT``
     - RW
     - 0
     - [12:0] edges in the batch
   * - 0x00C
     - ``SLICE_SHIFT``
     - RW
     - 0
     - [4:0] position of the two slice bits
   * - 0x010, 0x014, 0x018, 0x01C
     - ``UNIQUE_COUNT0`` to ``3``
     - R
     - 0
     - [10:0] unique IDs of slice 0 to 3
   * - 0x020
     - ``BATCH_CYCLES``
     - R
     - 0
     - [31:0] ``clk`` cycles of the batch
   * - 0x024
     - ``SENSOR_CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [13:8] ``TRIM``
   * - 0x028
     - ``SENSOR_CODE``
     - R
     - 0
     - [7:0] last sensor code
   * - 0x02C
     - ``THROTTLE_MASK``
     - RW
     - 0
     - [0] ``MASK``: 1 = the alarm does not raise ``throttle``, [15:8] ``HOLD``: cycles that ``throttle`` stays
       high after the alarm falls (release 1.1 and later)
   * - 0x030
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``DONE``, [1] ``ALARM``, [2] ``ERROR``
   * - 0x034
     - ``IRQ_STATUS``
     - R/W1C
     - 0
     - [0] ``DONE``, [1] ``ALARM``, [2] ``ERROR``; writing 1 clears a bit

``CTRL``, ``STATUS``, ``UNIQUE_COUNT0`` to ``3`` and ``BATCH_CYCLES`` are core registers: their values live
in the core data domain. The others are fabric registers, reset by ``hresetn`` alone.

Fields
~~~~~~

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``START``
     - A start with ``EDGE_COUNT`` from 1 to 4,096 and ``SLICE_SHIFT`` from 0 to 28 is accepted when the core is
       idle. The batch uses the two values as they were at the ``CTRL`` write. Otherwise the start is refused.
   * - ``BUSY``
     - From the accepted start to the edge at which the last unique beat transfers.
   * - ``DONE``
     - Set when the last unique beat transfers, cleared by an accepted start.
   * - ``ERR_TABLE``, ``ERR_LIST``
     - Set by the first key that meets the condition (see Capacity errors), cleared by an accepted start.
   * - ``START_REFUSED``
     - Set by a refused start, cleared by an accepted start. A refused start changes nothing else.
   * - ``UNIQUE_COUNTs``
     - 0 from an accepted start, then the keys inserted in slice ``s`` so far. Final once relabel begins, kept
       until the next accepted start.
   * - ``BATCH_CYCLES``
     - ``clk`` edges after the edge that accepts the start, up to and including the edge at which the last
       unique beat transfers.
       While ``BUSY`` it reads a running count from the last snapshot. Kept until the next accepted start.
   * - ``ENABLE``, ``TRIM``
     - Drive the sensor's ``enable`` and ``trim[5:0]`` pins.
   * - ``SENSOR_CODE``
     - The sensor's ``code[7:0]``, sampled every ``clk`` cycle.
   * - ``MASK``
     - Holds ``throttle`` low while 1, and ends a running hold.
   * - ``HOLD``
     - ``clk`` cycles that ``throttle`` stays high after the alarm falls (see Sensor and throttle). 0 gives the
       behaviour of release 1.0.1. The field exists from release 1.1, and reads 0 and ignores writes before.

Bus responses
~~~~~~~~~~~~~

An access is decided at the ``hclk`` edge that ends its address phase. OKAY responses have no wait state,
except for the waits in the table, and a read that directly follows a write to the same register returns
the register's value after the write: the written bits of a RW field, ``IRQ_STATUS`` after its clear. An ERROR response takes two cycles: ``hreadyout`` low with ``hresp`` high, then both high.
A transfer whose address phase falls in the second ERROR cycle is handled normally, and one that the master
turns into IDLE there is ignored. The first row of the table that matches an access applies.

.. list-table::
   :header-rows: 1

   * - access
     - response
   * - ``hsel`` low, or ``htrans`` IDLE or BUSY
     - OKAY, no effect
   * - ``hsize`` other than 2 (word), or ``haddr[1:0]`` not 0
     - ERROR, no effect
   * - offset 0x038 to 0xFFC
     - ERROR, no effect
   * - core register while the core data reset is seen asserted (below), also when it is seen asserted during
       a wait
     - ERROR, no effect (a ``START`` is not sent)
   * - read of ``STATUS``, ``UNIQUE_COUNTn`` or ``BATCH_CYCLES``
     - waits until the fabric holds a fresh snapshot (below), then OKAY
   * - read of ``SENSOR_CODE``
     - after ``hresetn``, waits until the first sensor report has arrived, then OKAY
   * - write to ``CTRL``
     - waits until the outcome of the previous ``START`` (accepted or refused) is in the fabric's status
       snapshot, and after ``hresetn`` until the transfer logic has left reset, then OKAY
   * - write to ``STATUS``, ``UNIQUE_COUNTn``, ``BATCH_CYCLES`` or ``SENSOR_CODE``
     - OKAY, ignored
   * - read of ``CTRL``
     - OKAY, 0
   * - any other access
     - OKAY

The fabric sees the core data reset through a two-flop synchronizer, 2 to 3 ``hclk`` edges after it asserts
and after it releases.

Transfers between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While neither reset is asserted:

- A ``START`` is accepted or refused within 32 ``clk`` cycles after the data phase of its ``CTRL`` write.
- ``SENSOR_CTRL`` and ``THROTTLE_MASK`` (``MASK`` and ``HOLD``) travel together as one value to the sensor
  pins and the mask stage.
  Values arrive in the order written, each whole. A value that is followed by another write before its own
  transfer has begun may be skipped, and the last value written arrives within 32 ``clk`` cycles after the
  data phase of its write.
- The core sends its batch status (``STATUS`` fields, unique counts, ``BATCH_CYCLES`` and batch events) as one
  snapshot, and the sensor's code and alarm events as another. A change in the core shows in the registers
  within 16 ``hclk`` cycles. A read returns fields of one snapshot. A snapshot that is loaded at the edge that
  ends a read's address phase is not seen by that read.
- A snapshot is fresh when it was taken after the last reset of either domain and after the core handled
  every ``START`` whose ``CTRL`` write has reached its data phase by the end of the read's address phase.
  So a ``STATUS`` read right after ``START`` never shows the previous batch's ``DONE``, nor its errors or
  unique counts. A read waits at most 32 ``hclk`` cycles for a fresh snapshot, and one with no ``START``
  written since the last reset ended completes within 16 ``hclk`` cycles after that reset ends. A ``CTRL`` write waits in the same way for the snapshot that holds the outcome
  of the previous ``START``.

Interrupts
~~~~~~~~~~

``irq`` is a flop loaded with ``|(IRQ_STATUS & IRQ_ENABLE)`` of the values that both registers take at the
same edge, so it changes together with them.

- ``DONE`` is set once for every batch that ends, within 16 ``hclk`` cycles of its last unique beat, even for
  a batch shorter than one status transfer.
- ``ERROR`` is set together with ``DONE`` when that batch ended with ``ERR_TABLE`` or ``ERR_LIST``.
- ``ALARM`` is set within 16 ``hclk`` cycles when the captured alarm rises, whether ``MASK`` is set or not. An
  alarm of one ``clk`` cycle is enough.
- A refused start raises no interrupt. Events while the fabric reset or the core control reset is asserted
  are lost.
- A W1C write and an event that sets the same bit at the same ``hclk`` edge leave the bit set.

Sensor and throttle
-------------------

The sensor's ``enable`` and ``trim`` pins follow ``SENSOR_CTRL``. Its ``alarm`` and ``code`` outputs change
300 ps after a ``clk`` edge. If ``alarm`` rises after edge ``n``, the capture flop takes it at edge ``n + 1``,
the mask stage at edge ``n + 2`` (with the core's copy of ``MASK`` at that edge), and ``throttle`` rises after
edge ``n + 3``. With ``HOLD = 0`` it falls the same way, 3 cycles after ``alarm`` falls. The bench reports
this delay, rise and fall at ``HOLD = 0``, as ``alarm_cycles``, whose limit is 3.

``throttle`` and the alarm path are reset only by the core control reset (from ``hresetn``). A core data
reset leaves them working.

Throttle hold
~~~~~~~~~~~~~

From release 1.1, ``throttle`` stays high for ``HOLD`` further cycles after the alarm falls, so that an alarm
that hovers at its threshold does not toggle it every few cycles. If ``alarm`` falls after edge ``n``, the
mask stage takes the fall at edge ``n + 2`` and ``throttle`` falls after edge ``n + 3 + HOLD``. The hold
uses the ``HOLD`` that the core's copy holds at edge ``n + 2``, that is, the value that the copy took at edge
``n + 1`` or before. A settings transfer that changes the copy at edge ``n + 2`` or later applies from the
next fall. The bench reports the fall delay at ``HOLD = 255`` as ``throttle_release_cycles``, which must be
258. The rise is unchanged at 3 cycles.

The table gives the outcome in each case. ``n`` is the edge after which ``alarm`` falls, and ``m`` the edge at
which the core's copy of the settings changes.

.. list-table::
   :header-rows: 1

   * - case
     - ``throttle``
   * - ``HOLD = 0`` in the core's copy, no hold running
     - Cycle for cycle as release 1.0.1, at every port. A hold that started with a larger value runs to its
       end.
   * - ``alarm`` rises again after edge ``r``, with ``n < r <= n + HOLD``
     - Stays high without a gap. The hold starts again from the next fall.
   * - ``alarm`` rises again after edge ``r``, with ``r > n + HOLD``
     - Low after edges ``n + 3 + HOLD`` to ``r + 2``, high again after edge ``r + 3``. With ``r = n + HOLD + 1``
       it is low for exactly one cycle.
   * - ``MASK`` set during a hold (copy changes at edge ``m``)
     - The running hold ends. Low after edge ``m + 1`` if the capture flop held the alarm low at edge ``m``,
       otherwise after edge ``m + 2``, as for a high alarm.
   * - ``MASK`` cleared after a hold that it ended (copy changes at edge ``m``)
     - The ended hold does not resume. High after edge ``m + 2`` if the capture flop took the alarm high at
       edge ``m``, otherwise 3 cycles after the alarm rises.
   * - ``HOLD`` written during a hold
     - The running hold keeps its count. The new value applies from the next fall whose edge ``n + 2`` comes
       after the copy changed.
   * - core control reset (from ``hresetn``) during a hold
     - Low from the first ``clk`` edge at which the reset is asserted inside. The hold count and the core's
       copies of ``HOLD`` and ``MASK`` are cleared, so no hold runs after the reset. ``HOLD`` and ``MASK``
       read 0 after the fabric reset.
   * - core data reset (``rst_n``) during a hold
     - No effect: the hold runs to its end.
   * - scan shift (``test_mode`` and ``scan_en`` high)
     - Not defined. Only functional mode is specified.

``HOLD`` reads back from the fabric register, like ``MASK``: a read right after a write returns the new
value, whether or not it has reached the core.

Capacity errors
---------------

Each slice holds at most 1,024 unique keys in a table of 512 sets of two ways, a 16-entry overflow store and
displacement into the next 7 sets (Gregale-RIU implementation plan, Displacement and the slow path). A new
key that finds no place is not inserted. It and every later arrival of it relabel to ``16'hFFFF``, the unique
list does not contain it, and the batch completes.

.. list-table::
   :header-rows: 1

   * - error
     - condition
   * - ``ERR_LIST``
     - a new key arrives in a slice that already lists 1,024 keys (checked first)
   * - ``ERR_TABLE``
     - a new key finds both home ways, the overflow store and both ways of each of the next 7 sets full

Rates, from the model's Monte Carlo mode with 1,024 distinct, uniformly spread 30-bit IDs per batch in a random
order of first arrival:

.. list-table::
   :header-rows: 1

   * - batches
     - command
     - batches that needed displacement
     - batches with ``ERR_TABLE``
   * - 20,000
     - ``python3 model/riu_ref.py --monte-carlo 20000 --seed 1 --margin 550``
     - 834 (4.17%)
     - 0
   * - 200,000
     - ``python3 model/riu_ref.py --monte-carlo 200000 --seed 2 --margin 550``
     - 8,254 (4.13%)
     - 0

So ``ERR_TABLE`` in such batches is rarer than 1.5 in 100,000 (95% confidence), and ``ERR_LIST`` cannot occur.
Without displacement the batches that needed it would have lost keys. Displaced keys cost cycles, which the
Gregale-RIU implementation plan, Cycle budget, counts.

When IDs crowd one slice (a poor ``SLICE_SHIFT``), errors become likely (``python3 model/riu_ref.py
--monte-carlo 2000 --seed 3 --unique N --one-slice``):

.. list-table::
   :header-rows: 1

   * - distinct IDs, all in one slice
     - batches with ``ERR_TABLE`` (of 2,000)
     - dropped keys per batch, mean and max
   * - 256
     - 0 (8 needed displacement)
     - 0, 0
   * - 512
     - 64 (3.2%)
     - 0.04, 4
   * - 768
     - 1,989 (99.45%)
     - 7.1, 23
   * - 1,024
     - 2,000 (100%)
     - 75.6, 104

Resets
------

There are three resets. The core data reset comes from ``rst_n``, and the fabric reset and the core control
reset both come from ``hresetn``. ``rst_n`` is taken into ``clk`` by two flops, in assertion and in release,
so the core data reset is asserted inside from 2 to 3 ``clk`` edges after ``rst_n`` falls until 2 to 3 edges
after it rises. ``hresetn`` acts directly on the fabric logic at ``hclk`` edges, and through two flops on
``clk`` for the core control reset.

.. list-table:: Minimum lengths
   :header-rows: 1

   * - reset
     - low for at least
     - clocks that must run
   * - ``rst_n``
     - 8 ``clk`` cycles in the 1.0 GHz bin, 9 in the 1.2 GHz bin
     - ``clk``; ``hclk`` for the ERROR window to appear
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - ``hclk`` and ``clk``

The fabric sees the core data reset through two ``hclk`` flops, and must see it for three ``hclk``
periods, 6 ns, to be sure of taking it with the first flop metastable. ``rst_n`` low for ``N`` ``clk``
cycles keeps the core data reset asserted for at least ``N - 1`` cycles, because both its assertion and its
release take 2 to 3 edges. In the 1.0 GHz bin, 8 cycles give 7 cycles of core data reset, 7.0 ns. In the
1.2 GHz bin, 8 cycles would give only 5.8 ns, so the minimum is 9 cycles (7.5 ns of ``rst_n``), which give
8 cycles of core data reset, 6.7 ns.

.. list-table:: What each reset clears and keeps
   :header-rows: 1

   * - state
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - batch in progress, links, slices
     - aborted and cleared
     - kept, the batch runs on
   * - batch copies of ``EDGE_COUNT`` and ``SLICE_SHIFT``
     - cleared
     - kept
   * - ``STATUS``, ``UNIQUE_COUNTn``, ``BATCH_CYCLES``
     - cleared to 0
     - kept in the core; the fabric's copy is sent again
   * - ``EDGE_COUNT``, ``SLICE_SHIFT``, ``SENSOR_CTRL``, ``THROTTLE_MASK``, ``IRQ_ENABLE``, ``IRQ_STATUS``
     - kept
     - cleared to 0
   * - sensor ``enable`` and ``trim`` pins, core copies of ``MASK`` and ``HOLD``
     - kept
     - cleared to 0
   * - alarm path, hold count and ``throttle``
     - kept and working; a running hold runs to its end
     - cleared; ``throttle`` low
   * - ``SENSOR_CODE``
     - kept
     - cleared, then sent again
   * - a ``START`` in transfer
     - lost if it reaches the core while the core data reset is asserted
     - may or may not start a batch; ``STATUS`` tells

Both resets together clear everything. They may be released in either order, and each domain then follows
its own row.

.. list-table:: Ports while a reset is asserted
   :header-rows: 1

   * - ports
     - ``rst_n``
     - ``hresetn``
   * - ``smp_ready``, ``edge_valid``, ``uniq_valid``
     - low in every cycle of the core data reset
     - not affected
   * - ``edge_last``, ``uniq_last``
     - low from the first edge of the core data reset
     - not affected
   * - AHB-Lite
     - core registers answer ERROR while the fabric sees the core data reset; fabric registers answer
       normally
     - from the first ``hclk`` edge of the reset: ``hreadyout`` high, ``hresp`` low, no transfer taken
   * - ``irq``
     - not affected
     - low
   * - ``throttle``
     - follows the alarm: rises 3 cycles after it, falls 3 + ``HOLD`` cycles after it
     - low from at most 4 ``clk`` cycles after ``hresetn`` falls
   * - sensor ``enable``, ``trim``
     - not affected
     - 0 from at most 4 ``clk`` cycles after ``hresetn`` falls

.. list-table:: First accesses after a reset
   :header-rows: 1

   * - reset that ended
     - access
     - outcome
   * - ``rst_n``
     - core register, address phase in the first ``hclk`` cycle after ``rst_n`` rises
     - ERROR
   * - ``rst_n``
     - core register, 6 ``hclk`` cycles or more after ``rst_n`` rises
     - no ERROR; a read may wait and completes within 16 ``hclk`` cycles after ``rst_n`` rises, with
       ``STATUS``, unique counts and ``BATCH_CYCLES`` at 0
   * - ``rst_n``
     - fabric register, any time
     - OKAY, values kept
   * - ``rst_n``
     - ``smp_valid`` high in the first ``clk`` cycle after ``rst_n`` rises
     - not taken; the beat waits and is the first beat of the next accepted batch
   * - ``hresetn``
     - fabric register, address phase in the first ``hclk`` cycle after ``hresetn`` rises
     - OKAY; reads the reset value, a write takes effect
   * - ``hresetn``
     - read of a core register in the first ``hclk`` cycle, core data reset not asserted
     - waits, then OKAY within 16 ``hclk`` cycles after ``hresetn`` rises, with the values of the running or
       last batch
   * - ``hresetn``
     - ``CTRL`` write with ``START`` in the first ``hclk`` cycle
     - waits until the transfer logic has left reset, then OKAY; the start is handled as usual
   * - ``hresetn``
     - ``SENSOR_CTRL`` or ``THROTTLE_MASK`` write in the first ``hclk`` cycle
     - OKAY; the value reaches the core within 40 ``clk`` cycles after the write's data phase

Requests that meet
------------------

Each case gives the outcome, or says that the order is free and how to tell the result.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``START`` while ``BUSY``
     - refused: ``START_REFUSED`` set, the running batch, ``DONE`` and the errors are untouched, no interrupt
   * - ``START`` before the outcome of an earlier ``START`` is in the status snapshot
     - the second ``CTRL`` write waits until the snapshot shows the first one's outcome, then is sent and
       handled as any ``START``: refused while the first one's batch runs, accepted once it has ended
   * - ``START`` reaching the core at the edge at which its batch ends
     - free order: refused, or accepted as a new batch; ``STATUS`` tells which
   * - ``EDGE_COUNT`` or ``SLICE_SHIFT`` written while a start is in transfer or a batch runs
     - the register takes the value at once; the batch keeps the values it started with
   * - two writes to ``SENSOR_CTRL`` back to back
     - the register reads the second at once; the pins may show the first, then take the second within 32
       ``clk`` cycles
   * - ``SENSOR_CTRL`` then ``THROTTLE_MASK`` back to back
     - both arrive, in that order
   * - read directly after a write to the same register
     - returns the register's value after the write: the written bits of a RW field, ``IRQ_STATUS`` after its
       clear
   * - ``STATUS`` read while a snapshot is being loaded
     - the whole old snapshot if the load is at the edge that ends the address phase and the old one is
       fresh, otherwise the whole new one; never a mix
   * - W1C of an ``IRQ_STATUS`` bit at the edge at which an event sets it
     - the bit stays set
   * - alarm during a core data reset
     - ``throttle`` rises 3 cycles later (unless masked) and ``ALARM`` is set
   * - alarm during a fabric reset
     - ``throttle`` stays low and no interrupt is raised; after the reset the sensor is disabled until
       software enables it
   * - ``MASK`` changed while the alarm is high
     - ``throttle`` follows the new value 2 cycles after the core's copy changes
   * - ``HOLD`` written shortly before the alarm falls
     - free order: the hold uses the old or the new value, never a mix of their bits; the fall after edge
       ``n + 3`` plus the old or the new ``HOLD`` tells which (see Throttle hold)
   * - ``rst_n`` falls while a sampler beat is offered
     - taken only in cycles before the core data reset is asserted inside, and then lost with the batch
   * - ``rst_n`` falls while an output beat waits for ready
     - valid drops in the first cycle of the core data reset and the beat is lost
   * - ``rst_n`` while a ``START`` is in transfer
     - free order: lost if it reaches the core in reset, else accepted; ``STATUS`` tells
   * - ``hresetn`` while a ``START`` is in transfer
     - free order: the batch starts or not; ``STATUS`` tells after the reset
   * - two keys of one set in consecutive cycles, or relabel keys of one table bank
     - no effect on results: offsets and local IDs are exactly those of the key-stream order

Slice ports
-----------

The four slices are one hardened partition, and the top drives their ports through the spine. The ports
are listed in the Gregale-RIU implementation plan, Slice ports. One rule at those ports is part of this
specification, because a slice must be verified from it on its own.

A command reaches a slice only in a cycle without keys. In every ``clk`` cycle in which ``cmd_valid`` is
high, ``key_valid`` is 0.

- The top's issue logic guarantees the rule. A beat of keys is issued only in a cycle in which the sequencer
  sends no command, and the landing and far-leg registers delay keys and commands by the same two cycles,
  so a command and keys that left the hub in different cycles reach the slice in different cycles.
- The slice checks the rule with the assertion ``command_without_keys`` on its input ports. The assertion
  is armed once the slice's reset has been held for two cycles in a row, and is off while the slice is in
  reset.
- The ingress queue would rank a command that arrives together with keys after those keys. No sender may
  rely on that order, and no test covers it.

The directed test of the slice's ports (``tb/riu_slice_ports_tb.sv``, run by ``make test``) drives a reset,
keys alone in every lane pattern and each command alone, and checks the returned credits, the unique count,
the relabel answers and the unique-list rows. A second run sends ``START`` in the same cycle as a key after
reset and must fail on ``command_without_keys``.
