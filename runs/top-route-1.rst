Top clock tree, routing and GDS, first pass
===========================================

Uncommitted work on 3ae16c7: ``make place-top cts-top grt-top route-top final-top`` with
``TOOL_CPUS=7-14``, on the slice views written from the routed slice (``build/riu_slice/views``, stage
``6_final``). The top was synthesized again on those views. Figures are from the project's stage report
(``flow/riu/tree_report.tcl``, ``build/riu/reports/*.summary``) in functional mode, slow and fast corners.

Four attempts failed before the layout routed. Each was stopped at the first fault, and the cause was
read from the router's messages and the congestion map before anything was changed.

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped at
     - cause
     - fix
   * - 1
     - pin access before global routing (DRT-0073)
     - 2,092 pins of the four ``fakeram7_256x256`` lie on no M4 track: their origin at y = 268.92 um is
       half a track (0.024 um) off the 0.048 um M4 grid
     - banks on a 2.16 um grid (rows and M4 tracks), now at y = 267.84 um (``outline.py``)
   * - 2
     - pin access in detailed routing (DRT-0073)
     - 909 pins of ``u_slice1`` to ``u_slice3`` lie on no M5 track: the slice pitch of 136.188 um is
       0.012 um off the 0.048 um M5 grid
     - slice pitch on a 0.432 um grid (sites and M5 tracks): 136.08 um, channels 11.88 um, die 532.44 um
       wide (``outline.py``)
   * - 3
     - global routing (GRT-0116), 23 edges over
     - 11 edges of no capacity at the ``throttle`` pin: the notch's south face is ``u_slice2``'s north edge,
       whose blockage covers M1 to M6 up to the face, so the pin can be reached only on M7 from the spine;
       12 edges at the spine between the sensor and the slice row
     - ``throttle`` on the notch's west face, 1 um above the inner corner, beside its flop in the pocket
       (``pins.tcl``); M4 to M7 keep less capacity back (``global_route_prepare.tcl``); 100 congestion
       iterations
   * - 4
     - global routing (GRT-0116), 48 edges over
     - 46 edges of no capacity on M6 over ``u_slice2`` (one net from the hub to the spine at x = 330 um
       that the router would not take round the spine's crowd at the sensor), and 2 beside the sensor.
       M6 is the only horizontal layer across the sensor, and its straps there stood on a 2.2 um pitch over
       the sensor and its 4 um halo, about 40% of the layer
     - sensor straps on the core's 5.4 um pitch (``pdn.tcl``)
   * - 5
     - GDS
     - routed; global routing within the real capacity, detailed routing clean between wires
     - 

Stage figures of attempt 5 (setup at SS, hold at FF; ``make grt-top`` and later as listed):

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS WNS / TNS (ps)
     - hold SS / FF (ps)
     - setup FF (ps)
     - ``clk`` insertion SS / FF (ps)
     - ``clk`` skew SS / FF (ps)
     - port registers from the mean SS / FF (ps)
     - cells
   * - placement (ideal clocks)
     - +15.8 / 0
     - +40.7 at SS
     - 
     - 
     - 
     - 
     - 
   * - clock tree (placement wires)
     - +6.1 / 0
     - +31.2 / +15.0
     - +147.7
     - 586.5 / 340.8
     - 57.5 / 60.7
     - 22.4 / 13.5
     - 
   * - global route
     - +25.5 / 0
     - +33.2 / +14.4
     - +174.5
     - 601.3 / 352.9
     - 53.7 / 48.4
     - 28.6 / 23.9
     - 25,859
   * - detailed route and final (extracted)
     - +54.7 / 0
     - +36.6 / +11.5
     - +228.4
     - 535.9 / 306.9
     - 38.6 / 29.1
     - 26.8 / 12.8
     - 25,859

``hclk``: 214 registers, insertion 175.2 ps at SS and 88.2 at FF, skew 3.4 and 2.8 ps, port registers within
1.8 ps of the mean; all 29 cells of its tree lie inside the control pocket. The slices' clock pins are
reached at 350.5 to 358.5 ps at SS (214.6 to 222.4 at FF); with the slice's own tree (its view's
``max_clock_tree_path``, about 185 ps at SS) their registers meet the top's mean of 535.9 ps. The edge-buffer
banks are clocked at 552.8 to 559.2 ps and the sensor at 507.9 ps (SS).

The tree is deep: 15 levels and 600 ps of latency at placement, because its trunk runs from ``clk`` at the
hub's south end down a channel into the spine and back up into the hub. Skew and the port registers stay
within bounds, but 1,704 hold buffers were added behind the tree, and their slew was repaired at global
routing (2,019 buffers). Global routing ended with 6 edges over the capacity that it keeps back and none
over the real one (``GRT-9010 ... all have free tracks``). Detailed routing took 21 s and closed every
marker between wires; 196 are left, 98 end-of-line and 98 shorts on M4, one of each at every pin of the
notch's west face (``DRT-9950``): the router counts the notch outside the die as an obstruction, which the
pins abut. Cells 25,859 (taps, fill and decap apart), 3,920 um\ :sup:`2`, SLVT 7.9%; die 155,015
um\ :sup:`2`; 55% of the core used. The GDS is merged with the routed slice's and has no cell for the
sensor, which is a black box.

Sign-off
--------

``signoff run signoff/riu.toml -j 8 --out build/riu/signoff_full`` with ``--only`` naming every check but
``drc``, after the slice's own whole run had passed (``build/signoff/riu_slice``). ``drc`` was left out:
the top's die has about 1,900 windows of 10 um and the deck takes a fifth of them, about 380, which at the
slice's rate (47 windows in 6.5 minutes on 7 cores) would have run near an hour, past the time available.
The run took 17 minutes and ended ``SIGNOFF FAIL`` (a partial run in any case).

These checks pass: lock, design, size, bench, coverage, mutants, exceptions, constrained, sdc, goals, and,
once their stale pending rows go, equiv, rtl, crossings, placement, macros, grid, routing (0 router
markers: the notch-pin markers of the router are not counted), antenna, power, lvs, corners, parasitics,
clocks and levels. Figures: ``clock_latency_ns`` 0.547, ``clock_skew_ns`` 0.038, ``port_skew_ns`` 0.026
(at most 0.030), ``clock_slew_ps`` 29.7, setup in ``func`` +62.8 ps at SS, +162.9 at TT and +208.5 at FF,
hold +35.2, +23.0 and +11.5 ps, ``power_mw`` 228.8 (216.1 of it macros), ``utilisation_pct`` 55.1,
``router_violations`` 0.

What fails:

.. code-block:: text

   OPEN  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3: %Error: riu_slice_ingress.sv:192:
           Assertion failed in riu_tb.dut.u_u_slice0.u_ingress
   OPEN  structure    5 of 6 items passed
           fail unread_input: 27 unread inputs not listed under [[allow]] what = "unread_input": hburst[0],
           hburst[1], hburst[2], hmastlock, hprot[0] and 22 more
   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 1 pins over; worst remap5653/A2 0.342 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
           fail setup/shift/SS: -2.9971 ns (at least 0), rst_n to u_ctrl.u_core_reset_sync.meta$_DFF_P_/D;
           2 of 11160 endpoints miss
           fail hold/shift/SS: -0.386 ns (at least 0), hresetn to u_ctrl.u_control_reset.stage[0]$_DFF_P_/D;
           36 of 11048 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.0921 % (at most 1.5), 14.6 mV at u_slice0 (62.1, 123.207)
           fail drop/VSS: 2.2776 % (at most 1.5), 15.9 mV at u_slice3 (470.34, 122.823)
   OPEN  record       runs/signoff.csv has no row for riu

Diagnosis:

- ``gatesim``: every netlist run of the top, synthesized and final alike, stops at 1 ns, the first clock
  edge, on a slice-ingress assertion, while the RTL bench passes. The layout is not involved; the
  assertion's guard against an unknown reset at the start of a netlist run is the likely cause, and is
  unchecked.
- ``slack``, shift mode only. In ``sdc/riu_shift.sdc`` the 1,000 ps bound into every synchronizer's first
  stage also catches ``rst_n``, which reaches ``u_core_reset_sync`` through the test-mode bypass and carries
  the shift mode's 3,000 ps input delay. The hold misses come from ``hresetn``'s ``hclk``-referenced delay
  (``hclk`` at 173 ps) captured by ``clk`` registers behind the control-reset bypass (547 ps), which shift
  mode times together. Both need a decision on the shift constraints, and the flow repairs only the
  functional mode, because its constraints hold ``scan_en`` and ``test_mode`` at 0. No constraint was
  changed here.
- ``electrical``: one net left 22 ps over the slew limit by the repairs; an ECO buffer mends it.
- ``ir``: the worst points lie at mid-height inside ``u_slice0`` (VDD) and ``u_slice3`` (VSS), that is in
  the slices' own grids as fed by the top. The split between the levels was not analysed in this pass.
- ``drc`` was not run, and ``record`` needs a run with ``--record``.

Not done: DRC, a fix of any failing item, flat timing across both levels, and the plan's figures for the
changed floorplan (slice pitch 136.08 um, die 532.44 um wide, banks at y = 267.84 um, ``throttle`` on the
notch's west face, 5.4 um sensor straps).
