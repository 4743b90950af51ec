Release 2.0 attempt 14: the sampler link's count in the RTL
===========================================================

What changed and why
--------------------

Attempt 13's only setup misses ran from ``smp_valid`` into ``u_hub_ingress.remaining[11]`` and ``[10]``
(-10.4 and -0.6 ps in OpenSTA): the link's accepted beat entered the remaining-beat count as the borrow of
``remaining - accept``, so the port's path crossed the whole 12-bit borrow chain. The RTL now forms
``remaining - 1`` from the flop alone and lets the accepted beat select it (``rtl/riu_hub_ingress.sv``); the
count takes the same value at every edge, so no port's cycles change. The locked bench, coverage and the
mutants passed on the changed RTL (``signoff run signoff/riu.toml --only lock,design,bench,coverage,mutants``:
5 passed, the bench's figures 4,536 batch cycles, 4 keys a cycle, alarm 3 and release 258 cycles), and so
did the unit tests, white-box checks and cycle tie (``make test-units``).

The top was synthesized again and laid out from 21:57 to 22:04 UTC with attempt 13's flow; the ECO stage
was then allowed eight rounds instead of four and run again from the routed database (22:05 to 22:16).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 13
     - attempt 14
   * - tree stage, setup at SS (router's timer)
     - -97.4 ps, 68 endpoints
     - -4.7 ps, 1 endpoint
   * - global routing
     - no overflow
     - no overflow; tightest (94.6, 312.4) um at 118%
   * - routed, before the ECO stage (router's timer)
     - setup -16.4 ps at SS
     - setup +22.4 ps at SS, hold +19.7 (SS) and +11.3 ps (FF)
   * - ECO stage, pins over their slew limit after each round
     - 0 after round 3
     - 6, 3, 1, 2, 1, 1, 1, 1: failed

The ECO stage could not mend one pin: ``_20189_/B1`` at 325.4 ps against 320 ps at SS, behind a BUFx24
(``load_slew2579``), the largest buffer, which the stage cannot upsize. The net runs 190 um from the hub
down the channel between ``u_slice0`` and ``u_slice1`` to the spine, with 46 fF of wire, and the detailed
router took 48 um of it on M3 inside the channel (x = 130.8 um, y = 145 to 194 um), which gives 108 ps of
wire delay. A repeater halfway was tried by hand on the stage's last database: the channels have no rows,
and the legalizer moved it 92.7 um away, so that remedy was not kept. The layout was not finished, and the
next attempt starts from the same netlist.

.. image:: grade_attempt14_placed.png
   :width: 100%
