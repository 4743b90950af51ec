# MACRO CLOCK PINS
# Each macro that the level's clock_prepare.tcl took off the clock net gets a clock buffer of its
# own (MACRO_CLOCK_BUFFER), driven from the net that feeds the nearest ungated register leaf
# buffer of the MACRO_CLOCK_PORT tree. The macro is then clocked at the leaf level like the
# registers around it, and shares their tree down to that level. The buffer stands halfway
# between that leaf buffer and the macro's clock pin, and is kept as placed. Its cell and net
# are named after MACRO_CLOCK_NAME.
set clock_port   $::env(MACRO_CLOCK_PORT)
set macro_buffer $::env(MACRO_CLOCK_BUFFER)
set macro_name   $::env(MACRO_CLOCK_NAME)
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

# The port that buffers and inverters alone lead back to from net; empty for a gated net. The
# tree builder may use the kit's clock inverters (CKINVDC) as well as its buffers; it keeps each
# register's clock upright, so a register's leaf net has an even number of inverters above it.
proc ::clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      if {[$net getBTermCount] == 0} { return "" }
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# Leaf buffers of the tree: they drive registers, and their net leads back to the clock port
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [net_driver $net]
  if {$driver eq "" || [clock_root $net] ne $clock_port} continue
  dict set leaves [$net getName] [list [$driver getInst] {*}[box_centre [[$driver getInst] getBBox]]]
}
if {![dict size $leaves]} {
  utl::error FLW 961 "no ungated register leaf net of the $clock_port tree was found"
}

# A macro with several clock pins gets one buffer for all of them
set macros {}
foreach entry $::macro_clocks {
  lassign $entry inst_name pin_name original
  dict lappend macros $inst_name $pin_name
}

set count 0
dict for {inst_name pin_names} $macros {
  set macro [$block findInst $inst_name]
  lassign [box_centre [[$macro findITerm [lindex $pin_names 0]] getBBox]] x y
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
  set copy [odb::dbInst_create $block [$db findMaster $macro_buffer] "clkbuf_${macro_name}_$count"]
  set net [odb::dbNet_create $block "clknet_${macro_name}_$count"]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  lassign [box_centre [$best getBBox]] leaf_x leaf_y
  $copy setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $copy setPlacementStatus PLACED
  utl::info FLW 962 "$inst_name ($pin_names) on clkbuf_${macro_name}_$count, beside [$best getName] on [$parent getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr count
}
global_connect
detailed_placement
set_dont_touch [get_cells clkbuf_${macro_name}_*]

# TIMING REPAIR
# The constraints (CLOCK_TREE_SDC) are read again once the tree is built, so that the port delays
# count from the mean clock arrival at the registers; setup and hold are then repaired at both
# corners
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
