# MACRO CLOCK PINS
# Each edge-buffer bank and the sensor get a clock buffer of their own, driven from the net that
# feeds the nearest ungated register leaf buffer, so that they are clocked at the leaf level
# like the registers around them. The buffer stands halfway between that leaf buffer and the
# macro's clock pin, and is kept as placed.
set macro_buffer BUFx12f_ASAP7_75t_L
set block [ord::get_db_block]
set db [ord::get_db]

proc ::riu_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::riu_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A clock net is ungated when buffers and inverters alone lead back from it to the clock port
proc ::riu_ungated {net} {
  while {1} {
    set driver [riu_driver $net]
    if {$driver eq ""} { return [expr {[$net getBTermCount] > 0}] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
}

# Leaf buffers of the clk tree: they drive registers, and their net leads back to clk
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [riu_driver $net]
  if {$driver eq "" || ![riu_ungated $net]} continue
  set root $net
  while {[riu_driver $root] ne ""} {
    set root [[[[riu_driver $root] getInst] findITerm A] getNet]
  }
  if {[[lindex [$root getBTerms] 0] getName] ne "clk"} continue
  dict set leaves [$net getName] [list [$driver getInst] {*}[riu_centre [[$driver getInst] getBBox]]]
}
if {![dict size $leaves]} {
  utl::error FLW 961 "no ungated leaf net of the clk tree was found"
}

set count 0
foreach entry $::riu_macro_clocks {
  lassign $entry inst_name pin_name original
  set macro [$block findInst $inst_name]
  lassign [riu_centre [[$macro findITerm $pin_name] getBBox]] x y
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
  set copy [odb::dbInst_create $block [$db findMaster $macro_buffer] "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net
  [$macro findITerm $pin_name] connect $net
  lassign [riu_centre [$best getBBox]] leaf_x leaf_y
  $copy setLocation [expr {($leaf_x + $x) / 2}] [expr {($leaf_y + $y) / 2}]
  $copy setPlacementStatus PLACED
  utl::info FLW 962 "$inst_name/$pin_name on clkbuf_macro_$count, beside [$best getName] on [$parent getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away"
  incr count
}
global_connect
detailed_placement
set_dont_touch [get_cells clkbuf_macro_*]

# TIMING REPAIR
# The constraints are read again once the tree is built, so that the port delays count from the
# mean clock arrival at the registers; setup and hold are then repaired at both corners
set ::clock_tree_built 1
read_sdc $::env(RIU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
