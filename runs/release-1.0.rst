Release 1.0
===========

``make release`` ran on a fresh clone of commit d967582 (d967582ce81d6cc49ce1d571b4139a3b74c3e4a4), with
``build/`` an empty folder, an empty home folder and only the tools' paths in the environment, from 19:40:33
to 21:12:42 UTC, and **passed every step**. It built both levels from the checkout to GDS (the top's ECO stage
included), ran the sign-off command on each level with the release bars (``--release``: an open item fails,
and the figures are compared with ``runs/signoff.csv``), then the project's own checks and ``make views``,
with ``SIGNOFF_JOBS=13`` and the Makefile's default core pinning:

.. code-block:: text

   env -i PATH=... FLOW_HOME=... PDK_ROOT=... PDK=... PYTHON_EXE=... HOME=<empty folder> TMPDIR=/tmp \
     make release SIGNOFF_JOBS=13

.. code-block:: text

   SIGNOFF PASS riu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   views check: every check passed
   make release: every step passed

The release is commit d967582. An earlier ``make release`` on commit 8f3d02d gave the same verdicts and
figures but failed its last step, ``make views``, on a defect of the port-slack check (An earlier release
run, below). Between the two commits only that check and documents changed; the layouts, netlists and
every figure below are the same in both runs.

Each step's log ended at (UTC): slice layout 19:43:46, slice sign-off 19:53:09, top layout 20:01:10, top
sign-off 20:39:31 (its ``drc`` check took 2,293 s of it), own checks 20:41:34 to 20:43:13, views 21:12:42.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - figures
   * - slice layout
     - done
     - 22,451 cells routed (taps, fill and decap apart), 52.7% of the die; views at SS, TT and FF
   * - slice sign-off (``--release``)
     - SIGNOFF PASS, 29 checks
     - setup +43.2 ps, hold +7.1 ps (FF), IR drop 0.56% and 0.53%, insertion 155.9 to 175.8 ps at SS, 0
       judged DRC markers (16,221 in 12 stock rules, 47 of 234 windows), die 22,132 um2 (goal at most
       22,140), record compared 17 of 17
   * - top layout
     - done
     - 25,114 cells routed, 9 macros; ECO stage: 1, 0 and 0 pins over the slew limit in three rounds
   * - top sign-off (``--release``)
     - SIGNOFF PASS, 30 checks
     - setup +61.9 ps (``func``, SS), hold +13.6 ps (FF), port registers within 13.9 ps of their mean (at most
       50), clock-pin slew 27.7 ps at TT (at most 60), worst slew 0.301 ns (at most 0.32), IR drop 1.43%
       on ``VDD`` and 1.22% on ``VSS``, 229.9 mW at TT, coverage 99.1% of lines and 98.8% of branches,
       mutants 29 of 30 and 20 of 20, 0 judged DRC markers (303,610 in 15 stock rules, 389 of 1,944
       windows), die 189,041 um2 (goal at most 189,100), record compared 18 of 18
   * - scan shift
     - pass
     - every chain of both levels, 2 in the slice and 9 at the top (2,677 flops on the longest)
   * - four-state reset
     - pass
     - 528 ``clk`` and 262 ``hclk`` cycles, no unknown control output
   * - SLVT share
     - pass
     - 5.80% of 114,918 cells (at most 32%)
   * - floorplan, slice and top
     - pass
     - 14 of 14 and 34 of 34 items; slice utilization 52.7%; channels 11.88 um
   * - flat timing
     - pass
     - worst setup +38.6 ps (``func``, SS), worst hold +13.1 ps (FF), 6 sessions (below)
   * - sensor keep-out
     - pass
     - no cell within 4 um; no M1 to M5 shape over the sensor but 82 onto its own pins
   * - IR drop over both levels and at the sensor
     - pass
     - 2.00% on ``VDD`` and 1.75% on ``VSS`` (at most 2.5%); sensor pins 0.49% and 1.11% (at most 1.5%)
   * - clock trees
     - pass
     - slice 155.9 to 175.8 ps at SS (175 +- 25), top port registers within 16.7 ps of their mean, top
       balanced to the slices within 41.7 ps (at most 50), 13 of 13 items
   * - hand-off views
     - pass
     - bundle of 32 files with ``MANIFEST`` and ``SHA256SUMS``; bundle, port budget table, port slack,
       read-back and GDS checks passed (below)

The hand-off views
------------------

``make views`` wrote the bundle in ``build/handoff/`` and passed every one of its checks. Every port of both
levels has its LEF and Liberty pin, every port with a functional-mode path has its arc, 22,460 slice and
25,123 top instances link to their LEF masters and Liberty cells at each corner, both GDS files hold their
one top cell and every cell of their netlists, and the slice inside the top's GDS equals the slice's GDS.
The constraints written from the final databases reproduce the project's port slacks and sign-off's:

.. code-block:: text

   bundle: 34 files, 32 in MANIFEST, 33 checksums, 12 constraint files
   bundle check: PASS
   port budget table: PASS, doc/integration.rst matches the slice's constraints
   riu_slice func SS: 600 port paths, largest difference 0.000 ps; worst setup 185.0 ps project, 185.0 ps
     written (rst_n); worst hold 34.9 ps project, 34.9 ps written (scan_in[1]); sign-off: 600 port paths
     compared, largest difference 0.000 ps
   riu_slice func FF: 600 port paths, largest difference 0.000 ps; worst setup 278.1 ps project, 278.1 ps
     written (rst_n); worst hold 7.1 ps project, 7.1 ps written (scan_in[1]); sign-off: 600 port paths
     compared, largest difference 0.000 ps
   riu func SS: 833 port paths, largest difference 0.000 ps; worst setup 61.9 ps project, 61.9 ps written
     (edge_ready); worst hold 34.5 ps project, 34.5 ps written (hwrite); sign-off: 784 port paths compared,
     largest difference 0.000 ps
   riu func FF: 833 port paths, largest difference 0.000 ps; worst setup 236.3 ps project, 236.3 ps written
     (edge_ready); worst hold 13.8 ps project, 13.8 ps written (hwrite); sign-off: 787 port paths compared,
     largest difference 0.000 ps
   riu shift SS: 834 port paths, largest difference 0.000 ps; worst setup 1004.9 ps project, 1004.9 ps
     written (hresetn); worst hold 34.5 ps project, 34.5 ps written (hwrite); sign-off: 783 port paths
     compared, largest difference 0.000 ps
   port slack check: PASS, every port path within 1.0 ps
   read-back check: PASS
     all geometry lies inside the LEF's 124.2 x 178.2 um outline
   GDS check riu_slice.gds: PASS
     geometry reaches up to 0.023 um past the LEF's 532.44 x 355.05 um outline, on layers 10/0 16/0 18/0
     19/0 19/251 20/0 20/251 21/0 25/0 30/0 35/0 40/0 45/0 50/0 7/0 90/0 90/251
     247 cells under riu_slice hold some shapes twice
   GDS check riu.gds: PASS
   views check: every check passed

(Lines are wrapped; the other seven mode and corner lines are alike, each with a largest difference of 0.000
ps.) The ``MANIFEST`` names commit d967582 for each of the bundle's 32 files, and ``SHA256SUMS`` holds their
checksums. Of the 247 cells that hold some shapes twice in the top's GDS, 238 are standard cells and 9 are
via cells: the merge adds the slice's copy of each to the kit's, with the same shapes. The check reports the
doubled shapes and the 0.023 um reach and does not fail on them (integration notes, Known limits).

An earlier release run
----------------------

``make release`` on a fresh clone of commit 8f3d02d, in the same way, from 17:05:54 to 18:44:35 UTC, gave the
same two verdicts and passed every own check, but failed its last step:

.. code-block:: text

   SIGNOFF PASS riu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS riu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make release: failed steps:
   views

``make views`` wrote the whole bundle, and its bundle, read-back and GDS checks passed. The port-slack check
failed on three rows:

.. code-block:: text

   FAIL riu shift SS: hresetn setup slack 1004.940 ps here, 6491.146 ps at sign-off
   FAIL riu shift TT: hresetn setup slack 1280.408 ps here, 6621.210 ps at sign-off
   FAIL riu shift FF: hresetn setup slack 1433.687 ps here, 6687.821 ps at sign-off

The written constraints agreed with the project's on every port path (largest difference 0.000 ps). The
failure was in the comparison with sign-off's own table: sign-off lists an endpoint once for each
startpoint that it keeps, and the check took the last row of an endpoint instead of its worst. At
``u_ctrl.u_slave.hrdata[0]`` in the shift mode sign-off lists 712.7 ps from the status handshake's held word
and 6,491.1 ps from ``hresetn`` on the ``hclk`` path, while the bundle's worst path from ``hresetn`` there is
the crossing under its 5 ns delay limit (1,004.9 ps). With the worst row of each endpoint (commit fc56c8c),
such a path is compared only where sign-off's worst path at its endpoint starts at the same port.

``make views`` then ran again on the same build with the mended check, on a clean checkout of fc56c8c (a
fast-forward of the run's clone that changes only that script), from 18:47:42 to 19:22:16 UTC, and passed every check:

.. code-block:: text

   bundle check: PASS
   port budget table: PASS, doc/integration.rst matches the slice's constraints
   riu shift SS: 834 port paths, largest difference 0.000 ps; worst setup 1004.9 ps project, 1004.9 ps
     written (hresetn); worst hold 34.5 ps project, 34.5 ps written (hwrite); sign-off: 783 port paths
     compared, largest difference 0.0
   port slack check: PASS, every port path within 1.0 ps
   read-back check: PASS
   GDS check riu_slice.gds: PASS
   GDS check riu.gds: PASS
   views check: every check passed

Its ``MANIFEST`` named commit fc56c8c for each of the bundle's 32 files.

That check's fix (commit fc56c8c) is the only change to the flow and checks between commit 8f3d02d and the
release, commit d967582; the other commits changed documents and run records only.

Layouts
-------

Both levels' routed DEFs and netlists are byte for byte those of the earlier release run (commit 8f3d02d) and
of the working builds from which the sign-off record (commit 8f3d02d) and the DRC draws below were made, and
both GDS files are the same record for record as the earlier run's but for their write dates. The top's ECO stage found 1 pin over the slew limit of 320 ps and 5 over its 300 ps
target on the routed top, upsized their drivers, and ended after three rounds with none over the limit and
one pin at 301 ps, over the target only.

Against the last release candidate (run record First sign-off from a clean checkout, commit e649a51), the
relabel change of review P2 puts the tag compare and the store search on the queue's release path. The
slice's worst setup path at SS now runs from a table register file's read (240 ps of clock to output, a
typical-only view derated 10%) through the tag compare and the stall decision, whose 16-load AND gate is the
slowest gate stage (58 ps), into ``u_relabel.probe_set``; the slice's setup slack went from +62.1 to +43.2
ps at sign-off, and its hold slack at FF from +11.2 to +7.1 ps. Global routing of the top ended with one
M4 gcell edge over capacity (none before), and its tightest area moved next to the sensor (271 to 274 um,
28 to 31 um), at 117% of what detailed routing can fill, as before; detailed routing and sign-off's
``routing`` check are clean. The top's SLVT share rose from 5.3% to 11.9% of its cells after repair at
global routing; over both levels it is 5.8%, against at most 32%.

Flat timing
-----------

``make flat-timing`` links the top's final netlist with the slice's in all four instances and reads each
level's SPEF. The worst path of each mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup: start, end, slack
     - what limits it
     - hold: start, end, slack
     - what limits it
   * - ``func``, SS
     - ``u_slice0/u_table.g_bank[1].u_bank.u_macro`` to ``u_slice0/u_relabel.probe_set[7]``, +38.6
     - the table register file's read (240 ps) and the tag compare and stall decision of the relabel
       lanes, with a 16-load AND gate (58 ps)
     - ``u_spine_forward.slice_key_data[85]`` to ``u_spine_forward.landing_key[85]`` (scan input), +31.0
     - one hold buffer (28 ps) on the scan hop between neighbouring flops
   * - ``func``, TT
     - ``edge_ready`` (input) to ``u_spine_reassembly.edge_data[23]``, +170.2
     - the 500 ps input budget, then a 64-load buffer that fans ``edge_ready`` out to the output
       register's enables
     - ``hwrite`` (input) to ``u_ctrl.u_slave.held_write``, +20.0
     - the 0 ps minimum input delay against the pocket's ``hclk`` arrival; one input buffer and one gate
   * - ``func``, FF
     - ``edge_ready`` to ``u_spine_reassembly.edge_data[23]``, +224.4
     - as at TT
     - ``u_slice0/u_store.pending_offset[5]`` to ``u_slice0/u_store.g_entry[2].offset_held[8]``, +13.1 (the same path in the other slices is as close)
     - a short path inside a slice's overflow store, against the skew of the slice's own tree
   * - ``shift``, SS
     - ``u_ctrl.u_report_handshake.held_data[8]`` (``clk``) to ``u_ctrl.u_regs.irq`` (``hclk``), +689.8
     - the 1 ns bound on the crossing of the report handshake's held word
     - ``u_spine_forward.slice_key_data[85]`` to ``u_spine_forward.landing_key[85]``, +31.0
     - as in ``func`` at SS
   * - ``shift``, TT
     - as at SS, +789.1
     - as at SS
     - ``hwrite`` to ``u_ctrl.u_slave.held_write``, +20.0
     - as in ``func`` at TT
   * - ``shift``, FF
     - as at SS, +842.5
     - as at SS
     - ``u_slice0/u_store.pending_offset[5]`` to ``u_slice0/u_store.g_entry[2].offset_held[8]``, +13.1 (the same path in the other slices is as close)
     - as in ``func`` at FF

The sensor's interface, worst slack in ps (``func``; the ``shift`` figures are the same for hold and 9 ns
larger for setup):

.. list-table::
   :header-rows: 1

   * - corner
     - into ``enable``, setup / hold
     - into ``trim``, setup / hold
     - out of ``alarm``, setup / hold
     - out of ``code``, setup / hold
   * - SS
     - +428.0 / +199.1
     - +417.7 / +173.3
     - +477.8 / +355.5
     - +352.5 / +374.7
   * - TT
     - +542.7 / +123.9
     - +538.0 / +101.8
     - +532.5 / +332.4
     - +428.6 / +363.7
   * - FF
     - +610.4 / +80.3
     - +606.8 / +60.7
     - +881.4 / +29.3
     - +786.5 / +67.7

Alarm latency
-------------

The bench's ``alarm`` run gives 3 ``clk`` cycles from the sensor's alarm rising to ``throttle`` rising on the
RTL (sign-off's ``bench`` figure ``bench_alarm_cycles=3``) and on the final routed netlist of ``riu``
(sign-off's ``gatesim`` runs the same bench on it: ``FIGURE alarm_cycles 3`` in each of its runs of the
``alarm`` test, from ones and three random starts). Slack of each flop stage from the sensor's ``alarm`` pin
to the ``throttle`` port, ``func``, in ps (setup / hold):

.. list-table::
   :header-rows: 1

   * - corner
     - sensor ``alarm`` to capture flop
     - capture to mask stage
     - mask stage to ``throttle`` flop
     - ``throttle`` flop to the port
   * - SS
     - +477.8 / +355.5
     - +476.5 / +392.9
     - +785.7 / +108.2
     - +142.4 / +141.4
   * - TT
     - +532.5 / +332.4
     - +612.5 / +286.0
     - +849.0 / +66.5
     - +228.6 / +102.8
   * - FF
     - +881.4 / +29.3
     - +686.5 / +222.2
     - +882.1 / +42.5
     - +270.3 / +71.7

DRC coverage
------------

The sign-off command's DRC checks a drawn sample of each die's 10 um windows. ``make drc-seeds
DRC_SEEDS="11 12 13 14"`` ran four further draws at each level on the same layouts (the working build of
commit 8f3d02d, whose DEFs and GDS equal the release's, as above), each with its own ``--out``, and
``scripts/drc_seeds.py`` tabulated them with the sign-off run's own draw (seed 0). No draw has a judged
marker. The stock-rule markers are those that the command does not judge, since stock blocks break them too.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - windows
     - judged markers
     - markers of stock rules (not judged)
   * - ``riu_slice``
     - 0 (sign-off run)
     - 47 of 234
     - 0
     - 16,221 in 12 rules
   * - ``riu_slice``
     - 11
     - 47 of 234
     - 0
     - 16,787 in 11 rules
   * - ``riu_slice``
     - 12
     - 47 of 234
     - 0
     - 17,007 in 11 rules
   * - ``riu_slice``
     - 13
     - 47 of 234
     - 0
     - 17,553 in 11 rules
   * - ``riu_slice``
     - 14
     - 47 of 234
     - 0
     - 17,240 in 12 rules
   * - ``riu``
     - 0 (sign-off run)
     - 389 of 1944 (35 off the die)
     - 0
     - 303,610 in 15 rules
   * - ``riu``
     - 11
     - 389 of 1944 (39 off the die)
     - 0
     - 296,176 in 15 rules
   * - ``riu``
     - 12
     - 389 of 1944 (30 off the die)
     - 0
     - 306,356 in 15 rules
   * - ``riu``
     - 13
     - 389 of 1944 (40 off the die)
     - 0
     - 298,822 in 15 rules
   * - ``riu``
     - 14
     - 389 of 1944 (35 off the die)
     - 0
     - 303,867 in 15 rules

The stock-rule counts by rule, as ``scripts/drc_seeds.py`` wrote them (``build/drc_seeds/summary.md``):

.. code-block:: text

   | level | seed | windows | judged markers | stock markers by rule | drc check |
   |---|---|---|---|---|---|
   | riu_slice | 0 | 47 of 234 | 0 | 16221: GATE.S.1 11, LIG.LISD.S.7 438, LIG.S.4-5 1804, M1.S.2 1816, M4.S.3 8, M4.S.4 4, M4.S.5 698, M5.S.5 98, V0.S.1 114, V2.M3.AUX.2 2402, V4.M5.AUX.2 5210, V5.M6.AUX.2 3618 | pass |
   | riu_slice | 11 | 47 of 234 | 0 | 16787: LIG.LISD.S.7 264, LIG.S.4-5 1811, M1.S.2 1872, M4.S.3 12, M4.S.4 2, M4.S.5 768, M5.S.5 118, V0.S.1 80, V2.M3.AUX.2 2554, V4.M5.AUX.2 5366, V5.M6.AUX.2 3940 | pass |
   | riu_slice | 12 | 47 of 234 | 0 | 17007: LIG.LISD.S.7 68, LIG.S.4-5 1910, M1.S.2 1963, M4.S.3 13, M4.S.4 3, M4.S.5 867, M5.S.5 106, V0.S.1 21, V2.M3.AUX.2 2623, V4.M5.AUX.2 5479, V5.M6.AUX.2 3954 | pass |
   | riu_slice | 13 | 47 of 234 | 0 | 17553: LIG.LISD.S.7 580, LIG.S.4-5 1940, M1.S.2 1985, M4.S.3 7, M4.S.4 3, M4.S.5 783, M5.S.5 112, V0.S.1 151, V2.M3.AUX.2 2626, V4.M5.AUX.2 5442, V5.M6.AUX.2 3924 | pass |
   | riu_slice | 14 | 47 of 234 | 0 | 17240: GATE.S.1 11, LIG.LISD.S.7 476, LIG.S.4-5 1881, M1.S.2 1934, M4.S.3 9, M4.S.4 3, M4.S.5 749, M5.S.5 114, V0.S.1 132, V2.M3.AUX.2 2528, V4.M5.AUX.2 5329, V5.M6.AUX.2 4074 | pass |
   | riu | 0 | 389 of 1944 (35 off the die) | 0 | 303610: GATE.S.1 462, LIG.LISD.S.7 583, LIG.S.4-5 6581, M1.S.2 7225, M4.S.3 38, M4.S.4 26, M4.S.5 2959, M5.S.5 1147, V0.S.1 160, V1.S.4 3, V2.M3.AUX.2 16418, V4.M5.AUX.2 38855, V5.M6.AUX.2 24391, V6.M7.AUX.2 33351, V7.M8.AUX.2 171411 | pass |
   | riu | 11 | 389 of 1944 (39 off the die) | 0 | 296176: GATE.S.1 495, LIG.LISD.S.7 215, LIG.S.4-5 6466, M1.S.2 7084, M4.S.3 33, M4.S.4 23, M4.S.5 2881, M5.S.5 1147, V0.S.1 76, V1.S.4 4, V2.M3.AUX.2 15730, V4.M5.AUX.2 37519, V5.M6.AUX.2 23722, V6.M7.AUX.2 32021, V7.M8.AUX.2 168760 | pass |
   | riu | 12 | 389 of 1944 (30 off the die) | 0 | 306356: GATE.S.1 451, LIG.LISD.S.7 708, LIG.S.4-5 6627, M1.S.2 7253, M4.S.3 33, M4.S.4 21, M4.S.5 2894, M5.S.5 1096, V0.S.1 204, V1.S.4 4, V2.M3.AUX.2 16032, V4.M5.AUX.2 38633, V5.M6.AUX.2 23349, V6.M7.AUX.2 33171, V7.M8.AUX.2 175880 | pass |
   | riu | 13 | 389 of 1944 (40 off the die) | 0 | 298822: GATE.S.1 462, LIG.LISD.S.7 542, LIG.S.4-5 6908, M1.S.2 7542, M4.S.3 50, M4.S.4 26, M4.S.5 2990, M5.S.5 1214, V0.S.1 156, V1.S.4 4, V2.M3.AUX.2 15638, V4.M5.AUX.2 37665, V5.M6.AUX.2 24378, V6.M7.AUX.2 32271, V7.M8.AUX.2 168976 | pass |
   | riu | 14 | 389 of 1944 (35 off the die) | 0 | 303867: GATE.S.1 462, LIG.LISD.S.7 1150, LIG.S.4-5 6845, M1.S.2 7454, M4.S.3 49, M4.S.4 27, M4.S.5 2972, M5.S.5 1223, V0.S.1 317, V1.S.4 4, V2.M3.AUX.2 16068, V4.M5.AUX.2 38320, V5.M6.AUX.2 24811, V6.M7.AUX.2 32897, V7.M8.AUX.2 171268 | pass |
   
   | level | runs | windows on the die in the union | share of the die's area |
   |---|---|---|---|
   | riu_slice | 0, 11, 12, 13, 14 | 103 of 234 | 44.0% |
   | riu | 0, 11, 12, 13, 14 | 906 of 1608 | 56.3% |

Together the five draws checked 103 of the slice's 234 windows (44.0% of its area) and 906 of the 1,608
windows on the top's die (56.3%). The other windows were not checked. Each top draw took 48 to 60 minutes on
seven cores, and each slice draw about 10 minutes on four.

What was not run
----------------

- The sign-off command's DRC runs on drawn windows only (above); no full-die DRC was run.
- ``make test`` (continuous integration) and ``make model`` are not part of ``make release``. Continuous
  integration runs ``make test`` on each landed commit. ``make model`` ran on the same clean checkout of
  d967582 after the release run's sign-off steps (as it had on 8f3d02d): the relabel model explored 994,040
  states and the dedup model 1,082,511, with no error.
- The DRC draws of seeds 11 to 14 ran on the working build of commit 8f3d02d, whose layouts equal the
  release's (Layouts, above); they were not run again on the release run's build.
- The commits after d967582 change documents and run records and add tests: commit 1201707 a directed
  test at the slice's ports (``make slice-dedup``), commit 15f733f the ``route_full`` run of the
  top-level bench (``make route-full``), each with its self-test, in ``make test``. The flow reads none of
  them. The sign-off command reads the top-level bench file, to which 15f733f adds that run; sign-off runs
  its twelve other runs, and the continuous integration run of commit 15f733f gave the release's bench,
  coverage and mutant figures again (``bench_batch_cycles`` 4,536, 99.1% of lines, 98.8% of branches,
  29 of 30 and 20 of 20 mutants). The release run ran neither new test.
- The Monte Carlo of review P2 is in its own record (Relabel stall Monte Carlo and cycle tie), not in this run.
