Release 2.0 attempt 11: wider M9 straps, IR only
================================================

What changed and why
--------------------

Attempt 10 missed the 1.2 GHz bin's IR limit of the top on ``VDD`` (1.70% against 1.5%, at ``u_slice0``).
This attempt asks how much of that drop the M9 straps hold: the four straps under each pad went from 1.6
to 1.8 um, just under the 1.805 um at which the technology asks for two cuts from above, and the top was laid
out again from commit 93f7567 with only that change (2026-12-26, 20:24 to 20:34 UTC, in a build folder of
its own, with attempt 10's slice). Only sign-off's ``power`` and ``ir`` were run, under the 1.2 GHz limits
(``signoff run signoff/riu_1g2.toml --only power,ir``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 10 (M9 1.6 um)
     - attempt 11 (M9 1.8 um)
   * - IR drop of the top on ``VDD``, 1.2 GHz bin
     - 1.70%, 11.9 mV at ``u_slice0`` (62.1, 123.2) um
     - 1.66%, 11.6 mV at the same place
   * - M9 straps laid under each pad
     - 4
     - 4
   * - routed setup (router's timer, SS)
     - -18.4 ps
     - -18.4 ps

All four straps were laid at 1.8 um. The drop fell by 0.04 points for 12.5% more M9, so the M9 straps
under the pads are not where the top loses its drop; the worst point lies inside ``u_slice0``'s area, where
the current reaches the slice's M6 pins through the top's M7 straps, which keep 5% of their layer for each
rail because doubling them cost the clock tree 90 ps (attempts 2 and 3). The change was not kept.

No picture was kept: the layout differs from attempt 10's only in the M9 straps, which the pictures leave
out.
