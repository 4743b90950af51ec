Release 2.0 attempt 4: M7 restored, the reset's select by its stages
====================================================================

What changed and why
--------------------

- M7 back to 0.544 um straps (attempt 3's clock insertion); M8 and M9 stay wider for the current.
- The synchronizer's select and test bypass are instantiated cells, fenced with its stages in the spine.
- The unique list's 128-bit data register takes no reset; the specification leaves the data undefined in
  reset, and the reset was on its enables.

The top was laid out from 17:46 to 18:05 UTC.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - attempt 3
     - attempt 4
   * - placement
     - -155.3 ps
     - -79.7 ps
   * - clock tree
     - -174.1 ps
     - -113.1 ps
   * - global route
     - -108.7 ps
     - -74.4 ps, 223 endpoints
   * - routed
     - not reached
     - -38.8 ps, 92 endpoints; hold +11.6 ps (FF)
   * - clock insertion, routed (SS)
     - 622.8 ps at global route
     - 566.0 ps mean, 44.7 ps skew

Failing paths
-------------

::

    u_spine_unique.uniq_data[110]$_DFFE_PP_/D   1290.93 1329.73  -38.80 (VIOLATED)
    u_spine_unique.allocated[3]$_SDFF_PP0_/D    1311.07 1338.43  -27.36 (VIOLATED)
    u_spine_reassembly.edge_data[29]$_SDFFE_PP0P_/D 1314.50 1328.85 -14.35 (VIOLATED)

With the reset out of the way, the ready inputs bound: ``uniq_ready`` passes an OR, an AND and two
inverters before a buffer tree to the 128 data enables (272 ps from the port), and the port budget counts
from a reference register whose late arrival stands 120 ps after the capture register's early one.

.. image:: grade_attempt4_placed.png
   :width: 100%

.. image:: grade_attempt4_routed.png
   :width: 100%
