# STAGE REPORT
set stage  $::env(REPORT_STAGE)
set out    $::env(REPORT_DIR)
file mkdir $out

foreach liberty $::env(REPORT_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(REPORT_DB)
write_def $::env(REPORT_DEF)

# Functional mode at SS: scan and test held off
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(REPORT_PLACED)} {
  estimate_parasitics -placement
}

# AREA
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set areas {cell 0.0 tap 0.0 macro 0.0}
set counts {cell 0 slvt 0 lvt 0 rvt 0 flop 0 scan 0 tap 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set areas tap [expr {[dict get $areas tap] + $area}]
    dict incr counts tap
  } else {
    dict set areas cell [expr {[dict get $areas cell] + $area}]
    dict incr counts cell
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match *_L $name]} { dict incr counts lvt }
    if {[string match *_R $name]} { dict incr counts rvt }
    if {[string match DFF* $name]} { dict incr counts flop }
    if {[string match SDF* $name]} { dict incr counts scan }
  }
}
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set summary [open $out/$stage.summary w]
puts $summary [format "die %.2f x %.2f um (%.0f um2), core %.0f um2" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $die_area $core_area]
puts $summary [format "area: cells %.1f, taps %.1f, macros %.1f um2; utilization %.1f%% of the core, %.1f%% of the die" \
  [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] [expr {100 * $used / $core_area}] [expr {100 * $used / $die_area}]]
set cells [dict get $counts cell]
puts $summary [format "cells %d (taps %d apart): LVT %d, RVT %d, SLVT %d (%.1f%%); plain flops %d, scan flops %d" \
  $cells [dict get $counts tap] [dict get $counts lvt] [dict get $counts rvt] [dict get $counts slvt] \
  [expr {$cells ? 100.0 * [dict get $counts slvt] / $cells : 0}] [dict get $counts flop] [dict get $counts scan]]

# TIMING
puts $summary [format "worst setup slack %.1f ps, total negative slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# CHECKS
# Unconstrained endpoints, unclocked registers and loops; overlaps and cells off their rows
with_output_to_variable setup_text { check_setup -verbose }
set setup_lines [lsearch -all -inline -glob [split $setup_text "\n"] Warning*]
puts $summary "check_setup: [expr {[llength $setup_lines] ? [join $setup_lines {; }] : "clean"}]"
if {$::env(REPORT_PLACED)} {
  set violations [check_placement -verbose]
  puts $summary "check_placement: [expr {$violations eq "" ? "clean" : $violations}]"
}
close $summary

# The worst endpoints, each with its logic depth: the cells whose outputs the path passes
set depth_report [open $out/$stage.depth.rpt w]
puts $depth_report "slack_ps depth startpoint -> endpoint"
foreach end [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -sort_by_slack] {
  set start [$end startpoint]
  set finish [$end endpoint]
  set depth 0
  foreach pin [[$end path] pins] {
    if {$pin ne $start && $pin ne $finish && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  puts $depth_report [format "%8.1f %5d %s -> %s" [expr {[$end slack] * 1e12}] $depth \
    [get_full_name $start] [get_full_name $finish]]
}
close $depth_report

report_checks -path_delay max -group_path_count 30 -format end > $out/$stage.ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/$stage.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt
