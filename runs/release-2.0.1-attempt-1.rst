Release 2.0.1 attempt 1: the status fix laid out, and the scan enable's slew
===========================================================================

Release 2.0.1 changes the top's RTL (the status copy's stale flag and the resend after a core data reset)
and three checks, so both levels were built again in a working build from commit 8e4acf4: the slice from its
unchanged RTL and the top with the fix, with the Makefile's settings (8 threads, ``LAYOUT_BIN`` 1g2). The
slice came out as release 2.0's: the sign-off figures of ``riu_slice`` and ``riu_slice_1g2`` equal the rows
of ``runs/signoff.csv`` to the last digit. Synthesis of the top gave 17,259 cells against release 2.0's
16,941, and the routed top 25,480 cells against 24,673.

First layout
------------

The first sign-off of ``riu_1g2`` on it (run before the slice runs, so ``power``, ``ir`` and ``levels``
could not read the slice's report) failed one real item:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew471/A 0.3237 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew471/A 0.3237 ns (at most 0.32)

``load_slew471`` is a buffer on the scan enable's tree: its input net is driven by a ``BUFx2`` and feeds a
slice's ``scan_en`` pin, eleven SE pins and two buffers. The top's slew ECO stage had ended with no pin over
its limit, because it reads the functional constraints, which hold ``scan_en`` and ``test_mode`` at 0, and
the timer leaves constant nets out of its slew check. Sign-off checks every pin's slew in both modes.
Release 2.0's record gives its worst slew, 0.317 ns, without the pin; whether it lay on this tree was not
checked.

Fix: the stage releases the two constants (``unset_case_analysis``) before it looks for misses (commit
5a95fde). Run again from the routed database, its first round found the pin over the limit and upsized
the driver; round 2 had no pin over, and the stage ended at round 5 as before, with ``remap5938/A2`` still
above the 270 ps target behind the largest inverter.

Second layout
-------------

Every sign-off and own check passed in the working build, the sign-offs with ``--record``, which wrote the
top's rows of ``runs/signoff.csv`` (the slice's rows came out unchanged):

.. code-block:: text

   SIGNOFF PASS riu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riu_slice_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS riu_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS riu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - first layout
     - second layout
   * - worst slew at SS
     - 0.317 ns
     - 0.3237 ns (``load_slew471/A``)
     - 0.2935 ns (``remap5938/A2``)
   * - top setup, 1.2 GHz / 1.0 GHz (sign-off)
     - +50.3 / +134.0 ps
     - +31.4 ps / not run
     - +31.5 / +115.2 ps (``uniq_ready`` into ``uniq_data[94]``)
   * - top hold (FF)
     - +3.3 ps
     - +12.4 ps
     - +12.4 ps (a scan path in ``u_sequencer``)
   * - flat timing, 1.2 GHz, setup / hold
     - +5.6 / +4.3 ps
     - +5.6 / +11.9 ps
     - +5.6 / +11.9 ps
   * - flat timing, 1.0 GHz, setup / hold
     - +107.0 / +4.3 ps
     - not run
     - +111.0 / +11.9 ps
   * - IR drop of the top, 1.2 GHz, ``VDD`` / ``VSS``
     - 1.15% / 1.40%
     - not run
     - 1.15% / 1.42% (``u_sensor``)
   * - power at TT, 1.2 GHz / 1.0 GHz
     - 274.6 / 230.5 mW
     - not run
     - 274.7 / 230.6 mW
   * - SLVT share
     - 10.21% of 114,937 cells
     - not counted
     - 11.31% of 115,744 cells (top 17.2%)

Flat timing's only unconstrained endpoints are the 25 ignored AHB inputs in the functional mode, in every
corner of both bins; the allowance lists them. The scan shift passed on both routed netlists: the slice's
two chains of 2,104 and 2,105 flops and the top's nine of 2,673 to 2,683 flops and 231 in chain 8. The
alarm latency (3 and 258 cycles), the four-state reset, the floorplans (14 and 34 items), the keep-out, the
clock trees (13 items in each bin), IR over both levels (summed 1.52% on ``VDD`` and 1.42% on ``VSS`` at 1.0 GHz, 1.82% and 1.70% at
1.2 GHz; the sensor's pins 0.72% and 1.37%, and 0.72% and 1.42%) and the slice
models against flat timing (largest difference 4.17 ps, no allowance) passed. These are the working build's
figures; the release run repeats every step from a clean checkout.
