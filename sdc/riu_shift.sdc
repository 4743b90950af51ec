# CLOCKS
# The tester drives both clock ports at 100 MHz while the chains shift
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# MODE
# Shift holds the scan enable and the test mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The edge buffer's memories have a typical view only, so they take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# PORT BUDGETS FROM THE MEAN CLOCK ARRIVAL
# Every port takes 30% of the shift period
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# CORE PORTS
# In test mode both resets bypass their synchronizers, so the tester times them like data
set core_inputs [get_ports {rst_n smp_valid smp_data[*] edge_ready uniq_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {smp_ready edge_valid edge_data[*] edge_last uniq_valid uniq_data[*] uniq_last throttle scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FABRIC PORTS
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready scan_in[8]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] irq scan_out[8]}]
set_input_delay {*}$fabric_outside -max 3000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs
# The core control reset comes from hresetn too, straight through its bypass in test mode
set_input_delay {*}$core_outside -max 3000 -add_delay [get_ports hresetn]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports hresetn]
# The tester times hresetn against each domain that it reaches, by the delay of that domain's
# clock. A launch on one clock into the other is a crossing: it keeps a bound of half the shift
# period, and no hold relation.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks hclk] -through [get_ports hresetn] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -through [get_ports hresetn] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports hresetn] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -through [get_ports hresetn] -to [get_clocks hclk]
# In test mode each reset synchronizer's output is its pin through the bypass, so its stages
# are not read and their first stage keeps no hold relation to the pin
set_false_path -hold -from [get_ports {rst_n hresetn}] -to [get_pins {u_ctrl.u_core_reset.stage[0]*/D u_ctrl.u_control_reset.stage[0]*/D}]

# CLOCK-DOMAIN CROSSINGS
# Request, acknowledge, core reset and epoch levels cross into two-flop synchronizers; each first
# stage must be reached within one core period, and the clocks have no hold relation. rst_n is
# left out, because in test mode the tester times it like data.
set_max_delay 1000 -ignore_clock_latency -from [all_registers] -to [get_pins {u_ctrl.*_sync.meta*/D}]
set_false_path -hold -from [all_registers] -to [get_pins {u_ctrl.*_sync.meta*/D}]

# Held words of the fabric-to-core handshakes are stable from the request until the core has
# synchronized it, so they only need to arrive within one core period
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ctrl.u_start_handshake.held_data* u_ctrl.u_settings_handshake.held_data*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ctrl.u_start_handshake.held_data* u_ctrl.u_settings_handshake.held_data*}] -to [get_clocks clk]

# Held words of the core-to-fabric handshakes, likewise into the fabric domain
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ctrl.u_status_handshake.held_data* u_ctrl.u_report_handshake.held_data*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_ctrl.u_status_handshake.held_data* u_ctrl.u_report_handshake.held_data*}] -to [get_clocks hclk]
