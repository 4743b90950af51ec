Release 2.0 attempt 1: both levels laid out at 0.833 ns
=======================================================

What changed and why
--------------------

The respin's RTL (commit 32e85ed), synthesized, placed, repaired and routed to the 1.2 GHz constraints
(``LAYOUT_BIN=1g2``: ``sdc/riu_slice_1g2.sdc`` and ``sdc/riu_1g2_func.sdc``). The respin, closed at 1.0 ns
and timed at 0.833 ns, had failed by up to 123.7 ps in the slices and 97.6 ps in the top (run record
Release 2.0 respin), on paths that had been repaired for 1.0 ns only. This attempt asks what the flow does
alone before any RTL change. It ran on 2026-12-26 from 17:16 to 17:29 UTC in a separate build folder
(``make final-slice slice-views synth-top place-top cts-top grt-top route-top eco-top final-top
LAYOUT_BIN=1g2``).

Figures
-------

The router's own stage reports at SS (setup) and FF (hold), with the flow's extraction after routing:

.. list-table::
   :header-rows: 1

   * - level
     - placement
     - clock tree
     - global route
     - routed
     - hold (FF)
     - SLVT
   * - ``riu_slice``
     - +36.6 ps
     - +24.3 ps
     - +17.5 ps
     - +22.6 ps
     - +12.7 ps
     - 9.6%
   * - ``riu``
     - -47.1 ps
     - -110.9 ps
     - -42.8 ps
     - -16.6 ps, 9 endpoints
     - +12.7 ps
     - 15.8%

Synthesis met 833 ps for the slice by its estimate with 7.1% SLVT, and the routed slice uses 54.5% of its
core (52.9% of its die, against 53%). So the slice's classes of the respin (the register file through
the tag compare and the stall, the store search, the queue count) close with the flow alone, and the slice
needs no RTL change.

Failing paths of the top
------------------------

Every one of the nine failing endpoints started at ``u_ctrl.u_core_reset.stage[1]`` in the control pocket::

    u_spine_unique.uniq_data[11]$_DFFE_PP_/D   1303.51 1320.10  -16.58 (VIOLATED)
    uniq_valid (output)                         905.94  921.40  -15.45 (VIOLATED)

The core data reset crosses about 250 um from the pocket to the spine's unique list, where it gates
``uniq_valid`` and clears the 128-bit output register, and the pocket's clock leaf arrived at 580 ps
against 499 ps at the capture register (late and early derates included). This is review G1's class.

What was not kept
-----------------

The layout pictures and databases of this attempt were overwritten by attempt 2 in the same build folder,
so none is committed.
