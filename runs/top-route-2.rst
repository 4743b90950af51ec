Top layout, second and third passes
===================================

The first pass (:doc:`top-route-1`) reached GDS and failed its sign-off run on gate-level simulation,
shift-mode slack, one pin's slew and IR drop. These two passes mend them in the layout, the constraints and
the slice's assertions, and move ``throttle`` to the face that the plan gives it. Both were run with
``make place-top cts-top grt-top route-top final-top`` (``eco-top`` too in the third) and
``TOOL_CPUS=7-14``, on the routed slice's views of :doc:`slice-route-1`.

Causes and fixes
----------------

- **IR drop.** Each slice draws 44 mW, nearly all of it through the six pads above it, and the first grid
  spread that current on two 1.6 um M9 straps a pad and M8 straps on a 12.5 um pitch, at 0.4 ohm a square.
  The drop to the slices' pins was 2.09% on ``VDD`` and 2.28% on ``VSS``. Each pad column now has four M9
  straps, M8 takes 30% of its layer for each rail, and the feed points lie along every strap under each
  pad (commit 3579676).
- **Gate-level simulation.** The top's netlist runs the slices from their RTL, from a random state, and a
  slice's assertion fired before its reset. The slice's checks are armed by their first reset (commit
  e872aff, the last RTL change, :doc:`rtl-freeze`).
- **Shift mode.** ``rst_n`` met the synchronizers' 1 ns bound with its 3 ns shift input delay, and
  ``hresetn`` was timed from ``hclk`` into ``clk`` with a hold check. The resets are now timed by the tester
  against each domain, with a bound and no hold check across domains (commit 46b3dcc).
- **Slew.** Sign-off found 8 pins over 0.32 ns (worst 0.369 ns) on 200 um hub-to-spine M7 wires. These
  carry 0.27 fF a um once extracted, against the platform's 0.147 that repair had used. Repair after global
  routing now takes the extracted figure, and an ECO stage on the routed database upsizes drivers against
  sign-off's extraction (commit 1d5523a). In the third pass it took 6 pins over the limit to none in three
  rounds.
- **Throttle.** The pin is on M7 on the notch's south face, 4 um from the corner, fed straight north over
  ``u_slice2`` from its flops beside the sensor (commit 3579676). A repair buffer near the pin had been
  legalized into the hub, from where the route left the die, so the port's net is kept from repair.
- **Sensor keep-out.** Six other nets dropped from M6 into M5 strips that the sensor's view left open
  beside its pins, up to 0.13 um over the sensor. M5 is now obstructed over the whole sensor (commit
  50cc4da).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass (3579676)
     - third pass (50cc4da)
   * - setup at SS, sign-off
     - +62.8 ps
     - +35.7 ps
     - see below
   * - hold, worst corner and mode, sign-off
     - -386 ps (shift)
     - +8.6 ps (shift, FF)
     - see below
   * - IR drop ``VDD`` / ``VSS``
     - 2.09% / 2.28%
     - 1.43% / 1.22%
     - see below
   * - pins over the slew limit
     - 1
     - 8
     - 0
   * - cells (taps, fill and decap apart)
     - 25,859
     - 26,762
     - 25,186
   * - DRC
     - not run
     - 0 judged markers in 389 of 1,944 windows; 300,815 markers in 14 rules that stock blocks break too
     - in the whole run of ``make signoff``

The second pass's sign-off run (``signoff run signoff/riu.toml -j 12 --record``) failed only on
``electrical`` (the 8 pins) and on ``constrained``: shift mode's false paths through ``hresetn`` had left
the crossings with no bound, which the third pass's constraints give them. Its DRC passed, in 56 minutes.

The third pass's routed stage report: setup +31.9 ps at SS, hold +12.9 ps at FF, ``clk`` insertion 557.6 ps
at SS with port registers within 30.7 ps of their mean, ``hclk`` within the pocket. Global routing left one
edge over the capacity that it keeps back. Flat timing of both levels passes in all six sessions (worst
setup +26.4 ps, worst hold +11.0 ps), and the floorplan (34 of 34), sensor keep-out and clock-tree checks
pass.
