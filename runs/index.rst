Runs
====

Every run below is reproducible from the commit it names with the make targets in the README. Figures
rest on the kit's typical-only SRAM models (derated 10%), so every timing figure through a memory is an
estimate. Placement-stage timing uses ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - :doc:`slice-place-depth12`
     - 67c4381
     - ``riu_slice``, ``INGRESS_DEPTH`` 12
     - detailed placement
     - +56.6
     - 0
     - not measured
     - not routed
     - not routed
     - 19,234 cells, 52.6% of the core
   * - :doc:`slice-place-depth16`
     - ca3c165
     - ``riu_slice``, ``INGRESS_DEPTH`` 16
     - detailed placement
     - +69.4
     - 0
     - not measured
     - not routed
     - not routed
     - 20,441 cells, 53.4% of the core
   * - :doc:`top-place-reset-bypass`
     - e91dd9c with the reset synchronizer of ca3c165
     - ``riu``
     - detailed placement
     - +79.5
     - 0
     - +24.9
     - not routed
     - not routed
     - 21,764 cells
   * - :doc:`top-place-depth16`
     - ca3c165
     - ``riu``
     - detailed placement
     - +56.8
     - 0
     - +32.7
     - not routed
     - not routed
     - 22,415 cells, 9 macros
   * - :doc:`top-route-1`
     - b28f0b8
     - ``riu``
     - GDS and a whole sign-off without DRC (FAIL)
     - +54.7 (+62.8 at sign-off)
     - 0
     - +11.5 at FF
     - none over capacity (6 edges into the reserve)
     - 0 at sign-off; the router's 196 notch-pin markers are not counted; KLayout DRC not run
     - 25,859 cells, 9 macros, 55.1% of the core
   * - :doc:`slice-route-1`
     - 7f5a5b2 with the flow of this record
     - ``riu_slice``, ``INGRESS_DEPTH`` 16
     - GDS and whole sign-off (all checks pass, ``record`` open)
     - +62.1 (SS)
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 22,205 cells, 54.2% of the core
   * - :doc:`bench-first-pass`
     - 3dc21c6 to ca3c165
     - RTL, both levels
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass
   * - :doc:`bench-mutants`
     - ca3c165, 88abc9f, 186747a
     - RTL, top
     - coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 29 of 30 and 20 of 20 mutants caught
   * - :doc:`slice-signoff-pass`
     - 3ae16c7
     - ``riu_slice``
     - sign-off, SIGNOFF PASS
     - +62.1
     - 0
     - +11.2
     - 0
     - 0
     - 22,205 cells, 54.2% of the core
   * - :doc:`top-route-2`
     - 3579676 (second pass), 50cc4da (third pass)
     - ``riu``
     - GDS, ECO stage, sign-off of every check but DRC (28 pass); DRC passed on the second pass
     - +31.9 (+69.6 at sign-off)
     - 0
     - +12.9 at FF (+12.0 at sign-off)
     - one edge into the reserve
     - 0 judged markers on the second pass (389 of 1,944 windows)
     - 25,186 cells, 9 macros
   * - :doc:`rtl-freeze`
     - e872aff
     - both levels
     - RTL freeze
     -
     -
     -
     -
     -
     - 18,417 and 16,665 synthesized cells
   * - :doc:`signoff-clean-1`
     - e649a51 (slice floorplan check at 03e101d)
     - both levels, ``make signoff`` from a clean checkout
     - GDS, SIGNOFF PASS at both levels, every own check
     - +69.6 at sign-off (top), +62.1 (slice)
     - 0
     - +12.0 (top), +11.2 (slice)
     - one edge into the reserve
     - 0 judged markers at both levels
     - 114,006 cells, 45 macros
   * - :doc:`relabel-monte-carlo`
     - d342357 (cycle tie), 603ab06 (Monte Carlo)
     - cycle model and RTL
     - 24 of 24 bench batches tie; 200,000 nominal batches
     -
     -
     -
     -
     -
     - mean 4,596.6, max 5,264 cycles, none over 5,400
   * - :doc:`release-1.0`
     - d967582 (an earlier run at 8f3d02d)
     - both levels, ``make release`` from a clean checkout
     - GDS, SIGNOFF PASS at both levels under the release bars, every own check and ``make views``: every
       step passed (the earlier run failed ``make views`` on a defect of its port-slack check, since mended)
     - +61.9 at sign-off (top), +43.2 (slice)
     - 0
     - +13.6 (top), +7.1 (slice)
     - one M4 edge over capacity at global routing, clean after detailed routing
     - 0 judged markers at both levels, five draws each
     - 114,918 cells, 45 macros
   * - :doc:`release-1.0.1`
     - 9438099 (sign-off record at 9eb5a63)
     - both levels, ``make release`` from a clean checkout
     - GDS, SIGNOFF PASS at both levels under the release bars, every own check, ``make views`` with the
       stricter GDS checks, flat timing and the slice models against flat timing: every step passed
     - +53.1 at sign-off (top), +43.2 (slice)
     - 0
     - +12.6 (top), +7.1 (slice)
     - one gcell edge over capacity at global routing, clean after detailed routing
     - 0 judged markers on every draw; 42 draws of the slice (76.9% of its windows), 11 of the top (75.9%)
     - 114,089 cells, 45 macros
   * - :doc:`budget-timers`
     - 4d055df, on the layouts of 9438099
     - ``riu``, worst outputs, in the router's timer and in OpenSTA
     - timing only: the cause of flat timing's +15.0 ps against sign-off's +76.6 ps on ``edge_valid``
     - +41.6 (router's timer), +76.8 (OpenSTA), SS
     -
     - +41.2 (router's timer), +72.9 (OpenSTA), FF
     -
     -
     -
   * - :doc:`eco1-throttle-hold`
     - d6724ef (figures recorded at a9ae1e2)
     - ``riu_eco1``: the throttle-hold ECO on the release-1.0.1 top
     - GDS, SIGNOFF PASS (frozen ports, pins, pin order, outline and placement; 180 cells added, 0 moved)
     - +51.3 (``func``, SS)
     - 0
     - +11.5 (FF)
     - none after detailed routing; 506 nets routed again (180 new, 60 changed, 266 moved by the router)
     - 0 judged markers on its draw (389 windows)
     - 24,465 top cells (24,285 before), 5 macros
   * - :doc:`release-1.1`
     - a9ae1e2
     - all three levels, ``make release`` from a clean checkout
     - GDS, SIGNOFF PASS at the slice, the base top and the ECO's top under the release bars, every own
       check on the ECO's top, the views, flat timing and the slice models: every step passed
     - +51.3 at sign-off (ECO's top), +53.1 (base top), +43.2 (slice)
     - 0
     - +11.5 (ECO's top), +12.6 (base top), +7.1 (slice)
     - as release 1.0.1; the ECO's route clean
     - 0 judged markers on each level's draw
     - 114,269 cells, 45 macros
   * - :doc:`release-2.0-respin`
     - 32e85ed
     - both levels, release 1.1's function at 1.0 GHz
     - GDS, SIGNOFF PASS at the slice and the top under the 1.0 GHz limits
     - +51.5 (top), +43.2 (slice); at 0.833 ns -123.8 (slice, sign-off), -97.6 (top, sign-off)
     - 0
     - +13.5 (top), +7.1 (slice)
     - as release 1.1
     - 0 judged markers on each level's draw
     - 114,612 cells, 45 macros
   * - :doc:`grade-attempt-1`
     - 32e85ed, ``LAYOUT_BIN=1g2``
     - both levels at 0.833 ns
     - GDS of both levels (router's reports only)
     - +22.6 (slice), -16.6 (top, 9 endpoints)
     - -66.9 (top)
     - +12.7 (FF)
     - 1 gcell edge at global route, routed
     - not run
     - slice 22,566 cells, 54.5% of its core
   * - :doc:`grade-attempt-2`
     - not committed (reset copies, wider M7)
     - ``riu`` at 0.833 ns
     - detailed routing; the slew stage stopped on 3 pins
     - -51.5
     - -332.8
     - +6.3 (FF)
     - 6 tracks at global route, routed
     - not run
     - 25,727 top cells
   * - :doc:`grade-attempt-3`
     - not committed (ca3bf7c's RTL, synchronizer in the spine, wider M7)
     - ``riu`` at 0.833 ns
     - global route, stopped
     - -108.7
     - -3,403.8
     - +14.0 (FF)
     - not recorded
     - not run
     - not recorded
   * - :doc:`grade-attempt-4`
     - not committed (M7 restored, select instantiated)
     - ``riu`` at 0.833 ns
     - GDS (router's reports only)
     - -38.8
     - -1,092.1
     - +11.6 (FF)
     - routed
     - not run
     - 25,707 top cells
   * - :doc:`grade-attempt-5`
     - not committed (ready selects)
     - ``riu`` at 0.833 ns
     - GDS; flat timing at 0.833 ns
     - -2.9 (router's timer), -38.5 (flat)
     - -2.9
     - +12.2 (FF)
     - routed
     - not run
     - 25,791 top cells
   * - :doc:`grade-attempt-6`
     - not committed (ready gate at its pin)
     - ``riu`` at 0.833 ns
     - GDS; flat timing at 0.833 ns
     - +3.6 (router's timer), -7.1 (flat)
     - 0 (router's timer)
     - +10.4 (FF), +4.4 (flat, SS)
     - routed
     - not run
     - 24,954 top cells
   * - :doc:`grade-attempt-7`
     - not committed (bases fenced into the spine)
     - ``riu`` at 0.833 ns
     - global route, failed on congestion by the sensor
     - not reached
     -
     -
     - 2 gcell edges at (272.5, 28.5) um, 115%
     - not run
     - not recorded
   * - :doc:`grade-attempt-8`
     - not committed (bases without reset)
     - ``riu`` at 0.833 ns
     - global route, failed on congestion by the sensor
     - not reached
     -
     -
     - 30 gcell edges on M6 at (271.3, 30.8) um, 119%
     - not run
     - not recorded
   * - :doc:`grade-attempt-9`
     - not committed (setup rounds in the ECO stage)
     - ``riu`` at 0.833 ns
     - the ECO stage, stopped after six rounds without converging
     - -6.7 to -59.0 over the rounds (sign-off's extraction)
     -
     -
     - routed
     - not run
     - not recorded
   * - :doc:`grade-attempt-10`
     - 3e8950f
     - both levels at 0.833 ns, signed off in both bins
     - GDS; SIGNOFF PASS ``riu_slice``, ``riu_slice_1g2``, ``riu``; ``riu_1g2`` misses ``slack`` and ``ir``
     - +24.1 (slice, 1.2 GHz), -10.2 (top, 1.2 GHz), +73.5 (top, 1.0 GHz); flat -5.9 at 0.833 ns
     - -12.9 (top, 1.2 GHz)
     - +8.3 (slice), +11.6 (top), FF
     - routed
     - 0 judged markers on each level's draw
     - 116,025 cells, 45 macros; IR of the top 1.42% (1.0 GHz), 1.70% (1.2 GHz)
   * - :doc:`grade-attempt-11`
     - not committed (M9 straps of 1.8 um)
     - ``riu`` at 0.833 ns, IR only
     - GDS; sign-off ``power`` and ``ir`` under the 1.2 GHz limits
     - -18.4 (router's timer, as attempt 10)
     -
     -
     - routed
     - not run
     - IR of the top 1.66% on ``VDD`` (1.70% at attempt 10)
   * - :doc:`grade-attempt-12`
     - not committed (each slice's own M7 pairs)
     - ``riu`` at 0.833 ns
     - global routing: 14 gcell edges over capacity, stopped
     - -100.6 (tree stage, router's timer)
     -
     -
     - 14 edges (columns shut below each slice's edge)
     - not routed
     - grid from a drop analysis of attempt 10: VDD 1.16%, VSS 1.19%
   * - :doc:`grade-attempt-13`
     - not committed (core M7 pairs on 11.34 um)
     - ``riu`` at 0.833 ns
     - GDS; OpenSTA on the routed top
     - -10.4 (``smp_valid`` into ``remaining[11]``, OpenSTA); -16.4 in the router's timer
     - -23.7 (router's timer)
     - +10.6 (FF, OpenSTA)
     - none
     - not run
     - 24,748 top cells; drop analysis VDD 1.18%, VSS 1.47% (sensor)
   * - :doc:`grade-attempt-14`
     - not committed (the sampler link's count in the RTL)
     - ``riu`` at 0.833 ns
     - routed; ECO stage failed on one pin
     - +22.4 (router's timer, before the ECO stage)
     - 0
     - +11.3 (FF, router's timer)
     - none
     - not run
     - one pin 325.4 ps against 320 ps behind a BUFx24 (48 um of M3 in a channel)
   * - :doc:`grade-attempt-15`
     - 6ec609b (layout inputs)
     - ``riu`` at 0.833 ns, signed off in both bins
     - GDS; ``riu_1g2`` and ``riu`` sign-off runs with ``--record``
     - +50.3 (top, 1.2 GHz, sign-off); flat +5.6 at 0.833 ns
     - 0
     - +3.3 (FF, sign-off, 1.2 GHz)
     - none
     - 0 judged markers
     - 24,673 top cells; IR of the top VDD 1.15%, VSS 1.40% at 1.2 GHz (sign-off)
   * - :doc:`release-2.0.1-attempt-1`, first layout
     - 8e4acf4
     - ``riu`` with the status fix, 0.833 ns
     - GDS; ``riu_1g2`` sign-off failed ``electrical`` (slew 0.3237 ns on the scan enable's tree)
     - +31.4 (top, 1.2 GHz, sign-off); flat +5.6 at 0.833 ns
     - 0
     - +12.4 (FF, sign-off)
     - none
     - 0 judged markers
     - 25,480 top cells
   * - :doc:`release-2.0.1-attempt-1`, second layout
     - 5a95fde (layout inputs)
     - ``riu`` and ``riu_slice``, signed off in both bins in the working build
     - GDS; all four sign-off runs with ``--record``
     - +31.5 (top, 1.2 GHz, sign-off); flat +5.6 at 0.833 ns
     - 0
     - +12.4 (FF, sign-off)
     - none
     - 0 judged markers
     - 25,480 top cells; IR of the top VDD 1.15%, VSS 1.42% at 1.2 GHz (sign-off)
   * - :doc:`release-2.0.1`, first run
     - d3b6a09
     - both levels, both bins, ``make release``
     - every step but the 1.2 GHz top sign-off, whose ``mutants`` check could not start a bench run
     - +31.5 (top, 1.2 GHz, sign-off); flat +5.6 at 0.833 ns
     - 0
     - +12.4 (FF, sign-off)
     - none
     - 0 judged markers
     - as the second run
   * - :doc:`release-2.0.1`
     - d3b6a09
     - both levels, both bins, ``make release``
     - every step passed; SIGNOFF PASS for all four configurations under the release bars
     - +31.5 (top, 1.2 GHz, sign-off); flat +5.6 at 0.833 ns
     - 0
     - +12.4 (FF, sign-off)
     - none
     - 0 judged markers
     - 115,744 cells (top 25,480); IR of the top VDD 1.15%, VSS 1.42% at 1.2 GHz (sign-off)

Cells are standard cells without taps and end caps (and, once routed, without fill and decap cells). Both
levels are signed off in both speed bins at release 2.0.1: ``make release`` from a clean checkout of commit
d3b6a09 gave SIGNOFF PASS for ``riu_slice``, ``riu_slice_1g2``, ``riu`` and ``riu_1g2`` under the release
bars and passed every own check, the hand-off views, flat timing and the slice-model comparison in both bins
(:doc:`release-2.0.1`); its layout is the second of :doc:`release-2.0.1-attempt-1`. Release 2.0, commit
83f61e0, was signed off the same way (:doc:`release-2.0`); its layout is attempt 15's. All three levels were signed off at release 1.1: ``make release`` from a clean checkout of commit a9ae1e2 gave
SIGNOFF PASS at the slice, the release-1.0.1 top and the ECO's top under the release bars and passed every
own check and the hand-off views (:doc:`release-1.1`). The release before it, 1.0.1, is commit 9438099
(:doc:`release-1.0.1`), and 1.0 before that is commit d967582 (:doc:`release-1.0`).
