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
     - 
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

To follow.
