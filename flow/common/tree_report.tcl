# STAGE REPORT BEHIND THE CLOCK TREE
# Functional mode at the level's corners (REPORT_CORNERS, slowest first, each with its
# REPORT_<CORNER>_LIBERTY list), one session for all of them
set stage $::env(REPORT_STAGE)
set out   $::env(REPORT_DIR)
file mkdir $out

set corners $::env(REPORT_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach liberty $::env(REPORT_[string toupper $corner]_LIBERTY) {
    read_liberty -corner $corner $liberty
  }
}
read_db $::env(REPORT_DB)

# The DEF is written before any extraction
if {$::env(REPORT_DEF) ne ""} {
  write_def $::env(REPORT_DEF)
}

set ::clock_tree_built 1
foreach sdc $::env(REPORT_SDC) {
  read_sdc $sdc
}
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
  foreach corner $corners {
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
# Utilization counts cells, taps and macros over the core outline, which may be an L
set block [ord::get_db_block]
set core_area 0.0
set points [[$block getCoreAreaPolygon] getPoints]
foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
  lassign $point x0 y0
  lassign $next x1 y1
  set core_area [expr {$core_area + ([ord::dbu_to_microns $x0] * [ord::dbu_to_microns $y1] - [ord::dbu_to_microns $x1] * [ord::dbu_to_microns $y0]) / 2}]
}
set core_area [expr {abs($core_area)}]
set areas {cell 0.0 tap 0.0 macro 0.0 fill 0.0}
set counts {cell 0 slvt 0 scan 0 buffer 0 tap 0 fill 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macro [expr {[dict get $areas macro] + $area}]
  } elseif {[string match TAPCELL* $name]} {
    dict set areas tap [expr {[dict get $areas tap] + $area}]
    dict incr counts tap
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict set areas fill [expr {[dict get $areas fill] + $area}]
    dict incr counts fill
  } else {
    dict set areas cell [expr {[dict get $areas cell] + $area}]
    dict incr counts cell
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match SDF* $name]} { dict incr counts scan }
    if {[regexp {^(BUF|INV)} $name]} { dict incr counts buffer }
  }
}
set used [expr {[dict get $areas cell] + [dict get $areas tap] + [dict get $areas macro]}]
set cells [dict get $counts cell]
puts $summary [format "area: cells %.1f, taps %.1f, macros %.1f, fill and decap %.1f um2; utilization %.1f%% of the core (%.0f um2)" \
  [dict get $areas cell] [dict get $areas tap] [dict get $areas macro] [dict get $areas fill] [expr {100 * $used / $core_area}] $core_area]
puts $summary [format "cells %d (taps, fill and decap apart): SLVT %d (%.1f%%), scan flops %d, buffers and inverters %d; taps %d, fill and decap %d" \
  $cells [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / max($cells, 1)}] [dict get $counts scan] \
  [dict get $counts buffer] [dict get $counts tap] [dict get $counts fill]]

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

# CLOCK TREES
# Latency of every register clock pin of each clock in REPORT_CLOCKS, midway between early and
# late, as the port budgets take it. Port registers are those that an input port reaches or that
# reach an output port; the clock ports and REPORT_SKIP_PORTS define none.
proc ::arrival_of {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

set clocks $::env(REPORT_CLOCKS)
set port_registers {}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [concat $clocks $::env(REPORT_SKIP_PORTS)]} { lappend inputs $port }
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

# Macros and clock gates are no sinks of the tree
foreach clock $clocks {
  set register_pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend register_pins $pin
  }
  foreach corner $corners {
    set pins {}
    foreach pin $register_pins {
      set latency [arrival_of $pin $corner $clock]
      if {$latency ne ""} { dict set pins $pin $latency }
    }
    set values [dict values $pins]
    if {![llength $values]} {
      puts $summary "clock $clock $corner: no register pin reached"
      continue
    }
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
# A hardened partition in REPORT_PARTITIONS has its registers behind its clock pin by the
# insertion delay that its timing view gives
set insertion {}
foreach partition $::env(REPORT_PARTITIONS) {
  foreach corner $corners {
    foreach liberty $::env(REPORT_[string toupper $corner]_LIBERTY) {
      if {![string match *$partition* [file tail $liberty]]} continue
      set text [read [set channel [open $liberty]]]
      close $channel
      # A table of the clock pin's slew, or a single value; the first entry is at the least slew
      if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\([a-z_0-9]+\) \{\s*values\("([0-9.]+)[,"]} $text -> value]} {
        dict set insertion $partition $corner $value
      }
    }
  }
}
foreach corner $corners {
  set line "macro clock pins $corner:"
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match *clk $pin_name]} continue
      set arrival ""
      foreach clock $clocks {
        if {$arrival eq ""} { set arrival [arrival_of [get_pins [$inst getName]/$pin_name] $corner $clock] }
      }
      if {$arrival eq ""} {
        append line " [$inst getName]/$pin_name not reached;"
      } elseif {[dict exists $insertion $master $corner]} {
        set delay [dict get $insertion $master $corner]
        append line [format " %s/%s %.1f (+%.1f = %.1f);" [$inst getName] $pin_name $arrival $delay [expr {$arrival + $delay}]]
      } else {
        append line [format " %s/%s %.1f;" [$inst getName] $pin_name $arrival]
      }
    }
  }
  puts $summary [string trimright $line ";"]
}

# Cells of each tree and its depth, walked from the clock port through buffers, inverters and
# gates. REPORT_CLOCK_REGION names a clock and the region of the floorplan (REPORT_FLOORPLAN_TCL)
# that holds its whole tree.
set region_clock ""
if {$::env(REPORT_CLOCK_REGION) ne ""} {
  lassign $::env(REPORT_CLOCK_REGION) region_clock region
  source $::env(REPORT_FLOORPLAN_TCL)
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value [dict get $::riu_floorplan $region] { expr {round($value * $dbu)} }] x0 y0 x1 y1
}
foreach clock $clocks {
  set level 0
  set tree_cells 0
  set outside {}
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} continue
        incr tree_cells
        if {$clock eq $region_clock} {
          lassign [$inst getLocation] x y
          if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { lappend outside [$inst getName] }
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    if {[llength $next]} { incr level }
    set nets $next
  }
  set line "clock tree $clock: $tree_cells buffers, inverters and gates, $level levels deep"
  if {$clock eq $region_clock} {
    append line ", [llength $outside] outside the $region region [lrange $outside 0 9]"
  }
  puts $summary [string trimright $line]
}

# CHECKS
with_output_to_variable setup_text { check_setup -verbose }
set setup_lines [lsearch -all -inline -glob [split $setup_text "\n"] Warning*]
puts $summary "check_setup: [expr {[llength $setup_lines] ? [join $setup_lines {; }] : "clean"}]"
set violations [check_placement -verbose]
puts $summary "check_placement: [expr {$violations eq "" ? "clean" : $violations}]"
close $summary

# PATHS
# Setup at the slowest corner, hold at the fastest
set slow [lindex $corners 0]
set fast [lindex $corners end]
report_checks -path_delay max -scenes $slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/$stage.setup.rpt
report_checks -path_delay min -scenes $fast -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/$stage.hold.rpt
report_checks -path_delay max -scenes $slow -group_path_count 40 -format end > $out/$stage.ends.rpt
report_checks -path_delay min -scenes $fast -group_path_count 40 -format end > $out/$stage.hold_ends.rpt
report_clock_skew -scenes $slow > $out/$stage.skew.rpt
report_clock_skew -scenes $fast >> $out/$stage.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt
