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

Its sign-off runs are in the README and the run table (Release 2.0, status).

.. image:: grade_attempt10_placed.png
   :width: 100%

.. image:: grade_attempt10_routed.png
   :width: 100%
