# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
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
# Budgets count from the mean clock arrival at the slice's port registers. Inputs leave the
# top's far-leg register at mid-spine (about 60 ps clock to output) and cross up to 250 um of
# repeated M6 and M7 wire to the farthest pin of the end slice (about 0.65 ps/um, 170 ps with
# derate), and that register may sit 50 ps off the mean: about 280 ps outside. Outputs cross
# the same wire to the far-leg return register (170 ps, 15 ps setup, 50 ps offset): about
# 235 ps. Both budgets are 450 ps, which leaves the slice about 520 ps to its port registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max 450 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# RESET
# rst_n comes from the top's reset synchronizer and only loads the slice's reset register
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# TEST
# Scan ports have 30% of the shift period in the shift mode; here they get 30% of this period,
# so the flow times the scan enable tree at speed and repairs hold on the shift paths
set_input_delay {*}$outside -max 300 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 300 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
