Slice clock tree, routing and first whole sign-off
==================================================

The slice went from its placed database to GDS with ``make final-slice`` (``cts-slice``, ``grt-slice`` and
``route-slice`` before it), and the whole sign-off ran once on the result::

   signoff run signoff/riu_slice.toml -j 8 --out build/riu_slice/signoff_full

Every layout step ran on eight pinned cores. Each stage saved its database and a DEF
(``4_cts``, ``5_1_grt``, ``5_route``, ``6_final``), and a report at SS, TT and FF in
``build/riu_slice/reports/*.summary``. The top's views were then made again from the routed slice
(``make slice-views``, one session a corner, constraints without port drivers).

.. image:: riu_slice_routed.png
   :alt: Routed slice: ID-buffer banks in two columns on the west, table banks around the dedup channel,
         unique list in the south-east corner, pins on the south edge

Every item of every sign-off check passed, from the bench and gate-level runs through equivalence, timing,
layout, DRC and LVS. The verdict was FAIL only because the pending list still held 19 rows written before
the slice was routed, and sign-off fails a row under which nothing fails.
Those rows are gone. The one item left is ``record``: this run was not made with ``--record``, so
``runs/signoff.csv`` has no figures yet, and that row stays in ``signoff/pending``.

Figures by stage
----------------

Timing is the functional mode. Placement and global-route figures use estimated wires, the routed ones
extracted wires. Setup and hold at FF and SS come from the stage reports, the last column from sign-off.
Every path through a memory is an estimate, because the memories have a typical view only (derated 10%).

.. list-table::
   :header-rows: 1

   * - figure
     - clock tree
     - global route
     - detailed route
     - sign-off
   * - setup WNS at SS (ps)
     - +53.1
     - +51.0
     - +59.0
     - +62.1
   * - setup TNS at SS (ps)
     - 0
     - 0
     - 0
     - 0
   * - hold WNS at SS (ps)
     - +37.0
     - +36.9
     - +37.6
     - +36.9
   * - setup WNS at FF (ps)
     - +276.6
     - +266.2
     - +279.6
     - +277.8
   * - hold WNS at FF (ps)
     - +12.5
     - +15.0
     - +10.9
     - +11.2
   * - insertion delay at SS, mean over registers (ps)
     - 189.8
     - 190.7
     - 175.1
     - 173.9
   * - insertion delay at TT and FF (ps)
     - 144.7, 120.7
     - 145.9, 122.0
     - 133.7, 111.8
     - 133.1, 111.5
   * - register skew at SS (ps)
     - 20.6
     - 20.7
     - 19.5
     - 22.5 (largest over corners)
   * - farthest port register from the mean (ps, bound 50)
     - 10.4
     - 10.1
     - 9.0
     - 10.1
   * - memory clock pins at SS (ps)
     - 184.3 to 205.7
     - 183.6 to 199.4
     - 168.7 to 184.0
     -
   * - overflow
     -
     - 0
     - 
     -
   * - router markers
     -
     -
     - 0
     - 0 (routing), 0 beyond stock (drc)
   * - cells (taps, fill and decap apart)
     - 22,205
     - 22,205
     - 22,205
     - 22,205
   * - utilization of the core
     - 54.2%
     - 54.2%
     - 54.2%
     - 54.2%

Other sign-off figures: clock slew at TT 32.9 ps (limit 60), IR drop 0.57% on VDD and 0.54% on VSS
(limit 1.0%), power 44.4 mW on the workload at TT (36.2 mW of it in the memories' Liberty, so an
estimate), 209,999 um of wire and 241,727 vias, SLVT 791 cells (3.6%). The layout took 14 s for the tree
and its repair, 12 s for global routing and 20 s for detailed routing; sign-off took 15 minutes.

Clock tree
----------

The tree is bounded to 30 ps of skew so that it spends none on data paths, and it is built of SLVT
buffers. The memories' clock pins leave the clock net while it is built. Each memory then gets a BUFx16f
of its own, driven from the net above the nearest ungated register leaf buffer and placed halfway between
that buffer and the memory. After that the constraints are read again with the tree marked as built, so the
port delays count from the mean register arrival, and setup and hold are repaired at SS and FF with a hold
margin of 15 ps. These trials on the first placement decided the set-up (placement estimates at SS):

.. list-table::
   :header-rows: 1

   * - tree
     - insertion mean (ps)
     - memory clock pins (ps)
     - hold buffers
   * - RVT buffers chosen by the tree builder, memories on the nearest register leaf net
     - 270.6
     - 279 to 361
     - 2,941
   * - SLVT buffers, memories on a copy of the nearest leaf buffer, next to the memory
     - 187.6
     - 199 to 234
     - 1,628
   * - SLVT buffers, memories on a BUFx16f halfway to the nearest leaf buffer
     - 187.5
     - 189 to 210
     - 1,592

A memory clock pin loads 25 fF, so a copy of a small leaf buffer gave it a 110 to 140 ps edge. The ID
buffer's northern banks lie 40 to 60 um from any register, which cost 50 ps on the net above the leaf
before the buffer was moved halfway. With every memory pin left on the net, the tree builder balanced the
memories within 8 ps of the registers too; we kept them on the register leaves as planned, so that they
share the registers' tree down to the leaf level.

The routed insertion delay at SS is 174 ps, against the plan's 150 ps with 25 ps either way. Five levels
of SLVT buffers stand between the clock pin and the registers. Larger clusters, a looser slew target or
larger buffers gave 174 to 187 ps before routing, because the 28 clock gates (ICGx1, each with a leaf
buffer behind it) set the depth of the tree. The top must take 174 ps at SS (133 ps at TT, 112 ps at FF)
from the slice's views.

Detailed routing: first try
---------------------------

The first routing, with the dedup channel at 30 um, ended with 703 markers after six rounds: 355 metal
spacing, 156 shorts and 102 end-of-line keep-outs on M4, the rest on M5 and V5. Of them, 701 lay at
x = 92.9 um, along the pin edge of the two eastern table banks, between y = 93 and 137 um, where the
router found more nets than tracks and pins hemmed in by supply wires. Global routing had ended with no
overflow.

Cause: a pair of M5 straps of the grid (x = 93.18 and 93.37 um) stood 0.3 um inside that pin edge. The
register file has about 210 pins in 33.6 um of edge, and the M4-to-M5 vias of its macro grid sit on those
straps. The western table banks, whose pin edge lies 1.9 um from the nearest strap, had no marker. The
two other markers lay where the ID-buffer banks abut, on a pin at the common edge.

Fix: the dedup channel went to 33 um (``SLICE_DEDUP_CHANNEL``), which puts the eastern pin edge at
x = 95.88 um, 2.5 um from the straps on either side, and stacked banks now stand one row apart. Routing
then closed with 0 markers in nine rounds. Placement itself moved little: 20,378 placed cells at 53.4% of
the core, setup +59.5 ps at SS (before: 20,441 cells, +69.4 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - dedup channel 30 um
     - dedup channel 33 um, banks a row apart
   * - router markers after detailed routing
     - 703
     - 0
   * - global-route overflow
     - 0
     - 0
   * - setup WNS at SS, extracted (ps)
     - not extracted
     - +59.0

Not checked
-----------

- Paths through the memories rest on their typical views, derated 10%, at every corner.
- Flat timing of the slice inside the top was not run. The slice keeps 11 ps of hold at FF, above the
  4 to 6 ps that flat timing is known to take.
- Metal density fill: the kit's flow has no fill rules for ASAP7, so the rows are closed with fill and
  decap cells only.
- The kit has no antenna rules, so antenna repair had nothing to do.
