# STAGE REPORT BEHIND THE CLOCK TREE
# Functional mode at the slow and fast corners, one session for both
set stage $::env(REPORT_STAGE)
set out   $::env(REPORT_DIR)
file mkdir $out

define_corners slow fast
foreach corner {slow fast} variable {REPORT_SLOW_LIBERTY REPORT_FAST_LIBERTY} {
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
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# PARASITICS
set parasitics $::env(REPORT_PARASITICS)
if {$parasitics eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} elseif {$parasitics eq "global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set summary [open $out/$stage.summary w]
puts $summary "stage $stage, parasitics: $parasitics"

# AREA
set block [ord::get_db_block]
set counts {cell 0 slvt 0 scan 0 buffer 0 fill 0 tap 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* $name]} { dict incr counts tap; continue }
  if {[string match FILLER* $name] || [string match DECAP* $name]} { dict incr counts fill; continue }
  dict incr counts cell
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match SDF* $name]} { dict incr counts scan }
  if {[regexp {^(BUF|INV)} $name]} { dict incr counts buffer }
}
set cells [dict get $counts cell]
puts $summary [format "cells %d (taps, fill and decap apart), %.1f um2: SLVT %d (%.1f%%), scan flops %d, buffers and inverters %d; taps %d, fill and decap %d" \
  $cells $cell_area [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}] [dict get $counts scan] \
  [dict get $counts buffer] [dict get $counts tap] [dict get $counts fill]]

# SLACK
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

# CLOCK TREES
# Latency of every register clock pin, midway between early and late, as the port budgets take
# it. Port registers are those that an input port reaches or that reach an output port.
proc ::riu_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk hclk rst_n scan_en test_mode}} { lappend inputs $port }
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

foreach clock {clk hclk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_values {}
    set worst_port 0.0
    set worst_name ""
    dict for {pin latency} $pins {
      if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
      lappend port_values $latency
      if {abs($latency - $mean) > $worst_port} {
        set worst_port [expr {abs($latency - $mean)}]
        set worst_name [get_full_name $pin]
      }
    }
    set port_text "no port registers"
    if {[llength $port_values]} {
      set port_text [format "%d port registers from %.1f to %.1f ps, farthest %.1f ps from the mean (%s)" \
        [llength $port_values] [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] $worst_port $worst_name]
    }
    puts $summary [format "clock %s %s: %d register pins, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps; %s" \
      $clock $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $port_text]
  }
}

# MACRO CLOCK PINS
# A slice's registers lie behind its clock pin by the insertion delay that its timing view gives
set insertion {}
foreach corner {slow fast} variable {REPORT_SLOW_LIBERTY REPORT_FAST_LIBERTY} {
  foreach liberty $::env($variable) {
    if {![string match *riu_slice* [file tail $liberty]]} continue
    set text [read [set channel [open $liberty]]]
    close $channel
    # A table of the clock pin's slew, or a single value; the first entry is at the least slew
    if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([a-z_0-9]+\) \{\s*values\("([0-9.]+)[,"]} $text -> value]} {
      dict set insertion $corner $value
    }
  }
}
foreach corner {slow fast} {
  set line "macro clock pins $corner:"
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set arrival [riu_arrival [get_pins [$inst getName]/clk] $corner clk]
    if {$arrival eq ""} { append line " [$inst getName] not reached;"; continue }
    if {$master eq "riu_slice" && [dict exists $insertion $corner]} {
      append line [format " %s %.1f (+%.1f = %.1f);" [$inst getName] $arrival [dict get $insertion $corner] [expr {$arrival + [dict get $insertion $corner]}]]
    } else {
      append line [format " %s %.1f;" [$inst getName] $arrival]
    }
  }
  puts $summary [string trimright $line ";"]
}

# FABRIC TREE
# Every cell of the hclk tree lies inside the control pocket
source $::env(RIU_FLOORPLAN_TCL)
lassign [lmap value [dict get $::riu_floorplan pocket] { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }] x0 y0 x1 y1
set nets [list [[$block findBTerm hclk] getNet]]
set tree_cells 0
set outside {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} continue
      incr tree_cells
      lassign [$inst getLocation] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { lappend outside [$inst getName] }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set nets $next
}
puts $summary "fabric tree: $tree_cells cells, [llength $outside] outside the control pocket [lrange $outside 0 9]"

# CHECKS
with_output_to_variable setup_text { check_setup -verbose }
set setup_lines [lsearch -all -inline -glob [split $setup_text "\n"] Warning*]
puts $summary "check_setup: [expr {[llength $setup_lines] ? [join $setup_lines {; }] : "clean"}]"
close $summary

# PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/$stage.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/$stage.hold.rpt
report_checks -path_delay max -scenes slow -group_path_count 40 -format end > $out/$stage.ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 40 -format end > $out/$stage.hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt
