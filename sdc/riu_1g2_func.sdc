# CLOCKS
# 1.2 GHz bin: the core clock at 0.833 ns; the fabric clock and the AHB-Lite budget are unchanged
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# MODE
# Functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# SAMPLER LINK
# The sampler runs on the core clock, so the link keeps 40% of the period (333.2 ps, rounded up)
set_input_delay {*}$core_outside -max 333.3 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core_outside -max 333.3 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports smp_ready]

# LOCAL EDGES AND UNIQUE LIST
# The consumers run on the core clock, so both links keep 50% of the period (416.5 ps, rounded up)
set_input_delay {*}$core_outside -max 416.7 [get_ports {edge_ready uniq_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {edge_ready uniq_ready}]
set_output_delay {*}$core_outside -max 416.7 [get_ports {edge_valid edge_data[*] edge_last uniq_valid uniq_data[*] uniq_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {edge_valid edge_data[*] edge_last uniq_valid uniq_data[*] uniq_last}]

# THROTTLE
# The tile's power manager runs on a clock of its own, so the budget stays in absolute time
set_output_delay {*}$core_outside -max 550 [get_ports throttle]
set_output_delay {*}$core_outside -min 0 [get_ports throttle]

# AHB-LITE
set_input_delay {*}$fabric_outside -max 1000 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {hreadyout hresp hrdata[*] irq}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {hreadyout hresp hrdata[*] irq}]

# SCAN PORTS
# Chains 0 to 7 run on the core clock and chain 8 on the fabric clock, each port with 30% of its period
set_input_delay {*}$core_outside -max 250 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 250 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric_outside -max 600 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_outside -max 600 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[8]}]

# CLOCK-DOMAIN CROSSINGS
# rst_n is asynchronous and enters only the core reset synchronizer. Its input delay is only a
# reference for the bound: it must settle within one core period, 833 ps, with no hold relation to clk
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# hresetn is timed on hclk as an AHB input, 1000 ps after the edge, and also enters the core control
# reset synchronizer on clk, which it must reach within one fabric period; hclk keeps its 2000 ps
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn] -to [get_pins {u_ctrl.u_control_reset.stage[0]*/D}]
set_false_path -hold -from [get_ports hresetn] -to [get_pins {u_ctrl.u_control_reset.stage[0]*/D}]

# Request, acknowledge, core reset and epoch levels cross into two-flop synchronizers; each first
# stage must be reached within one core period, 833 ps, and the clocks have no hold relation
set_max_delay 833 -ignore_clock_latency -to [get_pins {u_ctrl.*_sync.meta*/D}]
set_false_path -hold -to [get_pins {u_ctrl.*_sync.meta*/D}]

# Held words of the fabric-to-core handshakes are stable from the request until the core has
# synchronized it, so they only need to arrive within one core period, 833 ps
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_ctrl.u_start_handshake.held_data* u_ctrl.u_settings_handshake.held_data*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_ctrl.u_start_handshake.held_data* u_ctrl.u_settings_handshake.held_data*}] -to [get_clocks clk]

# Held words of the core-to-fabric handshakes, likewise into the fabric domain
set_max_delay 833 -ignore_clock_latency -from [get_cells {u_ctrl.u_status_handshake.held_data* u_ctrl.u_report_handshake.held_data*}] -to [get_clocks hclk]
set_false_path -hold -from [get_cells {u_ctrl.u_status_handshake.held_data* u_ctrl.u_report_handshake.held_data*}] -to [get_clocks hclk]
