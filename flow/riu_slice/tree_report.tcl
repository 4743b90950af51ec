# STAGE REPORT BEHIND THE CLOCK TREE
# Functional mode at the slow, typical and fast corners, one session for all three
set stage $::env(REPORT_STAGE)
set out   $::env(REPORT_DIR)
file mkdir $out

define_corners slow typical fast
foreach corner {slow typical fast} variable {REPORT_SLOW_LIBERTY REPORT_TYPICAL_LIBERTY REPORT_FAST_LIBERTY} {
  foreach liberty $::env($variable) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(REPORT_DB)

# The DEF is written before any extraction
if {$::env(REPORT_DEF) ne ""} {
  write_def $::env(REPORT_DEF)
}

set ::clock_tree_built 1
read_sdc sdc/riu_slice.sdc
read_sdc sdc/riu_slice_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
# placement: estimates from where the cells stand; global: from the global routes; extracted:
# the routed metal
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/$stage.spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $out/$stage.spef
  }
} elseif {$parasitics eq "global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set summary [open $out/$stage.summary w]
puts $summary "stage $stage, parasitics: $parasitics"

# AREA
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set areas {cell 0.0 tap 0.0 macro 0.0 fill 0.0}
set counts {cell 0 slvt 0 scan 0 buffer 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set areas tap [expr {[dict get $areas tap] + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
    dict incr counts fill
  } else {
    dict set areas cell [expr {[dict get $areas cell] + $area}]
    dict incr counts cell
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match SDF* $name]} { dict incr counts scan }
    if {[string match BUF* $name] || [string match INV* $name]} { dict incr counts buffer }
  }
}
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set cells [dict get $counts cell]
puts $summary [format "area: cells %.1f, taps %.1f, macros %.1f, fill and decap %.1f um2; utilization %.1f%% of the core" \
  [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] [dict get $areas fill] [expr {100 * $used / $core_area}]]
puts $summary [format "cells %d (taps, fill and decap apart): SLVT %d (%.1f%%), scan flops %d, buffers and inverters %d; fill and decap %d" \
  $cells [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}] [dict get $counts scan] \
  [dict get $counts buffer] [dict get $counts fill]]

# SLACK
# Worst slack, total negative slack and failing endpoints, setup and hold, at each corner
foreach scene [sta::scenes] {
  set name [$scene name]
  set line "$name:"
  foreach side {max min} label {setup hold} {
    set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    set failing [llength [find_timing_paths -path_delay $side -scenes $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    append line [format " %s WNS %.1f ps, TNS %.1f ps, %d failing;" $label $worst $total $failing]
  }
  puts $summary [string trimright $line ";"]
}

# CLOCK TREE
# Latency of every register clock pin, midway between early and late, as the port budgets take
# it; the memories' clock pins are reported beside it
proc ::arrival_of {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[$pin instance] eq "" || [get_full_name [$pin instance]] eq ""} continue
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin direction] eq "input" && [$pin instance] ne ""} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}

set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Register clock pins: memories and clock gates are not sinks of the tree
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match fake* $master] || [string match ICG* $master]} continue
  lappend register_pins $pin
}

foreach corner {slow typical fast} {
  set pins {}
  foreach pin $register_pins {
    set latency [arrival_of $pin $corner]
    if {$latency ne ""} { dict set pins $pin $latency }
  }
  set values [dict values $pins]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst_port 0.0
  set worst_name ""
  set port_count 0
  dict for {pin latency} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    incr port_count
    if {abs($latency - $mean) > $worst_port} {
      set worst_port [expr {abs($latency - $mean)}]
      set worst_name [get_full_name $pin]
    }
  }
  set macro_values [lmap pin $macro_pins { arrival_of [get_pins $pin] $corner }]
  set macro_values [lsearch -all -inline -not -exact $macro_values ""]
  set macro_text [expr {[llength $macro_values] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]] : "not reached"}]
  puts $summary [format "clock %s: %d register pins, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps; %d port registers, farthest %.1f ps from the mean (%s); memory clock pins %s ps" \
    $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $port_count $worst_port $worst_name $macro_text]
}

# Cells of the tree and its depth, walked from the clock port through buffers, inverters and gates
set level 0
set tree_cells 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} continue
      incr tree_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  if {[llength $next]} { incr level }
  set nets $next
}
puts $summary "clock tree: $tree_cells buffers, inverters and gates, $level levels deep"

# CHECKS
with_output_to_variable setup_text { check_setup -verbose }
set setup_lines [lsearch -all -inline -glob [split $setup_text "\n"] Warning*]
puts $summary "check_setup: [expr {[llength $setup_lines] ? [join $setup_lines {; }] : "clean"}]"
set violations [check_placement -verbose]
puts $summary "check_placement: [expr {$violations eq "" ? "clean" : $violations}]"
close $summary

# PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/$stage.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/$stage.hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 40 -format end > $out/$stage.ends.rpt
report_clock_skew -scenes slow > $out/$stage.skew.rpt
report_clock_skew -scenes fast >> $out/$stage.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt
