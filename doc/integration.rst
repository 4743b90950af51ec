Gregale-RIU integration notes
=============================

Gregale-RIU is delivered as one hardened block, ``riu``, an L-shaped die with its northeast corner left free
for the tile's router (outline in the Gregale-RIU implementation plan, Floorplan). It contains the four
``riu_slice`` partitions and the droop and thermal sensor. These notes say what the accelerator tile must provide and
what it receives. The ports and registers are specified in the Gregale-RIU interface specification, and the
design in the Gregale-RIU implementation plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source in the tile
     - functional
     - scan shift
     - pin
   * - ``clk``
     - the accelerator's core clock
     - 1.0 GHz
     - 100 MHz from the tester
     - west edge, south end of the hub's face
   * - ``hclk``
     - the control fabric's clock
     - 500 MHz
     - 100 MHz from the tester
     - notch, west face

The two clocks are asynchronous and the block assumes no relation between them. Both must run while either
reset is asserted. The block's clock latency from each clock pin to its registers is in its Liberty view.

Reset sequencing
----------------

- ``rst_n`` may be asserted and released at any time, asynchronously to ``clk``. Hold it low for the minimum
  length that the interface specification gives, with ``clk`` running.
- ``hresetn`` is the fabric's reset. Assert and release it on ``hclk`` edges, and hold it low for its minimum
  length with both clocks running.
- The two resets may be applied and released in any order. At power-up we suggest asserting both, starting
  both clocks, releasing ``hresetn``, programming the sensor, then releasing ``rst_n``.
- A fabric reset disables the sensor and drops ``throttle``. Software must write ``SENSOR_CTRL`` again
  after every ``hresetn``, and until then no alarm reaches ``throttle``.
- A core data reset alone aborts the running batch and leaves the sensor and ``throttle`` working.

Sensor views
------------

The sensor ``riu_sensor`` (instance ``u_sensor``) is a black box from the analog team. The project writes its
views from the statement of work, in ``views/riu_sensor/``:

- LEF: 20 x 16 um, signal pins ``clk``, ``enable``, ``trim[5:0]``, ``alarm`` and ``code[7:0]`` on M4 at the
  south edge, ``VDD`` and ``VSS`` on M5, and obstructions on M1 to M5 over the whole macro. M3 alone leaves
  a 0.24 um strip open beside each signal pin, so that the pins are reached by M3 from the south. With the
  same strips open on M5, other nets dropped from M6 to M5 inside them, up to 0.13 um over the sensor.
- Liberty for the slow, typical and fast corners: ``alarm`` and ``code`` valid 300 ps after ``clk``, with no
  minimum delay (the fast view has them change at the clock edge), ``enable`` and ``trim`` with 150 ps setup
  and 30 ps hold, and 1.5 mW.
- A simulation model, ``riu_sensor_model.sv``, which drives ``alarm`` and ``code`` from the variables
  ``alarm_level`` and ``code_value`` of the testbench package ``riu_sensor_stim`` at each ``clk`` edge:
  ``alarm <= enable & alarm_level`` and ``code <= code_value ^ {2'b0, trim}``.

The sensor is placed at mid-spine (Gregale-RIU implementation plan, Floorplan), with no cells within 4 um and
no M1 to M5 routing over it. When the analog team's own views arrive they replace these, and the block's
interface timing and IR drop at the sensor's pins must be checked again.

Hand-off views
--------------

``make views`` builds the bundle in ``build/handoff/`` from the routed layouts and then checks it, and it
fails if a check fails. None of it is committed. ``MANIFEST`` gives each file with its view, level, corner
or mode and the commit that it was built from (with ``+changes`` when the checkout held uncommitted
changes), and ``SHA256SUMS`` holds the checksum of every file. The commit is the one checked out when
``make views`` runs, so it names the layouts' sources only when they were built from that checkout, as
``make signoff`` builds them. The slice's views are the ones that the top was built and signed off with.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - ``riu/riu.gds``, the whole block with the slices' layout merged, and ``riu_slice/riu_slice.gds``. The
       sensor and the kit's memories are empty cells, since they have no layout of their own.
   * - LEF
     - ``riu.lef``: the L outline, signal pins, supply pins on the M9 straps, and obstructions on every
       layer that the block uses. ``riu_slice.lef``: pins on M5 and M6, obstructions on M1 to M6.
   * - Liberty
     - ``riu_ss.lib``, ``riu_tt.lib``, ``riu_ff.lib`` and the slice's three: timing models at each corner,
       through the built clock trees on extracted wires
   * - netlist
     - ``riu.v`` and ``riu_slice.v``, the routed gate-level Verilog without supplies
   * - SPEF
     - ``riu.spef`` and ``riu_slice.spef``; the kit has one set of extraction rules, so one SPEF serves
       every corner
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc`` for each level, mode (``func``, ``shift``) and corner (``ss``, ``tt``,
       ``ff``), for example ``riu_func_ss.sdc``
   * - sensor
     - ``riu_sensor/``: the LEF, the Liberty of the three corners, the model ``riu_sensor_model.sv`` and
       the package ``riu_sensor_stim.sv`` that it reads, as the top was built with them

Each Liberty model is written in a session of its own, from the functional constraints without their port
drivers, so that the fast model carries the fast clock-to-output and no driver delay is counted into its
arcs. The models are of the functional mode. The top's model has no arcs on ``scan_en`` and
``test_mode``, which both modes hold constant, nor on the AHB inputs that the slave ignores, and no hold
arc on ``rst_n``, which only the shift mode times for hold.

The SPEF is extracted again from the final DEF by OpenROAD, with the kit's rules and the platform's via
resistances, as sign-off extracts it. On the layouts of the last run it matched sign-off's extraction of
both levels line for line, the date aside. The router's own extraction reads some nets lighter, so its
SPEF is not handed over.

The constraints are written by the timer (``write_sdc``) after it has read the project's constraints on
the final layout and the bundle's SPEF, so they are plain SDC and read no other file. Port budgets count
from the mean clock arrival at the port registers, which the project's constraints measure on the built
tree. In the written files each port delay therefore names, as its ``-reference_pin``, the register
nearest that mean. That register differs between corners, and on the last layout the one chosen at SS
was clocked 7 ps earlier than the one chosen at FF, at the fast corner. So each corner has a file of its
own, and a corner must be timed with its own file, with propagated clocks and the bundle's SPEF. The
files are in ps and fF, which ``set_units`` at their top states.

The kit's clock gates condition one of their clock arcs on the enable or the scan enable being high. With
``test_mode`` held high in the shift mode, OpenSTA then passes no clock through the gates, and the
registers behind them are unclocked (1,966 unconstrained endpoints in the slice alone). The constraints
are therefore written and checked with copies of the kit's sequential Liberty without that condition
(``flow/common/clock_gate_liberty.py``), as sign-off times the design, and the tile must time the shift
mode the same way.

Figures that rest on the kit's memory models are typical-only and derated by 10%, so they are estimates.

Checks of the bundle
~~~~~~~~~~~~~~~~~~~~

``make views`` ends with these checks (``scripts/handoff/``), on the bundle's own files:

- Bundle: every file is in ``MANIFEST`` and ``SHA256SUMS`` with the right checksum, each constraint file
  holds only SDC commands and object queries, the sessions that wrote the bundle logged no warning or
  error, and the slice's and sensor's views are the files that the top's sign-off read, where that run
  timed the same layout.
- Port slack: the bundle's netlist and SPEF are timed at each corner, once with the project's constraints
  and once with the written ones. For every port, the worst setup and hold path (inputs to registers,
  registers to outputs) must agree within 1 ps between the two, and ``check_setup`` must report nothing.
  Where sign-off's own run timed the same DEF and constraints, its worst slack at the same endpoint, from
  the same port, must agree within 1 ps too. The whole table is ``build/handoff_work/ports/port_slack.tsv``.
- Read-back: at each corner, each level's LEF and Liberty are linked under a wrapper that connects every
  port of the level's netlist. Each port must have a LEF pin and a Liberty pin of its direction, no other
  pins may be present, and every port with a setup or hold path in the functional mode must have the
  matching arc. Each netlist is then linked against the views it uses (at the top, the bundle's slice and
  sensor views), and every instance must find its LEF master and Liberty cell, and every pin that the
  netlist connects on a block must exist in both views. The timer drops such a pin silently, so each
  one is looked up.
- GDS: each file has exactly the one top cell of its LEF macro, every cell that the netlists instantiate
  is in it, only the cells without layout listed above are empty, and the slice's GDS stands unchanged
  inside the top's.

``make views-selftest`` damages copies of the bundle's files (a LEF pin removed, a Liberty arc, pin and
cell removed or renamed, a GDS cell deleted, the top cell renamed, a layer cleared inside the slice, a
constraint file that sources another, a changed byte, an input delay 2 ps longer) and of these notes (a
budget changed), and passes only when each check fails on its copy.

On two cores ``make views`` took 50 minutes, 37 of them in the 24 port slack sessions.
``HANDOFF_CHECK_CORNERS`` limits those sessions to some corners (for example ``ss ff``); every file is
still written, and the other checks still cover every corner.

The GDS check also reports two things that it does not fail on. The top's geometry reaches up to 0.023 um
past the LEF's outline along the south and north edges (M5 the most, M1 to M4, M9 and the cells' own
layers by 0.009 to 0.022 um), so the tile's own geometry must allow for that strip. The merge that builds
the top's GDS adds the slice's copy of each standard cell to the kit's, so 241 standard cells hold each of
their shapes twice. The two copies are the same shapes.

Port budgets
------------

External delays are counted from the mean clock arrival at the block's port registers. The tile may use the
stated delay outside the block. Minimum external delays are 0 ps. Each input is taken as driven by a
``BUFx2_ASAP7_75t_R`` and each output as loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - pins
   * - ``smp_valid``, ``smp_data``, ``smp_ready``
     - ``clk``
     - 400 ps
     - 400 ps
     - west edge (hub)
   * - ``edge_*``, ``uniq_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - south edge, around mid-spine
   * - ``throttle``
     - ``clk``
     -
     - 550 ps
     - notch, south face, by its inner corner
   * - AHB-Lite and ``irq``
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
     - notch, west face
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk`` or ``hclk``
     - 30% of the period
     - 30% of the period
     - west edge, at the spine's west end

Slice port budgets
------------------

The four slices are timed inside the block, so the tile needs their budgets only to time the block flat or
to replace a slice. The Gregale-RIU implementation plan, Slice ports, derives them. The bundle carries
them as the slice's constraint files ``riu_slice/riu_slice_MODE_CORNER.sdc``, and the table below gives
them by port.

.. Port budget table begins; generated by scripts/handoff/port_budgets.py, do not edit.

Generated by ``scripts/handoff/port_budgets.py`` (``make port-budgets``) from ``sdc/riu_slice.sdc``,
``sdc/riu_slice_func.sdc``, ``sdc/riu_slice_shift.sdc``. Delays are outside the slice, counted from the mean
clock arrival at the slice's port registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load
10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - func, max
     - func, min
     - shift, max
     - shift, min
   * - ``clk``
     - in
     - clock ``clk``, 1,000 ps
     -
     - clock ``clk``, 10,000 ps
     -
   * - ``rst_n``
     - in
     - 600 ps
     - 0 ps
     - 3,000 ps
     - 0 ps
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0
     -
     - held at 1
     -
   * - ``scan_in[1:0]``
     - in
     - 300 ps
     - 0 ps
     - 3,000 ps
     - 0 ps
   * - ``scan_out[1:0]``
     - out
     - 300 ps
     - 0 ps
     - 3,000 ps
     - 0 ps
   * - ``key_valid[3:0]``, ``key_data[111:0]``, ``cmd_valid``, ``cmd_code[1:0]``, ``base[11:0]``, ``ulist_pull``
     - in
     - 450 ps
     - 0 ps
     - 3,000 ps
     - 0 ps
   * - ``credit[1:0]``, ``resp_valid[1:0]``, ``resp_id[31:0]``, ``ulist_valid``, ``ulist_data[111:0]``, ``busy``, ``unique_count[10:0]``, ``err_table``, ``err_list``
     - out
     - 450 ps
     - 0 ps
     - 3,000 ps
     - 0 ps

.. Port budget table ends.

Power feed
----------

- Supplies are ``VDD`` and ``VSS``. The block's grid ends in M8 and M9 straps, and two M9 straps of each
  pad's net run under every column of the tile's bump pads.
- The pad grid that we assume, the IR-drop split between the levels and the power figures are in the
  Gregale-RIU implementation plan, Power. If the tile's pad grid differs, the IR-drop result must be redone.

Scan
----

- Each chain runs from ``scan_in[k]`` to ``scan_out[k]``. The chains and their domains are given in the
  Gregale-RIU implementation plan, Test.
- In shift mode the tester drives ``clk`` and ``hclk`` at 100 MHz with ``scan_en`` and ``test_mode`` high.
  ``test_mode`` stays high during capture too: it takes each internal reset straight from its pin and opens
  every clock gate.
- The reset synchronizer flops are on no chain. In functional use ``scan_en`` and ``test_mode`` must be low.
