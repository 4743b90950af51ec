Slice placement at INGRESS_DEPTH 16
===================================

After ``INGRESS_DEPTH`` was set to 16 (commit ca3c165, which also holds the RTL fixes of
:doc:`bench-first-pass`), the slice was synthesized and placed again with the same floorplan
(``make place-slice``, then ``make slice-views`` for the top's LEF and Liberty views).

.. list-table::
   :header-rows: 1

   * - figure
     - depth 12
     - depth 16
   * - synthesized cells
     - 17,298
     - 18,417
   * - placed cells (taps apart)
     - 19,234
     - 20,441
   * - scan flops
     - 4,085
     - 4,209
   * - SLVT share of placed cells
     - 7.8%
     - 5.4%
   * - utilization of the core (cells, taps, macros)
     - 52.6%
     - 53.4%
   * - worst setup slack at SS (ps)
     - +56.6
     - +69.4

The slice is 124.2 x 178.2 um with a 1.08 um core inset. Its report (build/riu_slice/reports/place.summary):

.. code-block:: text

   area: cells 3214.4, taps 101.7, macros 8146.0 um2; utilization 53.4% of the core, 51.8% of the die
   cells 20441 (taps 3487 apart): LVT 2001, RVT 17337, SLVT 1103 (5.4%); plain flops 0, scan flops 4209
   worst setup slack 69.4 ps, total negative slack 0.0 ps
   check_setup: clean
   check_placement: clean

The worst path runs from a relabel lane's registered set index through the 512-way valid and spill lookup to
the lane's state register, 876 ps of arrival against 946 ps required. The next runs from a table bank's
read data through the two tag compares to ``resp_id``. Both are RTL paths of the relabel lanes, and they are
the first to watch once the clock tree and the 5% OCV of sign-off are in.

Not run: clock tree, hold, routing, sign-off.
