# ECO: SLEW AND LOAD ON THE ROUTED TOP
# The flow repairs slew and load on global routing's estimates. Detailed routing detours some
# wires at the spine's crowded mouths, and sign-off extracts them afresh, so a few pins end over
# the limit. One round of this stage reads the routed database with a SPEF extracted as sign-off
# extracts it (flow/common/extract.tcl), upsizes the driver of each net whose slew comes within
# the target or whose load is over its limit, legalizes only the resized cells, and routes again
# only the nets that they touch. The make target repeats rounds until none is left.
foreach liberty $::env(ECO_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# The functional mode holds scan_en and test_mode constant, and the timer then leaves their trees out
# of the slew check, while sign-off checks every pin's slew in both modes; the constants are lifted
# here so that those trees are mended too
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]

# Pins over their slew or load limit
proc eco_violators {} {
  set pins {}
  foreach type {max_slew max_capacitance} {
    with_output_to_variable text { report_check_types -$type -violators }
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# Slew is mended against a target below the library's limit, so that rerouting leaves margin;
# only pins over the limit itself fail the stage
set over [eco_violators]
set limit_file [open $::env(ECO_SUMMARY).limit w]
puts $limit_file [llength $over]
close $limit_file
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
set pins [eco_violators]

# The next larger buffer or inverter of the same threshold; other drivers are reported and kept
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24 INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
proc eco_larger {master_name} {
  if {![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(.+)$} $master_name -> size family vt]} { return "" }
  set order [lsearch -all -inline -glob $::sizes ${family}x*]
  set place [lsearch -exact $order $size]
  if {$place < 0 || $place == [llength $order] - 1} { return "" }
  return "[lindex $order [expr {$place + 1}]]_ASAP7_75t_$vt"
}

set summary [open $::env(ECO_SUMMARY) w]
puts $summary "[llength $over] pins over their limit: [lrange $over 0 19]"
puts $summary "[llength $pins] pins over a slew of $::env(ECO_SLEW_TARGET) ps or their load limit: [lrange $pins 0 19]"
if {![llength $pins]} {
  close $summary
  exit
}

# Drivers of the nets of those pins
set drivers {}
foreach pin_name $pins {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
}
set drivers [lsort -unique $drivers]

remove_fillers
global_route -start_incremental

# Upsize in place; every other cell stays where it is while the resized ones are legalized
set resized {}
foreach name $drivers {
  set inst [$block findInst $name]
  set larger [eco_larger [[$inst getMaster] getName]]
  if {$larger eq "" || [$db findMaster $larger] eq "NULL"} {
    puts $summary "  kept $name ([[$inst getMaster] getName]): no larger buffer or inverter"
    continue
  }
  puts $summary "  $name: [[$inst getMaster] getName] -> $larger"
  $inst swapMaster [$db findMaster $larger]
  lappend resized $inst
}
if {![llength $resized]} {
  puts $summary "nothing left to resize"
  close $summary
  exit
}
set locations {}
set held {}
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The wires of every net on a moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
  if {[dict get $locations [$inst getName]] ne [$inst getLocation] || [lsearch -exact $resized $inst] >= 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts $summary "[llength $resized] cells resized, [dict size $touched] nets routed again"
close $summary

global_route -end_incremental
detailed_route -droute_end_iter 20 -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)
