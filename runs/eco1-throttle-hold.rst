ECO 1: throttle hold on the release-1.0.1 top
=============================================

Release 1.1 adds ``HOLD`` to ``THROTTLE_MASK`` (interface specification, Throttle hold) as a functional ECO
on the routed top of release 1.0.1 (plan, Release 1.1: throttle hold ECO). ``rtl/``, ``tb/`` and the layout
scripts stay at release 1.0.1. The RTL and bench changes are the patches in ``eco/``, and the stage is
``make eco1-top`` (``flow/riu_eco1/eco.tcl``), which reads the top's ``6_final.odb`` as make has just built
it. This record covers the stage's trials on the release-1.0.1 database and the sign-off run that decided
it, ``signoff run signoff/riu_eco1.toml --record`` on the stage's output at commit d6724ef (2026-12-26,
12:41 to 13:15 UTC, 12 jobs), whose figures are those of ``runs/signoff.csv`` at commit a9ae1e2.

The netlist edit
----------------

The edit was written by hand from the patched RTL. For each new register and each changed one
(``hrdata[15:8]``, ``throttle``), its next state in the patched RTL was written as gates over flop outputs
and ports only, never over the synthesized logic's internal nets: the first trial took the write decode,
the held word's load and the read strobe from the nets that feed ``MASK``'s flops, and on the release
database those cones had another shape (its queries stopped at ``throttle_mask``'s D, driven by a NOR2
where the trial's synthesis had left an AND2). A resynthesis of the base RTL today also gives another
netlist than the one in the release's layout, because synthesis chooses freely where an RTL read can pass
the end of an array (the spine's route store). Sign-off's ``equiv`` proves the edited netlist against the
patched RTL as synthesized by ``make synth-eco1``, and ``rtl`` against the patched RTL itself.

.. list-table::
   :header-rows: 1

   * - register or net
     - next state as edited
   * - ``u_regs.throttle_hold[k]`` (8)
     - ``hresetn & (written ? hwdata[8 + k] : q)``, with ``written`` = ``write_pending`` and held index 11
   * - ``u_settings_handshake.held_data[8 + k]`` (8)
     - ``launch ? hold_next[k] : q``, with ``launch`` = (a ``SENSOR_CTRL`` or ``THROTTLE_MASK`` write, or a
       pending send) and not busy and the link out of reset
   * - ``u_slave.hrdata[8 + k]`` (changed)
     - the old D, or ``hold_next[k]`` when a read of ``THROTTLE_MASK`` loads ``hrdata`` (after a wait or
       directly, with the AHB-Lite decode of a legal word read) under ``hresetn``
   * - ``u_sensor_if.throttle_hold[k]`` (8)
     - ``!reset & (valid ? held_data[8 + k] : q)``, with ``valid`` = request synchronized xor acknowledge
   * - ``u_sensor_if.hold_count[k]`` (8)
     - ``!reset & !MASK & (unmasked ? throttle_hold[k] : count != 0 ? count - 1 : 0)``
   * - ``u_sensor_if.throttle`` (changed)
     - ``!reset & (unmasked | (count != 0 & !MASK))``

Cells added
-----------

180 cells: 32 scan flops (``SDFHx1``) and 148 gates and buffers, all of the RVT threshold, none of the
platform's barred small cells. By kind: 34 ``INVx1``, 32 ``AO22x1``, 25 ``AND2x2``, 9 ``NOR2x1``, 9
``BUFx12f``, 8 ``XNOR2x1``, 8 ``AO21x1``, 6 ``AND3x1``, 6 ``NOR3x1``, 3 ``AND4x1``, 3 ``BUFx4``, 2
``NAND2x1`` and one each of ``OR2x2``, ``XOR2x2`` and ``AOI21x1``. The plan estimated 100 to 150 cells;
the edit has more because it builds the decodes from flops and ports instead of reusing synthesized
logic, and because of the nine drivers of the wires to the mask stage.

- **Control pocket** (fabric flops, write decode, the held word's load, and the read-back by
  ``hrdata[15:8]``): 16 flops and 74 gates around (281.3, 240.4) um and (287.1, 258.0) um, and input
  buffers for ``hwdata[14]`` and ``hwdata[15]`` by their pins at (292.6, 286.6) um, since the base design
  left those inputs unread and without buffers.
- **Sources of the spine wires** (``settings_valid`` and the eight held bits, each a ``BUFx12f``): 10 cells
  at (276.2, 225.0) um.
- **Mask stage** (copies of ``HOLD``, the counter and the gate into ``throttle``): 16 flops and 62 gates
  around (284.1, 32.3) um, beside the sensor's keep-out.

Each cell took the nearest free sites that only fill and decap covered, 4 sites clear of every other cell,
and only the fill and decap under it was removed (218 cells); fill went back into what was left of the gaps.
The pictures mark the new cells (red, flops yellow; existing cells as outlines, fill left out):

.. image:: eco1_pocket.png
   :width: 45%

.. image:: eco1_mask_stage.png
   :width: 45%

Scan and clocks
---------------

The 16 fabric flops are stitched into chain 8 ahead of ``u_regs.throttle_mask``, and the 16 core flops into
chain 4 ahead of ``u_sensor_if.alarm_unmasked``; neither is a synchronizer's second stage (review T14). The
stage traces every chain after the edit: chain 8 now holds 230 of the top's flops (214 before) and chain 4
588 (572), the others are unchanged. Each new flop took the nearest leaf net of its clock that leads back to
the clock port through buffers and inverters only (review T4): 12 fabric flops on ``clknet_leaf_2_hclk`` and 4 on
``clknet_leaf_3_hclk``, 11 core flops on ``clknet_leaf_94_clk`` and 5 on ``clknet_leaf_89_clk``, 2.2 to 5.6
um from the leaf's driver.

Trials
------

The stage ran first on a top built during the release work from an older commit, and then on the
release-1.0.1 database (the release run's build). On the second, each trial was judged by a sign-off run of
the checks in question; ``frozen``, ``structure``, ``equiv`` and ``rtl`` passed from the first run on.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - sign-off result
     - cause and fix
   * - 1
     - queries through the synthesized cones of ``MASK``'s flops
     - none: the stage stopped (``ECO-0004 u_ctrl.u_regs.throttle_mask$_SDFFE_PP0P_/D is driven by
       NOR2x1_ASAP7_75t_R, not AND2*``)
     - the cones had another shape in the release database; the edit was rewritten over flops and ports
   * - 2
     - over flops and ports; ``settings_valid`` an ``XOR2x2`` driving 200 um and nine pins
     - ``electrical`` 10 of 13: 9 pins over the slew limit (``eco1_copy_mux_n_6_cell/A1`` 0.3316 ns, at
       most 0.32), and ``port_buffers``: ``hwdata[14]``, ``hwdata[15]`` meet logic with no buffer; ``lvs``
       5 of 7: 670,367 shapes missing from the GDS; setup +51.9 ps, hold +11.5 ps
     - the merge read the technology file, whose LEF paths count from the release DEF's folder, for a DEF
       in another folder, so it dropped every via; the stage now writes a copy with absolute paths. Input
       buffers were added by the pins
   * - 3
     - ``BUFx4`` at each end of the valid wire
     - ``electrical``: 1 pin over, the far buffer's input at 0.3991 ns (SS), 0.3511 (TT), 0.3264 (FF)
     - a repeater halfway had no place: the channel between slices 1 and 2 has no rows from y = 34.83 to
       213.03 um (``ECO-0011 no free place within 40 um of (280.125, 128.655)``); the nine wires are driven
       by ``BUFx12f`` at the pocket instead
   * - 4
     - ``BUFx12f`` drivers
     - ``electrical`` 13 of 13, ``slack`` 36 of 36: setup +51.3 ps, hold +11.5 ps
     - kept; the sizes are the stage's repair of the new cells' timing, made in its script

In trial 4 the stage still marked the nets that it did not touch as ``dont_touch`` around detailed routing;
the count of moved nets was the same with and without it (336 both), so it was taken out.

Routing
-------

The stage routes in one incremental session: global routing of the 242 new nets and of the 60 existing
nets that gained or lost a pin (their wires removed first), with the top's own layers and capacities and no
rounds that move other nets' guides (``-congestion_iterations 0``), then detailed routing. Detailed routing
may still move wires of other nets to reach the new pins (the router keeps sound wires but may move them
to make way), and it did so near the mask stage, where the top's routing is tightest (review T12):

.. list-table:: Existing nets with other wires than in the release-1.0.1 DEF (60 of them gained or lost a pin)
   :header-rows: 1

   * - stage settings
     - nets
   * - global routing free to reroute nets around its overflow (``GRT-0752``: 238 new nets left an overflow
       of 43), 176 new cells, no spacing between them
     - 398 (sign-off ``nets_rerouted`` 574 with the new nets)
   * - the same with ``-allow_congestion``
     - 398
   * - the top's layers and capacities (``set_routing_layers``, the flow's layer adjustments)
     - 453
   * - no overflow rounds (``-congestion_iterations 0``), cells 4 sites apart
     - 336
   * - 180 new cells (trial 4), cells 0, 4 and 10 sites apart
     - 412, 326, 321
   * - the mask-stage group moved 15 um east or 20 um west of the mask stage
     - 557, 450

By place, the moved nets lie mostly in the strip south of the slices between x = 220 and 300 um (about 270
of them), where the sensor's keep-out and the channel's wires meet, and about 40 in the pocket. Their moves
are local detours of a few tracks by the new pins. We kept the cells 4 sites apart and the group by the mask
stage, as the plan places it; moving the group away made it worse.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS riu_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check against the release-1.0.1 routed top (``build/riu/orfs/results/asap7/riu/base/6_final.def``),
keeping ports, pins, pin order, outline and placement with no exception (review T2), and the ECO's goals:

.. code-block:: text

   frozen pass ports | 0 changes
   frozen pass pins | 0 changes
   frozen pass pin_order | 0 changes
   frozen pass outline | 0 changes
   frozen pass placement | 0 changes
   goals pass cells_moved | 0 (at most 0)
   goals pass cells_added | 180 (at most 300)
   goals pass bench_throttle_release_cycles/min | 258 (at least 258)
   goals pass bench_throttle_release_cycles/max | 258 (at most 258)

Recorded with them: ``cells_removed`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 506 (the 180 new nets,
the 60 that gained or lost a pin, and 266 that detailed routing moved, above). Equivalence, against the
patched RTL synthesized by ``make synth-eco1`` and against the patched RTL itself:

.. code-block:: text

   equiv pass registers | 4793 of 4793 registers' next states proved equal to the synthesised netlist
   equiv pass clocks | 4793 of 4793 registers' clocks and edges proved equal to the synthesised netlist
   equiv pass resets | 4793 of 4793 registers' resets and sets proved equal to the synthesised netlist
   equiv pass outputs | 233 of 233 outputs proved equal to the synthesised netlist
   rtl pass registers | 4793 of 4793 registers' next states proved equal to the RTL

Both compare with ``scan_en`` at 0. The bench's twelve runs pass on the RTL, on the synthesized netlist and
on the ECO's routed netlist (``gatesim``, four start states each), with ``FIGURE throttle_release_cycles
258`` and ``FIGURE alarm_cycles 3``. Coverage of the patched RTL is 99.09% of lines and 98.83% of branches,
and the mutants check catches 29 of 30 (20 of 20 in control logic); the survivor is the top's known one in
the ingress queue's lane ranking. DRC judged no marker on its draw of 389 of the die's 1,944 windows of 10 um. Placed by
the window finder of ``scripts/drc_seeds.py``, the draw holds all 11 windows that hold a new cell, and 73 of
the 89 windows that a wire of a changed existing net passes through; the other 16 were not checked. LVS
traced 26,460 nets with no open or short.

Worst slack of the top in each mode and corner, release 1.0.1's top (``signoff run signoff/riu.toml
--record`` at commit d6724ef) against the ECO's, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``func`` SS
     - +53.1
     - +51.3
     - +28.4
     - +23.2
   * - ``func`` TT
     - +155.9
     - +156.1
     - +18.6
     - +18.2
   * - ``func`` FF
     - +206.0
     - +205.9
     - +12.6
     - +11.5
   * - ``shift`` SS
     - +598.7
     - +598.6
     - +28.4
     - +23.2
   * - ``shift`` TT
     - +724.2
     - +708.9
     - +18.6
     - +18.2
   * - ``shift`` FF
     - +791.8
     - +770.3
     - +12.6
     - +11.5

The worst hold path at SS and TT is now new: ``hresetn`` to ``u_ctrl.u_regs.throttle_hold[0]``, an input
whose budget starts at the clock edge. At FF the worst hold path is the existing scan path from
``u_regs.status_copy[57]`` to ``u_regs.sensor_trim[2]``/SI in the pocket, 1.1 ps worse than before: the
capturing flop sits on ``clknet_leaf_2_hclk``, which now also clocks 12 new fabric flops (review T13). The worst setup path at SS (``uniq_ready`` to
``u_spine_unique.allocated[1]``), which the ECO did not touch, lost 1.8 ps; which change of wiring or
coupling moved it was not traced. In ``shift`` mode at TT
and FF the worst setup path is now the new path from ``held_data[8]`` to the core's copy, which the
functional constraints time as a crossing with a 1 ns bound. The output budgets lost at most 3.6 ps (``edge_valid``, +73.0 at SS).

The tightest new figure is the slew at the far end of the valid strobe's wire to the mask stage,
``eco1_settings_valid_local_cell/A`` at 0.317 ns at SS against the limit of 0.32 (the held bits' wires,
with one load each, are below it). The channel has no rows for a repeater, and the stage does not route the
wire on a chosen layer; a later change to the ECO could give it M6 and M7.

Not run in this record: the project's own checks, the hand-off views, flat timing and the slice-model
comparison on the ECO's top, which ``make release`` runs (run record Release 1.1).
