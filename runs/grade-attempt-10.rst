Release 2.0 attempt 10: the grid and the slew stage after sign-off
==================================================================

What changed and why
--------------------

Attempt 6's layout was signed off in the 1.0 GHz bin (the slice runs in both bins passed), and sign-off
failed two items of the top that the flow's own reports had not shown:

::

    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 23, 18] lies on no wire of VDD
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst rebuffer4016/A 0.3286 ns (at most 0.32), load_slew443/A 0.3266 ns

- The grid generator had laid only two of the four 2.4 um M9 straps under each pad, so half the bumps'
  feed points stood on no wire, and it warned that the 2.0 um M8 straps stood closer than the 1.0 um that
  wires of their length need. M9 went back to four 1.6 um straps a pad, and M8 to 1.7 um straps at 1.0 um
  spacing (31% of the layer for each rail, from 30%).
- The slew stage aims at 270 ps instead of 300 ps, since its last round had both pins under 300 ps.

The top was laid out again from 19:15 to 19:30 UTC with attempt 6's netlist and regions.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 6
     - attempt 10
   * - routed, setup (router's timer, SS)
     - +3.6 ps
     - -18.4 ps, 10 endpoints (``uniq_ready`` into the unique list's output register)
   * - flat timing at 0.833 ns, setup / hold
     - -7.1 / +4.4 ps
     - -5.9 / +10.8 ps (``uniq_ready`` into ``u_spine_unique.uniq_data[75]``)
   * - port registers from their mean (SS)
     - 31.9 ps
     - 13.4 ps
   * - SLVT, top
     - 12.3%
     - 11.8%

Sign-off
--------

The four configurations were run one after the other on this layout, each with ``--record``, from 19:33
to 20:18 UTC (the slice runs from 18:38), in the working build:

::

    SIGNOFF PASS riu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS riu_slice_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS riu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL riu_1g2 (not signed off): 27 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  slack  fail setup/func/SS: -0.01016 ns (at least 0), uniq_ready to u_spine_unique.uniq_data[75]$_DFFE_PP_/D; 2 of 11278 endpoints miss
    FAIL  ir     fail drop/VDD: 1.6964 % (at most 1.5), 11.9 mV at u_slice0 (62.1, 123.207)

``riu_1g2``'s ``levels`` read ``build/signoff/riu_slice_1g2/report.json says PASS``. Both misses now stand in
``tb/pending``. The project's own checks on this layout: scan shift through every chain of both placed
netlists (each level's ``3_place.odb``, before the clock trees, repair and the top's slew ECO), the alarm latency on the routed top (3 and 258 cycles), SLVT 10.13% of 116,025 cells, the
floorplan of both levels (14 and 34 items), the sensor keep-out, IR drop in both bins (summed at most
1.98% at 1.0 GHz and 2.36% at 1.2 GHz, the sensor at most 1.14%) and the clock trees in both bins (port
registers within 17.2 ps of their mean) passed. Flat timing passed at 1.0 ns (+77.8 / +10.8 ps) and missed
at 0.833 ns by 5.9 ps on the same ``uniq_ready`` path.

.. image:: grade_attempt10_placed.png
   :width: 100%

.. image:: grade_attempt10_routed.png
   :width: 100%

``make port-compare`` failed in both bins: four slice output pins (``u_slice3/busy``, ``u_slice2/err_list``,
``resp_id[5]`` and ``resp_id[14]``) read 5.0 to 7.1 ps optimistic with the slice's Liberty model against
flat timing at FF setup, on paths with 459 ps or more of slack at 0.833 ns, and the allowance kept for
``u_slice2/resp_id[1]`` since release 1.0.1 matched no pin::

    func FF: 2400 pin checks compared, 4 beyond 5 ps, 0 allowed; largest setup difference +7.146 ps at u_slice3/busy
    FAIL allow-list line 4 matches no pin beyond 5 ps: * FF u_slice2 resp_id[1] setup

