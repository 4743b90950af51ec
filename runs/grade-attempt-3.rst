Release 2.0 attempt 3: link ends by the pins, the synchronizer in the spine
==========================================================================

What changed and why
--------------------

- The reset copies were dropped (review G6). The core data reset's synchronizer was fenced into the spine
  instead, by the local-edge and unique-list outputs.
- Against attempt 2's sequencer class: the reassembly and the unique list register the end of their link
  by their pins, and the sequencer forms its phase, command and status from that flag; the prefix sums
  are registered every cycle beside the counts (commit ca3bf7c, as later committed).
- The grid kept attempt 2's wider M7, M8 and M9 straps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - attempt 2
     - attempt 3
   * - placement (ideal clocks)
     - not recorded
     - -155.3 ps
   * - clock tree
     - -259.6 ps
     - -174.1 ps, 181 endpoints
   * - global route
     - -131.7 ps
     - -108.7 ps, 145 endpoints
   * - clock insertion at global route (SS)
     - not recorded
     - 622.8 ps mean, 68.5 ps skew

Failing paths
-------------

::

    edge_valid (output)                         1049.73 1158.41 -108.69 (VIOLATED)
    uniq_valid (output)                         1049.73 1151.62 -101.90 (VIOLATED)
    u_spine_forward.landing_valid[15]$_DFF_P_/D 1387.38 1439.26  -51.89 (VIOLATED)

The synchronizer's flops stood in the spine, but the select that forms ``core_rst`` from them and
``test_mode``, a gate that synthesis named freely, was placed in the hub, so the reset crossed the slice
row twice. The clock tree also grew by about 90 ps of insertion delay against attempt 1, with the same
netlist structure: the doubled M7 straps take the tracks on which the trunks cross the slices.

The attempt was stopped before detailed routing. The placement picture is kept:

.. image:: grade_attempt3_placed.png
   :width: 100%
