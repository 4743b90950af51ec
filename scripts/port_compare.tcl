set started [clock milliseconds]
set kind $::env(COMPARE_KIND)
set out $::env(COMPARE_OUT)
set slices $::env(COMPARE_SLICES)
set skipped $::env(COMPARE_SKIP_PINS)

# Results go to a partial file that is renamed only once every figure is in
set results [open $out.part w]
proc record {args} {
  puts $::results [join $args \t]
  flush $::results
}
record kind $kind
record mode $::env(COMPARE_MODE)
record corner $::env(COMPARE_CORNER)

# DESIGN
# model: the top's netlist with each slice as the cell of its Liberty model; flat: the slices'
# netlists under the top's, each with its own SPEF read under its path
foreach liberty $::env(COMPARE_LIBERTY) {
  read_liberty $liberty
  record liberty [file normalize $liberty]
}
set slice_cells [get_lib_cells -quiet */riu_slice]
if {$kind eq "model" && [llength $slice_cells] != 1} {
  error "expected one Liberty cell riu_slice, found [llength $slice_cells]"
}
if {$kind eq "flat" && [llength $slice_cells]} {
  error "a Liberty view of riu_slice was read, so the slices would not be timed flat"
}
if {$kind eq "flat"} {
  read_verilog $::env(COMPARE_SLICE_NETLIST)
}
read_verilog $::env(COMPARE_TOP_NETLIST)
if {![link_design -no_black_boxes riu]} {
  error "riu does not link"
}
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {![llength $instance]} {
    error "no instance $slice"
  }
  set hierarchical [get_property $instance is_hierarchical]
  if {$hierarchical != ($kind eq "flat")} {
    error "$slice is [expr {$hierarchical ? {} : {not }}]hierarchical in a $kind session"
  }
}

read_spef $::env(COMPARE_TOP_SPEF)
record spef top [file normalize $::env(COMPARE_TOP_SPEF)]
if {$kind eq "flat"} {
  foreach slice $slices {
    read_spef -path $slice $::env(COMPARE_SLICE_SPEF)
  }
  record spef slice [file normalize $::env(COMPARE_SLICE_SPEF)]
}

# CONSTRAINTS
# The model session reads the top's SDC from the project's root with the tree declared built, as
# sign-off reads it, and writes it out as the timer holds it. The flat session reads that written
# file: the SDC's helper counts port budgets from the register nearest the mean clock arrival, and
# flat it would also average the slices' registers and move every budget of a top port by 5 to 20
# ps, which is no error of the model. Flat, the slice's memories take the doubled derate of its
# own SDC, as in the flat timing.
cd $::env(COMPARE_ROOT)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
record sdc [file normalize $::env(COMPARE_SDC)]
set_propagated_clock [all_clocks]
if {$kind eq "model"} {
  write_sdc -no_timestamp -digits 4 $::env(COMPARE_WRITE_SDC)
}
if {[info exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    record reference {*}[split $key ,]
  }
}
if {$kind eq "flat"} {
  set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
  if {![llength $memories]} {
    error "no Liberty cell of the slice's memories"
  }
  set_timing_derate -cell_delay -early 0.90 $memories
  set_timing_derate -cell_delay -late 1.10 $memories
}
record setup_worst [format %.3f [expr {[sta::worst_slack_cmd max] * 1e12}]]

# SLACK AT EACH SLICE PIN
# The worst slack of the paths through a pin is the slack at the leaf pins on its far side: the
# model's own pin, or flat, the loads inside the slice (an input) or outside it (an output). A
# pin with no path through it is listed as such.
proc leaf_loads {net inside} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical]} {
      if {!$inside && [get_property $pin direction] eq "input"} {
        set inner [get_nets -quiet $name]
        if {[llength $inner]} {
          lappend loads {*}[leaf_loads $inner 1]
        }
      }
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc far_side {slice pin direction} {
  global kind
  if {$kind eq "model"} {
    return [list $pin]
  }
  set name [get_full_name $pin]
  if {$direction eq "input"} {
    return [leaf_loads [get_nets $name] 1]
  }
  set net [get_nets -of_objects $pin]
  set far {}
  foreach load [leaf_loads $net 0] {
    if {![string match $slice/* [get_full_name $load]]} {
      lappend far $load
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend far $port
    }
  }
  return $far
}

proc ps {value} {
  expr {abs($value) > 1e20 ? "none" : [format %.3f $value]}
}

set count 0
set checked {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $slice/] end]
    if {$port in $skipped} {
      continue
    }
    set direction [get_property $pin direction]
    set far [far_side $slice $pin $direction]
    foreach side {max min} {
      set worst 1e30
      set worst_pin -
      foreach object $far {
        set slack [get_property $object slack_$side]
        if {$slack < $worst} {
          set worst $slack
          set worst_pin [get_full_name $object]
        }
      }
      record pin $slice $port $direction $side [ps $worst] $worst_pin
      incr count
      if {[llength $checked] < 8 && $worst < 1e20 && $count % 97 == 1} {
        lappend checked [list $pin $side $worst]
      }
    }
  }
}
record pin_checks $count

# A few pins are timed again by a path search through them, which must give the same slack
foreach entry $checked {
  lassign $entry pin side worst
  set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $side path through [get_full_name $pin], whose slack read [ps $worst] ps"
  }
  set slack [expr {[[lindex $paths 0] slack] * 1e12}]
  record cross_check [get_full_name $pin] $side [ps $worst] [ps $slack]
  if {abs($slack - $worst) > 0.01} {
    error "[get_full_name $pin] $side: pin slack [ps $worst] ps, path search [ps $slack] ps"
  }
}

record runtime_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
record status done
close $results
file rename -force $out.part $out
