Top placement with slices at INGRESS_DEPTH 16
=============================================

Commit ca3c165, ``make place-top`` on the slice views of :doc:`slice-place-depth16`.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - L-shaped, 532.764 x 355.050 um box with a 45.0% x 40.0% notch at the northeast
   * - slices
     - four, at y = 34.83 um, channels 11.988 um
   * - synthesized cells of the top
     - 17,250 (4,772 flops, 13 clock gates, SLVT 1.1%)
   * - placed cells of the top (taps apart)
     - 22,415 (SLVT 3.7%)
   * - placed cells of the whole design
     - 104,179 (four slices of 20,441 and the top)
   * - worst setup slack at SS (ps)
     - +56.8
   * - total negative slack (ps)
     - 0
   * - worst hold slack (ps)
     - +32.7

The report's worst endpoints in ``clk`` (build/riu/reports/place_timing.rpt):

.. code-block:: text

   u_spine_credit.response_free[9]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.36  870.52   56.84 (MET)
   uniq_valid (output)                   470.00  411.08   58.92 (MET)
   edge_valid (output)                   470.00  407.85   62.15 (MET)

``uniq_valid`` and ``edge_valid`` lost about 45 ps against the first placement because they are now gated
with the core reset (specification review P7). The output budgets count from the mean clock arrival at the
port registers, which only the clock tree settles.

The floorplan check (``make check-floorplan-top``) passed 34 of 34 items on this DEF, and the early sign-off
run passed all its checks (SIGNOFF PARTIAL).

Not run: clock tree, port-register balancing, hold at FF, routing, sign-off.
