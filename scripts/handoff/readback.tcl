# READ-BACK OF THE HAND-OFF VIEWS
# One corner a session. READBACK_KIND abstract links the level's own LEF and Liberty under a
# wrapper that connects every port of its netlist, and lists each port's LEF and Liberty pin and
# timing arcs. READBACK_KIND netlist links the level's netlist against the views that it uses
# (the kit's cells and memories, and at the top the bundle's slice and sensor views), and lists
# every instance without a LEF master or Liberty cell and every pin that its netlist connects on a
# block but the block's views lack. The timer drops such a pin without a word, so each one is
# looked up here.
set started [clock milliseconds]
set out $::env(READBACK_OUT)
set results [open $out.part w]
proc record {args} {
  puts $::results [join $args \t]
  flush $::results
}
record kind $::env(READBACK_KIND)
record level $::env(READBACK_LEVEL)
record corner $::env(READBACK_CORNER)

foreach lef $::env(READBACK_LEF) {
  record lef [file normalize $lef]
  read_lef $lef
}
foreach liberty $::env(READBACK_LIBERTY) {
  record liberty [file normalize $liberty]
  read_liberty $liberty
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

# Bits of a Liberty cell, without the bus and bundle ports that group them
proc liberty_bits {cell} {
  set bits {}
  foreach pin [get_lib_pins -quiet -of_objects $cell] {
    if {![$pin is_bus] && ![$pin is_bundle]} {
      dict set bits [get_name $pin] [get_property $pin direction]
    }
  }
  return $bits
}

if {$::env(READBACK_KIND) eq "abstract"} {
  # ABSTRACT
  set level $::env(READBACK_LEVEL)
  set master [[ord::get_db] findMaster $level]
  set cell [lindex [get_lib_cells -quiet */$level] 0]
  record master $level [expr {$master eq "NULL" ? "missing" : "found"}]
  record liberty_cell $level [expr {$cell eq "" ? "missing" : "found"}]

  set terms {}
  if {$master ne "NULL"} {
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        dict set terms [$term getName] [string tolower [$term getIoType]]
      }
    }
  }
  set bits [expr {$cell eq "" ? {} : [liberty_bits $cell]}]

  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    lappend ports $name
    set direction [get_property $port direction]
    set lef [expr {[dict exists $terms $name] ? [dict get $terms $name] : "missing"}]
    set lib [expr {[dict exists $bits $name] ? [dict get $bits $name] : "missing"}]
    record pin $name $direction $lef $lib
  }
  foreach name [dict keys $terms] {
    if {$name ni $ports} {
      record extra_lef_pin $name
    }
  }
  foreach name [dict keys $bits] {
    if {$name ni $ports} {
      record extra_liberty_pin $name
    }
  }

  # Timing arcs of the block, by pin: setup and hold checks end on an input, clock-to-output
  # and combinational arcs on an output
  set instance [get_cells u_block]
  foreach edge [join [get_timing_edges -of_objects $instance]] {
    set from [get_name [$edge from_pin]]
    set to [get_name [$edge to_pin]]
    record arc [lindex [split $from /] end] [lindex [split $to /] end] [$edge role]
  }
} else {
  # NETLIST
  set unlinked 0
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} {
      continue
    }
    set name [get_full_name $instance]
    set db [sta::sta_to_db_inst $instance]
    if {$db eq "NULL"} {
      record unlinked $name [get_property $instance ref_name] no_lef_master
      incr unlinked
    } elseif {[$instance liberty_cell] eq "NULL"} {
      record unlinked $name [get_property $instance ref_name] no_liberty_cell
      incr unlinked
    }
  }
  record instances [llength [get_cells -hierarchical *]]
  record unlinked_instances $unlinked

  set expected [open $::env(READBACK_BLOCK_PINS)]
  set checked 0
  while {[gets $expected line] >= 0} {
    lassign [split $line \t] name master pin
    set instance [sta::find_instance $name]
    set db [expr {$instance eq "NULL" ? "NULL" : [sta::sta_to_db_inst $instance]}]
    set lef [expr {$db ne "NULL" && [$db findITerm $pin] ne "NULL" ? "found" : "missing"}]
    set cell [expr {$instance eq "NULL" ? "NULL" : [$instance liberty_cell]}]
    set lib [expr {$cell ne "NULL" && [$cell find_liberty_port $pin] ne "NULL" ? "found" : "missing"}]
    if {$lef ne "found" || $lib ne "found"} {
      record block_pin $name $master $pin $lef $lib
    }
    incr checked
  }
  close $expected
  record block_pins_checked $checked
}

record runtime_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
record status done
close $results
file rename -force $out.part $out
