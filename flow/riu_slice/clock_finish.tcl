# MEMORY CLOCK PINS
# Each memory gets a leaf buffer of its own, driven from the net that feeds the nearest register
# leaf buffer of the ungated tree. The memory is then clocked at the leaf level like the
# registers around it, and shares their tree down to that level. A memory clock pin loads 25 fF
# (a register's 0.6 fF), so the buffer is a large one, kept as placed. It stands halfway
# between that leaf buffer and the memory: the ID buffer's northern banks lie 40 to 60 um from
# any register, and the wire is split between the net above and the buffer's own.
set memory_buffer BUFx16f_ASAP7_75t_SL
set block [ord::get_db_block]
set db [ord::get_db]

proc ::box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A clock net is ungated when buffers and inverters alone lead back from it to the clock port
proc ::ungated {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return [expr {[$net getBTermCount] > 0}] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![ungated $net]} continue
  dict set leaves [$net getName] [list [$driver getInst] {*}[box_centre [[$driver getInst] getBBox]]]
}
if {![dict size $leaves]} {
  utl::error FLW 941 "no ungated register leaf net of the clock tree was found"
}

set memories {}
foreach entry $::slice_memory_clocks {
  lassign $entry inst_name pin_name original
  dict lappend memories $inst_name $pin_name
}

set count 0
dict for {inst_name pin_names} $memories {
  set memory [$block findInst $inst_name]
  lassign [box_centre [[$memory findITerm [lindex $pin_names 0]] getBBox]] x y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }

  set parent [[$best findITerm A] getNet]
  set copy [odb::dbInst_create $block [$db findMaster $memory_buffer] "clkbuf_memory_$count"]
  set net [odb::dbNet_create $block "clknet_memory_$count"]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$memory findITerm $pin_name] connect $net
  }
  lassign [box_centre [$best getBBox]] leaf_x leaf_y
  $copy setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $copy setPlacementStatus PLACED
  utl::info FLW 942 "$inst_name ($pin_names) on clkbuf_memory_$count, beside [$best getName] on [$parent getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr count
}
global_connect
detailed_placement
set_dont_touch [get_cells clkbuf_memory_*]

# TIMING REPAIR
# The constraints are read again once the tree is built, so the port delays count from the mean
# clock arrival at the registers; setup and hold are then repaired at both corners
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
