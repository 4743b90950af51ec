# CLOCK
# 1.2 GHz bin: the core clock at 0.833 ns
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The memories have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT GROUPS
set key_inputs [get_ports {key_valid[*] key_data[*] cmd_valid cmd_code[*] base[*] ulist_pull}]
set status_outputs [get_ports {credit[*] resp_valid[*] resp_id[*] ulist_valid ulist_data[*] busy unique_count[*] err_table err_list}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# SPINE INTERFACE
# Budgets count from the mean clock arrival at the slice's port registers. The top's side of each
# port path is the 1.0 GHz bin's estimate, about 280 ps for inputs and 235 ps for outputs, in
# absolute time. Release 1.1's flat timing left at least 168 ps over both sides of every slice pin
# at 1.0 ns, which the shorter period takes almost whole, so the 167 ps are shared between the
# levels as the 1.0 GHz bin shares the period: 45% outside, 375 ps, which leaves the top 95 ps
# over its estimate for inputs and 140 ps for outputs, and the slice about 428 ps to its port
# registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 375 $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max 375 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# RESET
# rst_n comes from the top's reset synchronizer and only loads the slice's reset register; it keeps
# the 60% of the period that the 1.0 GHz bin gives it
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# TEST
# Scan ports have 30% of the shift period in the shift mode; here they get 30% of this period,
# so the flow times the scan enable tree at speed and repairs hold on the shift paths
set_input_delay {*}$outside -max 250 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 250 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
