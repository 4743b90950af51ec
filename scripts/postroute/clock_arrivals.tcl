# LIBRARIES AND LAYOUT
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
if {$::env(CLOCK_DB) ne ""} {
  read_db $::env(CLOCK_DB)
} else {
  foreach lef $::env(CLOCK_LEF) {
    read_lef $lef
  }
  read_verilog $::env(CLOCK_NETLIST)
  link_design $::env(CLOCK_TOP)
}

# CONSTRAINTS
# The tree is built, so the port budgets take the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "extract"} {
  extract_parasitics -for_timing -ext_model_file $::env(CLOCK_RULES)
} elseif {$parasitics ne "none"} {
  read_spef $parasitics
}

set scale [expr {[sta::unit_scale time] / 1e-12}]
set clocks $::env(CLOCK_CLOCKS)
set skipped $::env(CLOCK_SKIP_PORTS)

# Early and late arrival of the rising edge of clock at pin, in ps; empty when it does not arrive
proc arrival_of {pin clock} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [list [expr {$early * $::scale}] [expr {$late * $::scale}]]
}

# Clocks whose rising edge launches data at an input port
proc launching_clocks {port} {
  set found {}
  foreach clock $::clocks {
    if {[arrival_of $port $clock] ne ""} {
      lappend found $clock
    }
  }
  return $found
}

# SINKS
# Register and macro clock pins of each clock; a macro may have several. Clock gates and dividers
# are no sinks.
set sinks {}
set registers {}
set macros {}
foreach clock $clocks {
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set divider 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set divider 1
      }
    }
    if {$divider} {
      continue
    }
    set master [get_property $cell ref_name]
    set kind register
    if {[[ord::get_db] findMaster $master] ne "NULL" && [[[ord::get_db] findMaster $master] isBlock]} {
      set kind macro
      dict set macros [get_full_name $cell] 1
    }
    dict set sinks [get_full_name $pin] [list $kind $clock $pin $master [get_full_name $cell]]
    dict set registers [get_full_name $cell] $clock
  }
}

# The slices' clock pins, should their views give no register arcs
foreach slice $::env(CLOCK_SLICES) {
  set pin [get_pins $slice/clk]
  if {![dict exists $sinks [get_full_name $pin]]} {
    set cell [get_cells $slice]
    dict set sinks [get_full_name $pin] [list macro clk $pin [get_property $cell ref_name] $slice]
    dict set macros $slice 1
  }
}

# PORT REGISTERS
# An input port marks the registers of the clocks that launch it; an output port the registers
# that start its paths
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set roles {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $skipped || $name in $sources} {
    continue
  }
  set launching [launching_clocks $port]
  foreach pin [get_fanout -from $port -endpoints_only] {
    set cell [$pin instance]
    if {$cell eq "" || [get_full_name $cell] eq ""} {
      continue
    }
    set cell_name [get_full_name $cell]
    if {[dict exists $registers $cell_name] && [dict get $registers $cell_name] in $launching} {
      dict set roles $cell_name port 1
    }
  }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $skipped} {
    lappend outputs $port
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    set cell [$pin instance]
    if {$cell eq "" || [get_full_name $cell] eq ""} {
      continue
    }
    if {[dict exists $registers [get_full_name $cell]]} {
      dict set roles [get_full_name $cell] port 1
    }
  }
}

# REGISTERS THAT TALK TO A SLICE
# Those that start a path into a slice input and those that a slice output reaches; the slice's rst_n
# counts, since the top times it from its reset synchronizer like data
foreach slice $::env(CLOCK_SLICES) {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    if {[get_property $pin name] in $::env(CLOCK_SLICE_SKIP_PINS) || [sta::is_clock $pin]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set talking {}
  if {[llength $inputs]} {
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      lappend talking [$pin instance]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      lappend talking [$pin instance]
    }
  }
  foreach cell $talking {
    if {$cell eq "" || [get_full_name $cell] eq ""} {
      continue
    }
    set cell_name [get_full_name $cell]
    if {[dict exists $registers $cell_name] && ![dict exists $macros $cell_name]} {
      dict set roles $cell_name slice=$slice 1
    }
  }
}

# OUTPUT
# One line for each clock pin: early and late arrival in ps, and the roles port and slice=INSTANCE
set out [open $::env(CLOCK_OUT).part w]
puts $out "# level $::env(CLOCK_LEVEL) corner $::env(CLOCK_CORNER) parasitics [file tail $parasitics]"
puts $out "kind\tclock\tpin\tmaster\tearly_ps\tlate_ps\troles"
set rows 0
foreach clock $clocks {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set times [arrival_of $source $clock]
  if {$times eq ""} {
    set times {- -}
  }
  puts $out [join [list source $clock [get_full_name $source] - {*}$times -] "\t"]
  incr rows
}
dict for {pin_name sink} $sinks {
  lassign $sink kind clock pin master cell_name
  set times [arrival_of $pin $clock]
  if {$times eq ""} {
    set times {- -}
  }
  set tags [expr {[dict exists $roles $cell_name] ? [join [dict keys [dict get $roles $cell_name]] ,] : "-"}]
  puts $out [join [list $kind $clock [get_full_name $pin] $master {*}$times $tags] "\t"]
  incr rows
}
puts $out "# end $rows rows"
close $out
file rename -force $::env(CLOCK_OUT).part $::env(CLOCK_OUT)
puts "clock arrivals: $rows rows in $::env(CLOCK_OUT)"
