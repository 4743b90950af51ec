Release 2.0.1
=============

``make release`` ran on a fresh clone of commit d3b6a09 (d3b6a094c47bb8206b9dd7f08e2015e996e072a6), with ``build/`` an empty folder,
an empty home folder and only the tools' paths in the environment, from 10:40:39 to 11:54:43 UTC on
2026-12-27, and **passed every step**. It built the slice and the top from the checkout to GDS, ran the
sign-off command on both levels in both speed bins with the release bars (``--release``: an open item
fails, and the figures are compared with ``runs/signoff.csv``), each bin's slice before its top, then the
project's own checks, ``make views``, and in each bin the IR drop over both levels, the clock trees, flat
timing on the hand-off SPEFs and the comparison of the slice models with flat timing, with
``SIGNOFF_JOBS=12`` and the Makefile's default core pinning. No bin was named in ``OPEN_BINS``.

.. code-block:: text

   env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... HOME=<empty folder> TMPDIR=/tmp \
     make release SIGNOFF_JOBS=12

.. code-block:: text

   SIGNOFF PASS riu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu_slice_1g2: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS riu_1g2: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan shift riu_slice: PASS (0 failed)
   scan shift riu: PASS (0 failed)
   alarm latency on build/riu/orfs/results/asap7/riu/base/6_final.v: PASS
   SLVT share: PASS 11.31% of standard cells, limit 32%
   views check: every check passed
   flat timing: PASS, 6 sessions                                       (each bin)
   port comparison: PASS, every slice pin within 5 ps of flat timing   (each bin)
   make release: every step passed

The release is commit d3b6a09. Its changes from release 2.0 (83f61e0) are the status copy's stale flag and
the resend after a core data reset in the RTL, the scan shift on the final routed netlists, flat timing's
check of unconstrained endpoints, and the slew ECO stage's view of the scan enable's and test mode's trees.
The layouts are those of the working build in the run record Release 2.0.1 attempt 1: the slice's and the
top's routed DEF are byte for byte the same, and every ``record`` check compared its figures with the rows
that the working build's record runs wrote, and passed (18 items at the slice, 19 at the top, in each
bin). The slice's layout is release 2.0's.

The clean checkout has no lock folder beside it, so the sign-off command's ``lock`` check had nothing to
compare and was not applicable at each level; it passed in the record runs before the release, in the
working tree, where the lock is present.

The status fault
----------------

With ``rst_n`` high for 0.5 to 2 ``clk`` cycles between two assertions of the minimum length, release 2.0
answered reads of ``STATUS``, ``UNIQUE_COUNTn`` and ``BATCH_CYCLES`` OKAY with values from before both
resets: the one-bit epoch flipped twice, no word was sent between the resets, and the fabric's old copy
matched the synchronized epoch again. ``make reset-pair`` fails 128 of 384 cases in each bin on release
2.0's RTL, all with one ``clk`` edge in the gap, the first at 5,415.1 ns (``UNIQUE_COUNT2`` OKAY with
``0x2d``, 3.9 ``hclk`` cycles after the second release). The fabric now marks its copy stale in every cycle
in which it sees the core data reset, until the next word arrives, and the core sends a word after every
core data reset; the test passes all 384 cases in each bin on this commit. Its self-test fails a copy
without the stale flag and a copy without the resend, whose idle reads never complete.

The other bits that judge freshness or ownership were read for the same fault. The start bits
(``start_sent`` in the fabric, ``start_seen`` in the core) allow one ``START`` outstanding, and words
arrive in order, so a copy cannot show a start as handled before it is. The request and acknowledge
toggles of the four handshakes are not reset by the core data reset, and after ``hresetn`` the fabric's
ends stay in reset until the core control reset has been seen to rise and fall. The sensor report's copy
answers only to the fabric reset. None of them can return to an old value unseen.

An earlier run failed
---------------------

A first ``make release`` on another fresh clone of the same commit ran from 09:44:24 to 11:03:10 UTC and
failed one step, the 1.2 GHz top sign-off. Its ``mutants`` check could not start one bench run:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 240 s
           error run: the bench did not start: prlimit: failed to execute
           .../build/signoff/riu_1g2/mutants/bench0/test=reset_core,seed=2.sh: Text file busy
   SIGNOFF FAIL riu_1g2 (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The sign-off command writes each run's script and starts it while running checks side by side; the
script was still held open for writing when it was started. Nothing of the project's was involved, and
the other 28 checks of ``riu_1g2`` passed, ``record`` included. Every other step of that run passed with
the same figures as the run above. It counts as a failed run, and the release rests on the second run,
which was started on a new clone while the first finished its last steps.

Steps
-----

Each step's log ended at (UTC): slice layout 10:42:38, slice sign-off 1.0 GHz 10:47:55, slice sign-off
1.2 GHz 10:53:52, top layout 10:57:32, top sign-off 1.0 GHz 11:14:29, top sign-off 1.2 GHz 11:30:35, own
checks 11:31:47 to 11:32:02, views 11:53:01, 1.0 GHz IR 11:53:03, clock trees 11:53:26, flat timing 11:53:45, slice models 11:53:55, 1.2 GHz IR 11:53:57,
clock trees 11:54:15, flat timing 11:54:33, slice models 11:54:43.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - figures
   * - slice layout
     - done
     - 22,566 cells routed (taps, fill and decap apart), 54.5% of the core by sign-off; views at SS, TT and
       FF timed on the slice's SPEF
   * - slice sign-off, 1.0 GHz (``riu_slice``, ``--release``)
     - SIGNOFF PASS, 28 checks
     - setup +191.1 ps (SS), hold +8.3 ps (FF), worst slew 0.234 ns, IR drop 0.56% on ``VDD``, 44.8 mW at
       TT, coverage 98.8% of lines and 98.7% of branches, mutants 29 of 30 and 20 of 20, 0 judged DRC
       markers (17,196 in stock rules), record compared
   * - slice sign-off, 1.2 GHz (``riu_slice_1g2``, ``--release``)
     - SIGNOFF PASS, 28 checks
     - setup +24.1 ps (SS), hold +8.3 ps (FF), IR drop 0.67% on ``VDD``, 53.4 mW at TT, the same coverage,
       mutants and DRC, record compared
   * - top layout
     - done
     - 25,480 cells routed and 45 macros; the ECO stage's first round found and mended ``load_slew471/A`` on
       the scan enable's tree, and it ended at its fifth round with no pin over its limit; GDS merged with
       each cell once
   * - top sign-off, 1.0 GHz (``riu``, ``--release``)
     - SIGNOFF PASS, 29 checks
     - setup +115.2 ps (``func``, SS), hold +12.4 ps (FF), worst slew 0.2935 ns (at most 0.32), IR drop
       0.96% on ``VDD`` and 1.37% on ``VSS`` (at the sensor), 230.6 mW at TT, coverage 99.1% of lines and
       99.1% of branches, mutants 29 of 30 and 20 of 20, 0 judged DRC markers (296,860 in stock rules),
       ``levels`` reading the 1.0 GHz slice run, record compared
   * - top sign-off, 1.2 GHz (``riu_1g2``, ``--release``)
     - SIGNOFF PASS, 29 checks
     - setup +31.5 ps (``func``, SS, ``uniq_ready`` into ``uniq_data[94]``), hold +12.4 ps (FF, a scan path
       from ``u_sequencer.batch_low_mask[3]`` to ``[12]``), IR drop 1.15% on ``VDD`` (``u_slice1``) and
       1.42% on ``VSS`` (``u_sensor``), 274.7 mW at TT, the bench at 0.833 ns with ``throttle`` released
       after 258 cycles, ``levels`` reading the 1.2 GHz slice run, record compared
   * - scan shift
     - pass
     - each level's final routed netlist (``6_final.odb``): the slice's two chains (2,104 and 2,105 flops),
       the top's nine through the slices (2,679, 2,680, 2,679, 2,680, 2,683, 2,680, 2,679 and 2,673 flops)
       and chain 8 (231 flops), each shifted with 16 bits more than its length; the chain table printed by
       ``make scan-chain-table`` is the integration notes' table
   * - four-state reset
     - pass
     - 528 ``clk`` and 262 ``hclk`` cycles, no unknown value
   * - alarm latency
     - pass
     - the routed top's netlist: rise 3 cycles, fall 3 and 258 cycles at ``HOLD`` 0 and 255
   * - SLVT share
     - pass
     - 11.31% of 115,744 standard cells (13,093 SLVT; top 17.2%, slice 9.6%; at most 32%)
   * - floorplan, slice and top
     - pass
     - 14 of 14 and 34 of 34 items
   * - sensor keep-out
     - pass
     - no cell within 4 um; no M1 to M5 shape over the sensor but 82 onto its own pins
   * - hand-off views
     - pass
     - bundle of 40 files, 38 named with commit d3b6a09 in ``MANIFEST``, with the constraints and slice
       budgets of both bins (18 constraint files); bundle, port budget table, port slack, read-back and the
       GDS checks passed
   * - IR drop over both levels and at the sensor, 1.0 GHz
     - pass
     - summed 1.52% on ``VDD`` (``u_slice1``) and 1.42% on ``VSS`` (``u_slice3``), at most 2.5%; sensor
       pins 0.72% and 1.37%, at most 1.5%
   * - IR drop over both levels and at the sensor, 1.2 GHz
     - pass
     - summed 1.82% on ``VDD`` and 1.70% on ``VSS``; sensor pins 0.72% and 1.42%
   * - clock trees, both bins
     - pass
     - 13 of 13 items in each: slice port registers within 9.2 ps of their mean, the top's within 25.0 ps
       (at most 50 ps, and 41.65 ps in the 1.2 GHz bin), the top balanced to the slices within 35.4 ps (FF)
   * - flat timing, 1.0 GHz
     - pass
     - worst setup +111.0 ps (``func``, SS, top's logic; slices +172.6 ps), worst hold +11.9 ps (FF, in a
       slice; top's logic +12.4 ps), 6 sessions on the hand-off SPEFs; 25 unconstrained endpoints in each
       ``func`` session and none in ``shift``, all 25 the AHB inputs that the allowance lists
   * - flat timing, 1.2 GHz
     - pass
     - worst setup +5.6 ps (``func``, SS, in a slice; top's logic +27.3 ps), worst hold +11.9 ps, 6
       sessions; the same 25 listed unconstrained endpoints in each ``func`` session, none in ``shift``
   * - slice models, both bins
     - pass
     - every slice pin's setup and hold slack within 5 ps of flat timing at SS and FF in both modes, with no
       allowance (largest 4.17 ps at ``u_slice1/base[7]``, shift SS setup)

The test of two close core data resets is part of ``make test`` and not of the release; on this commit it
passes in both bins (384 cases each) and fails 128 cases in each on release 2.0's RTL, as the fix's commit, f50ee3a, records.

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (83f61e0), 1.0 / 1.2 GHz
     - release 2.0.1 (d3b6a09), 1.0 / 1.2 GHz
   * - setup, top (sign-off)
     - +134.0 / +50.3 ps
     - +115.2 / +31.5 ps
   * - hold, top (sign-off, FF)
     - +3.3 ps
     - +12.4 ps
   * - flat timing, setup / hold
     - +107.0 / +4.3 ps and +5.6 / +4.3 ps
     - +111.0 / +11.9 ps and +5.6 / +11.9 ps
   * - worst slew at SS
     - 0.317 ns
     - 0.2935 ns
   * - IR drop of the top, ``VDD`` / ``VSS``
     - 0.96% / 1.35% and 1.15% / 1.40%
     - 0.96% / 1.37% and 1.15% / 1.42%
   * - power at TT, top
     - 230.5 / 274.6 mW
     - 230.6 / 274.7 mW
   * - top cells, routed
     - 24,673
     - 25,480
   * - SLVT share
     - 10.21% of 114,937 cells
     - 11.31% of 115,744 cells
   * - top's chain 8 (``hclk``)
     - 230 flops
     - 231 flops (the stale flag)

The top's synthesis gave 17,259 cells against 16,941, and its setup margin fell by about 19 ps in both
bins, on the same ``uniq_ready`` path into the unique list's data register; the hold margin rose from 3.3
to 12.4 ps. Which of the synthesis or placement differences moved each figure was not traced.

What was not run
----------------

The release runs no simulation of the routed netlist with timing, and neither the locked bench nor
``make reset-pair`` models metastability. DRC is sampled (389 of the top's 1,944 windows). The memories'
timing rests on typical-only views derated 10%.
