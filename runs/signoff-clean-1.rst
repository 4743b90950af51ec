First sign-off from a clean checkout
====================================

``make signoff SIGNOFF_JOBS=12`` ran on a fresh clone of commit e649a51, with ``build/`` empty, from 10:32 to
11:52: the slice to GDS with its views, the sign-off command on the slice, the top to GDS with its ECO stage,
the command on the top with every check, DRC included, then the project's own checks and the hand-off views.
Both levels pass:

.. code-block:: text

   SIGNOFF PASS riu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS riu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's routed DEF and the top's are byte for byte those of the working builds that the earlier records
describe (:doc:`slice-route-1`, third pass of :doc:`top-route-2`), so the layouts rebuild exactly from the
committed files. The ECO stage took the top's 6 pins over the slew limit to none in three rounds, as before.

One own step failed: the slice's floorplan check counted the routed slice's fill and decap cells as logic
and read 89.3% utilization against the 53% target. The check was mended at commit 03e101d (fill and decap
left out) and run again in the same build: 14 of 14 items pass, 52.6% of the die. Every other step passed at
e649a51.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - figures
   * - slice sign-off
     - SIGNOFF PASS, 28 checks
     - setup +62.1 ps, hold +11.2 ps, insertion 173.9 ps at SS, skew 22.5 ps, IR drop 0.57%, 0 DRC
       markers judged (16,444 in 11 stock rules, 47 of 234 windows)
   * - top sign-off
     - SIGNOFF PASS, 30 checks
     - setup +69.6 ps (``func``, SS), hold +12.0 ps (FF), port registers within 30.2 ps of their mean
       (at most 50), clock-pin slew 31.0 ps at TT (at most 60), IR drop 1.43% on ``VDD`` and 1.22% on
       ``VSS``, 228.5 mW at TT, 0 router markers, 0 DRC markers judged (301,769 in 15 stock rules, 389 of
       1,944 windows, 50 minutes)
   * - scan shift
     - pass
     - every chain of both levels, 2 in the slice and 9 at the top (2,688 bits on the longest)
   * - four-state reset
     - pass
     - 528 ``clk`` and 262 ``hclk`` cycles, no unknown control output
   * - SLVT share
     - pass
     - 3.94% of 114,006 cells (at most 32%)
   * - floorplan, slice and top
     - pass (slice after 03e101d)
     - 14 of 14 and 34 of 34 items; channels 11.88 um
   * - flat timing
     - pass
     - worst setup +26.4 ps (``func``, SS), worst hold +11.0 ps (FF), 6 sessions
   * - sensor keep-out
     - pass
     - no cell within 4 um, no M1 to M5 shape of another net over the sensor
   * - IR drop over both levels and at the sensor
     - pass
     - 2.00% on ``VDD`` at ``u_slice0`` and 1.76% on ``VSS`` (at most 2.5%); sensor pins 0.48% and 1.03%
       (at most 1.5%)
   * - clock trees
     - pass
     - slice 166 to 186 ps at SS (175 +- 25), top balanced to the slices within 38.3 ps (at most 50)
   * - hand-off views
     - written
     - GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both levels in ``build/handoff``

The record check compared the top's figures with ``runs/signoff.csv``, which the third pass's run had
written, and passed all 18 items.

DRC ran on a fifth of the top's windows, as the command samples them; the other windows were not checked.
The timing of paths through the edge buffer's and the slices' memories rests on the kit's typical-only
models with a 10% derate.
