foreach library $::env(RIU_LIBS) {
  read_liberty $library
}
read_db $::env(RIU_RESULTS)/3_5_place_dp.odb
read_sdc $::env(RIU_RESULTS)/3_place.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

proc riu_section {report title} {
  set channel [open $report a]
  puts $channel "\n# $title"
  close $channel
}

# PLACED TIMING AT THE SLOW CORNER
# Ideal clocks, wires estimated from the placement
file mkdir $::env(RIU_BUILD)/reports
set report $::env(RIU_BUILD)/reports/place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

riu_section $report "WORST ENDPOINTS BY CLOCK"
foreach clock {clk hclk} {
  report_checks -path_delay max -to [get_clocks $clock] -group_path_count 10 -format end >> $report
}

riu_section $report "REGISTER TO REGISTER"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 10 -format end >> $report

riu_section $report "WITHOUT THE RESET PORTS"
# Paths from rst_n and hresetn apart: both enter the test-mode bypass of their synchronizers,
# which the timer cannot see closed in functional mode
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {rst_n hresetn}} { lappend inputs $port }
}
set starts [concat [all_registers -clock_pins] $inputs]
set worst {}
foreach path [find_timing_paths -path_delay max -from $starts -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} { dict set worst $endpoint $slack }
}
set channel [open $report a]
puts $channel "failing endpoints [dict size $worst], tns [format %.1f [tcl::mathop::+ 0.0 {*}[dict values $worst]]]"
close $channel
report_checks -path_delay max -from $starts -group_path_count 5 -format end >> $report

riu_section $report "INPUTS AND OUTPUTS"
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -format end >> $report
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format end >> $report

riu_section $report "WORST PATHS"
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {slew cap fanout} -digits 1 >> $report

riu_section $report "ELECTRICAL"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
