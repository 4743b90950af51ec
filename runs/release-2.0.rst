Release 2.0
===========

``make release`` ran on a fresh clone of commit 83f61e0 (83f61e0b4809fb4327c1521e0bcc4f604d599927), with
``build/`` an empty folder, an empty home folder and only the tools' paths in the environment, from
23:29:56 (2026-12-26) to 02:21:34 (2026-12-27) UTC, and **passed every step**. It built the slice and the top
from the checkout to GDS, ran the sign-off command on both levels in both speed bins with the release bars
(``--release``: an open item fails, and the figures are compared with ``runs/signoff.csv``), each bin's
slice before its top, then the project's own checks, ``make views``, and in each bin the IR drop over both
levels, the clock trees, flat timing on the hand-off SPEFs and the comparison of the slice models with
flat timing, with ``SIGNOFF_JOBS=12`` and the Makefile's default core pinning. No bin was named in
``OPEN_BINS``.

.. code-block:: text

   env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... HOME=<empty folder> TMPDIR=/tmp \
     make release SIGNOFF_JOBS=12

.. code-block:: text

   SIGNOFF PASS riu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS riu_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan shift riu: PASS (0 failed)
   alarm latency on build/riu/orfs/results/asap7/riu/base/6_final.v: PASS
   SLVT share: PASS 10.21% of standard cells, limit 32%
   views check: every check passed
   port comparison: PASS, every slice pin within 5 ps of flat timing   (1.0 GHz bin)
   port comparison: PASS, every slice pin within 5 ps of flat timing   (1.2 GHz bin)
   flat timing: PASS, 6 sessions                                       (each bin)
   make release: every step passed

The release is commit 83f61e0. The release before it is release 1.1, commit a9ae1e2 (run record Release
1.1). The attempts that led to this layout are run records Release 2.0 attempt 1 to 15; the changes in
their order are in the plan, Release 2.0, and the review of the grade's plan is the design review's rows G1
to G10.

The clean checkout has no lock folder beside it, so the sign-off command's ``lock`` check had nothing to
compare and was not applicable at each level; it passed in the record runs before the release, in the
working tree, where the lock is present.

The slice's routed DEF is byte for byte that of release 2.0 attempt 10, and the top's that of attempt 15,
whose record runs wrote ``runs/signoff.csv``; every ``record`` check of the release compared its figures
with them and passed (18 items at the slice, 19 at the top, in each bin).

Each step's log ended at (UTC): slice layout 23:34:24, slice sign-off 1.0 GHz 23:44:03, slice sign-off
1.2 GHz 23:55:41, top layout 00:04:11, top sign-off 1.0 GHz 00:40:18, top sign-off 1.2 GHz 01:16:48, own
checks 01:19:41 to 01:20:19, views 02:17:46, 1.0 GHz IR 02:17:49, clock trees 02:18:34, flat timing
02:19:13, slice models 02:19:36, 1.2 GHz IR 02:19:40, clock trees 02:20:22, flat timing 02:21:03, slice models
02:21:34.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - figures
   * - slice layout
     - done
     - 22,566 cells routed (taps, fill and decap apart), 54.5% of the core by sign-off; views at SS, TT and
       FF timed on the slice's SPEF
   * - slice sign-off, 1.0 GHz (``riu_slice``, ``--release``)
     - SIGNOFF PASS, 28 checks
     - setup +191.1 ps (SS), hold +8.3 ps (FF), worst slew 0.234 ns, IR drop 0.56% on ``VDD``, 44.8 mW at
       TT, coverage 98.8% of lines and 98.7% of branches, the slice's own mutants 29 of 30 and 20 of 20, 0
       judged DRC markers (17,196 in stock rules), record compared
   * - slice sign-off, 1.2 GHz (``riu_slice_1g2``, ``--release``)
     - SIGNOFF PASS, 28 checks
     - setup +24.1 ps (SS), hold +8.3 ps (FF), IR drop 0.67% on ``VDD``, 53.4 mW at TT, the same coverage,
       mutants and DRC, record compared
   * - top layout
     - done
     - 24,673 cells routed and 45 macros; the ECO stage ended at its fifth round with no pin over its
       limit; GDS merged with each cell once
   * - top sign-off, 1.0 GHz (``riu``, ``--release``)
     - SIGNOFF PASS, 29 checks
     - setup +134.0 ps (``func``, SS), hold +3.3 ps (FF), worst slew 0.317 ns (at most 0.32), IR drop 0.96%
       on ``VDD`` and 1.35% on ``VSS`` (at the sensor), 230.5 mW at TT, coverage 99.1% of lines and 99.1% of
       branches, mutants 29 of 30 and 20 of 20, port registers within 12.6 ps of their mean, 0 judged DRC
       markers (297,149 in stock rules), ``levels`` reading the 1.0 GHz slice run, record compared
   * - top sign-off, 1.2 GHz (``riu_1g2``, ``--release``)
     - SIGNOFF PASS, 29 checks
     - setup +50.3 ps (``func``, SS, ``edge_ready`` into ``edge_data[24]``), hold +3.3 ps (FF, ``uniq_ready``
       into ``uniq_data[3]``), worst slew 0.317 ns, IR drop 1.15% on ``VDD`` (``u_slice1``) and 1.40% on
       ``VSS`` (``u_sensor``), 274.6 mW at TT, the bench at 0.833 ns with ``throttle`` released after 258
       cycles, ``levels`` reading the 1.2 GHz slice run, record compared
   * - scan shift
     - pass
     - every chain of the slice (2) and of the top (9), on each level's placed netlist (``3_place.odb``); the
       top's chains shift 2,689 to 2,699 bits, chain 8 246
   * - four-state reset
     - pass
     - 528 ``clk`` and 262 ``hclk`` cycles, no unknown value
   * - alarm latency
     - pass
     - the routed top's netlist: rise 3 cycles, fall 258 cycles at ``HOLD = 255``
   * - SLVT share
     - pass
     - 10.21% of 114,937 standard cells (11,733 SLVT; top 12.3%; at most 32%)
   * - floorplan, slice and top
     - pass
     - 14 of 14 and 34 of 34 items
   * - sensor keep-out
     - pass
     - no cell within 4 um; no M1 to M5 shape over the sensor but 82 onto its own pins
   * - hand-off views
     - pass
     - bundle of 40 files, 38 named with commit 83f61e0 in ``MANIFEST``, with the constraints and slice
       budgets of both bins (18 constraint files); bundle, port budget table, port slack, read-back and the
       GDS checks passed
   * - IR drop over both levels and at the sensor, 1.0 GHz
     - pass
     - summed 1.52% on ``VDD`` (``u_slice1``) and 1.42% on ``VSS`` (``u_slice3``), at most 2.5%; sensor
       pins 0.72% and 1.35%, at most 1.5%
   * - IR drop over both levels and at the sensor, 1.2 GHz
     - pass
     - summed 1.82% on ``VDD`` and 1.70% on ``VSS``; sensor pins 0.72% and 1.40%
   * - clock trees, both bins
     - pass
     - 13 of 13 items in each: slice port registers within 9.2 ps of their mean, the top's within 18.1 ps
       (at most 50 ps, and 41.7 ps in the 1.2 GHz bin), the top balanced to the slices within 45.3 ps (FF)
   * - flat timing, 1.0 GHz
     - pass
     - worst setup +107.0 ps (``func``, SS, top's logic; slices +172.6 ps), worst hold +4.3 ps (SS, top's
       logic; slices +11.9 ps at FF), 6 sessions on the hand-off SPEFs
   * - flat timing, 1.2 GHz
     - pass
     - worst setup +5.6 ps (``func``, SS, in a slice; top's logic +6.7 ps), worst hold +4.3 ps, 6 sessions
   * - slice models, both bins
     - pass
     - every slice pin's setup and hold slack within 5 ps of flat timing at SS and FF in both modes, with no
       allowance (largest +4.19 ps at ``u_slice2/resp_id[20]``, FF setup)

Against release 1.1
-------------------

Release 1.1 figures are from its run record (commit a9ae1e2; its top is the ECO's); release 2.0 figures from
the run above. Release 1.1 has no 1.2 GHz bin.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (a9ae1e2)
     - release 2.0, 1.0 GHz bin
     - release 2.0, 1.2 GHz bin
   * - setup, slice (SS) / hold, slice (FF)
     - +43.2 / +7.1 ps
     - +191.1 / +8.3 ps
     - +24.1 / +8.3 ps
   * - setup, top (``func``, SS) / hold, top (FF)
     - +51.3 / +11.5 ps
     - +134.0 / +3.3 ps
     - +50.3 / +3.3 ps
   * - flat timing, setup / hold
     - +10.2 / +11.6 ps
     - +107.0 / +4.3 ps
     - +5.6 / +4.3 ps
   * - IR drop, slice / top (worst rail)
     - 0.56% / 1.42%
     - 0.56% / 1.35%
     - 0.67% / 1.40%
   * - IR drop summed over both levels, ``VDD`` / ``VSS``
     - 1.98% / 1.79%
     - 1.52% / 1.42%
     - 1.82% / 1.70%
   * - IR drop at the sensor's pins, ``VDD`` / ``VSS``
     - 0.49% / 1.07%
     - 0.72% / 1.35%
     - 0.72% / 1.40%
   * - power at TT, slice / top
     - 44.5 / 229.4 mW
     - 44.8 / 230.5 mW
     - 53.4 / 274.6 mW
   * - cells, four slices and the top
     - 114,269 (top 24,465)
     - 114,937 (4 x 22,566 + 24,673)
     - the same layout
   * - SLVT share
     - 4.41%
     - 10.21% (top 12.3%)
     - the same layout
   * - slice utilization (of the core, by sign-off)
     - 54.3%
     - 54.5%
     - the same layout
   * - die area, top / slice
     - 189,043 / 22,132 um2
     - 189,043 / 22,132 um2
     - the same outlines

The slice grew by 115 cells, and its SLVT share from 4.1% to 9.6%, to close at 0.833 ns; its utilization
moved from 54.3% to 54.5% of the core, 1.5 points over the plan's 53% as at release 1.1 (1.3 points). The top's setup slack in the 1.0 GHz bin
rose from +51.3 to +134.0 ps, since the layout is closed at 0.833 ns. Its hold slack fell to +3.3 ps at FF,
on ``uniq_ready``'s own minimum path into the unique list's output register: the ready's data nets are left
out of hold repair (plan, Release 2.0), and the repair could not reach its 15 ps margin on the ready's
fan-out without costing that path's setup. The top's IR drop in the 1.0 GHz bin fell from 1.42% to 1.35%
with the paired M7 straps, and its worst point moved from ``u_slice0`` to the sensor's ``VSS``, which the
sensor's current, drawn from the middle of its M5 bars, and its place at the die's south edge between the
bump rows of ``VSS`` set.

Not run
-------

DRC ran on one draw of windows per level, as sign-off draws it. The hand-off bundle is not committed: it
rebuilds from the release commit. The bench simulates the 1.2 GHz bin's clock ratio but resets with 8 cycles,
one below that bin's minimum (design review G7).
