Release 1.1
===========

``make release`` ran on a fresh clone of commit a9ae1e2 (a9ae1e2928fb1c405da416b051b0cb5951ebf702), with
``build/`` an empty folder, an empty home folder and only the tools' paths in the environment, from
13:15:36 to 15:11:19 (2026-12-26) UTC, and **passed every step**. It built the slice and the top from the
checkout to GDS as for release 1.0.1, synthesized the patched RTL, ran the ECO stage of release 1.1 on the
routed top, ran the sign-off command on each of the three levels with the release bars (``--release``: an
open item fails, and the figures are compared with ``runs/signoff.csv``), then the project's own checks on
the ECO's top, ``make eco1-views``, flat timing on the hand-off SPEFs and the comparison of the slice models
with flat timing, with ``SIGNOFF_JOBS=12`` and the Makefile's default core pinning:

.. code-block:: text

   env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... HOME=<empty folder> TMPDIR=/tmp \
     make release SIGNOFF_JOBS=12

.. code-block:: text

   SIGNOFF PASS riu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS riu_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults
   alarm latency on build/riu_eco1/results/6_final.v: PASS
   kept LEF: PASS, riu/riu.lef equals build/riu/views_final/riu.lef
   views check: every check passed
   port comparison: PASS, every slice pin within 5 ps of flat timing but 2 pin checks allowed with their cause
   make release: every step passed

The release is commit a9ae1e2. The release before it is release 1.0.1, commit 9438099 (run record Release
1.0.1). The ECO and its trials are in run record ECO 1: throttle hold; each item that this release changes
is a row of the design review, T1 to T15.

The clean checkout has no lock folder beside it, so the sign-off command's ``lock`` check had nothing to
compare and was not applicable at each level; it passed in the record runs before the release, in the
working tree, where the lock is present (``LOCK PASS``, 42 files).

The slice's and the base top's routed DEFs are byte for byte those of release 1.0.1's run, and the ECO's is
byte for byte the one of its sign-off record run (commit d6724ef), so their figures are the same.

Each step's log ended at (UTC): slice layout 13:19:01, slice sign-off 13:29:03, top layout 13:35:17, top
sign-off 14:04:16, ECO layout 14:05:36, ECO sign-off 14:34:35, own checks 14:37:46 to 14:39:03, views 15:10:18, flat
timing 15:10:54, slice models 15:11:19.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - figures
   * - slice layout
     - done
     - 22,451 cells routed (taps, fill and decap apart), 52.7% of the die; views at SS, TT and FF timed on
       the slice's SPEF; the same layout as release 1.0.1
   * - slice sign-off (``--release``)
     - SIGNOFF PASS, 28 checks
     - setup +43.2 ps, hold +7.1 ps (FF), IR drop 0.56%, coverage 98.8% of lines and 98.7% of branches, the
       slice's own mutants 29 of 30 and 20 of 20, 0 judged DRC markers (16,221 in stock rules), record
       compared
   * - top layout
     - done
     - 24,285 cells routed, 9 macros; the same layout as release 1.0.1
   * - top sign-off (``--release``)
     - SIGNOFF PASS, 29 checks
     - setup +53.1 ps (``func``, SS), hold +12.6 ps (FF), worst slew 0.300 ns, IR drop 1.42% on ``VDD``,
       229.3 mW at TT, coverage 99.1% and 98.8%, mutants 29 of 30 and 20 of 20, 0 judged DRC markers, record
       compared
   * - ECO layout
     - done
     - patched RTL synthesized (16,779 cells); 180 cells added (32 flops), 218 fill and decap cells removed
       under them, chains 4 and 8 of 588 and 230 top flops; GDS merged with each cell once (307 cells, 0 with
       shapes twice); pictures of the pocket and the mask stage
   * - ECO sign-off (``--release``)
     - SIGNOFF PASS, 30 checks
     - setup +51.3 ps (``func``, SS), hold +11.5 ps (FF), worst slew 0.317 ns (the valid strobe at the mask
       stage, at most 0.32), clock-pin slew 35.1 ps (at most 60), IR drop 1.42% on ``VDD``, 229.4 mW at TT,
       frozen ports, pins, pin order, outline and placement unchanged, ``cells_added`` 180, ``cells_moved``
       0, ``nets_rerouted`` 506, equivalence with the patched RTL's synthesis and with the RTL, bench,
       ``gatesim`` and ``throttle_release_cycles`` 258, coverage 99.1% and 98.8%, mutants 29 of 30 and 20 of
       20, 0 judged DRC markers (304,815 in stock rules, 389 of 1,944 windows), LVS traced clean, record
       compared
   * - scan shift
     - pass
     - every chain of the slice (2), the base top and the ECO's top (9 each); the ECO's chains 4 and 8 shift
       2,692 and 230 bits
   * - four-state reset
     - pass
     - base and patched design: 528 ``clk`` and 262 ``hclk`` cycles each, no unknown value
   * - alarm latency
     - pass
     - the ECO's routed netlist: rise 3 and fall 3 cycles at ``HOLD = 0``, rise 3 and fall 258 at ``HOLD =
       255``
   * - SLVT share
     - pass
     - 4.41% of 114,269 cells (slice 4.1%, ECO's top 5.6%; at most 32%)
   * - floorplan, slice, base top and ECO's top
     - pass
     - 14 of 14, 34 of 34 and 34 of 34 items
   * - sensor keep-out
     - pass
     - the ECO's top: no cell within 4 um; no M1 to M5 shape over the sensor but 82 onto its own pins
   * - IR drop over both levels and at the sensor
     - pass
     - the ECO's top: 1.98% on ``VDD`` and 1.79% on ``VSS`` (at most 2.5%); sensor pins 0.49% and 1.07%
   * - clock trees
     - pass
     - slice 155.9 to 175.8 ps at SS; the ECO's top: port registers within 16.0 ps of their mean (``clk``)
       and 7.9 ps (``hclk``), balanced to the slices within 42.8 ps, 13 of 13 items
   * - hand-off views
     - pass
     - bundle of 34 files, 32 named with commit a9ae1e2 in ``MANIFEST``, from the slice and the ECO's top;
       the top's LEF equal to release 1.0.1's (kept-LEF check); bundle, port budget table, port slack,
       read-back and the GDS checks passed: all geometry inside the LEF's outline, none in the notch, no
       cell with shapes twice
   * - flat timing
     - pass
     - the ECO's top with both levels: worst setup +10.2 ps (``func``, SS, an output budget), worst hold
       +11.6 ps (FF), slices' own worst setup +43.3 ps and hold +12.8 ps, 6 sessions, on the hand-off SPEFs
   * - slice models
     - pass
     - every slice pin's setup and hold slack within 5 ps of flat timing at SS and FF in both modes, but
       ``u_slice2/resp_id[1]`` at FF (setup 5.3 ps optimistic), allowed with its cause as at release 1.0.1

Against release 1.0.1
---------------------

Release 1.0.1 figures are from its run record (commit 9438099); release 1.1 figures from the run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (9438099)
     - release 1.1 (a9ae1e2)
   * - setup, slice (SS) / hold, slice (FF)
     - +43.2 / +7.1 ps
     - +43.2 / +7.1 ps
   * - setup, top (``func``, SS) / hold, top (FF)
     - +53.1 / +12.6 ps
     - +51.3 / +11.5 ps (the ECO's top; the base top is unchanged)
   * - flat timing, setup / hold
     - +15.0 / +12.6 ps
     - +10.2 / +11.6 ps, on the ECO's hand-off SPEF
   * - IR drop summed over both levels, ``VDD`` / ``VSS``
     - 1.98% / 1.79%
     - 1.98% / 1.79%
   * - IR drop at the sensor's pins, ``VDD`` / ``VSS``
     - 0.49% / 1.07%
     - 0.49% / 1.07%
   * - cells, four slices and the top
     - 114,089 (top 24,285)
     - 114,269 (top 24,465)
   * - SLVT share
     - 4.42%
     - 4.41%
   * - power at TT
     - 229.3 mW
     - 229.4 mW
   * - ``throttle`` release at ``HOLD = 255``
     - no ``HOLD``
     - 258 cycles
   * - frozen: ports, pins, pin order, outline, placement
     - (none)
     - 0 changes each, no exception
   * - cells added / removed / resized / moved
     - (none)
     - 180 / 0 / 0 / 0
   * - nets routed again
     - (none)
     - 506 (180 new, 60 that gained or lost a pin, 266 moved by detailed routing)

The slice and the base top are the layouts of release 1.0.1, so their figures are the same. The ECO's top
lost 1.8 ps of setup at SS, on a path that the ECO did not touch (``uniq_ready`` to
``u_spine_unique.allocated[1]``; which change of wiring or coupling moved it was not traced), and 1.1 ps of
hold at FF, on a scan path in the pocket whose capturing flop, ``u_regs.sensor_trim[2]``, sits on
``clknet_leaf_2_hclk``, the leaf that now also clocks 12 new flops. Flat timing's worst setup, an
output budget that the router's timer counts tighter than sign-off (run record Port budgets in the router's
timer and in sign-off's), fell from +15.0 to +10.2 ps; its worst hold, at FF, from +12.6 to +11.6 ps. IR
drop is unchanged to the hundredth of a percent: the new cells draw too little to move it.

Not run
-------

DRC ran on one draw of windows per level, as sign-off draws it; no further draws were run on the ECO's
top (README, Open). The hand-off bundle is not committed: it rebuilds from the release commit.
