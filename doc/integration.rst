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

``make views`` builds these from the routed layouts into ``build/handoff/riu/`` and
``build/handoff/riu_slice/``, with a ``SHA256SUMS`` file. None of them is committed. Each Liberty model is
written in a session of its own, from the constraints without their port drivers, so that the fast model
carries the fast clock-to-output and no driver delay is counted into its arcs.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - ``riu.gds``, the whole block with the slices' layout merged; the sensor is a black box with no cell
       of its own in it. ``riu_slice.gds`` alone.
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
     - ``riu_func.sdc`` and ``riu_shift.sdc`` for the block, and the slice's constraints by mode

Figures that rest on the kit's memory models are typical-only and derated by 10%, so they are estimates.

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
