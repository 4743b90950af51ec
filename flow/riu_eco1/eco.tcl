# ECO 1: THROTTLE HOLD ON THE ROUTED TOP
# The netlist edit that the patched RTL asks for, made on the release-1.0.1 routed database. Every
# object is found by query from the flops that the RTL names. New cells go on free sites near the
# logic that they join, and only the fill and decap under them is removed; no existing cell moves.
# New flops are scan flops, stitched into their clock's chain next to a neighbour, and clocked from
# the nearest ungated leaf of their clock. Only new and changed nets are routed.
foreach liberty $::env(ECO_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) w]

# The routing layers and capacities of the top's own global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/riu/global_route_prepare.tcl
global_route -start_incremental

# QUERIES
# Instances of the control pocket by their RTL name, without the escapes and the synthesis suffix
set ::rtl_flops {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_ctrl.* $name]} {
    dict set ::rtl_flops [lindex [split $name \$] 0] $inst
  }
}

proc ::flop {name} {
  if {![dict exists $::rtl_flops $name]} { utl::error ECO 1 "no flop $name" }
  return [dict get $::rtl_flops $name]
}

proc ::pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { utl::error ECO 2 "[$inst getName]/$pin is open" }
  return $net
}

proc ::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  utl::error ECO 3 "[$net getName] has no driver"
}

# The cell that drives a pin, which must be of the expected kind
proc ::driver_of {inst pin pattern} {
  set cell [driver [pin_net $inst $pin]]
  if {![string match $pattern [[$cell getMaster] getName]]} {
    utl::error ECO 4 "[$inst getName]/$pin is driven by [[$cell getMaster] getName], not $pattern"
  }
  return $cell
}

# The net behind a chain of buffers
proc ::unbuffered {net} {
  while 1 {
    set cell [driver $net]
    if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} { return $net }
    set net [pin_net $cell A]
  }
}

# An input port's net behind its input buffer. A port that the base design left unread gets a
# buffer of its own by its pin, as every other input has.
proc ::port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[regexp {^BUF} [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [pin_net $cell Y]
    }
  }
  set name "eco1_[string map {[ _ ] {}} $port]_input"
  set box [$bterm getBBox]
  set ::anchor($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [gate BUFx4_ASAP7_75t_R $name $name [list A $net]]
}

# EDIT PRIMITIVES
# New cells are recorded with the place that they should go near; existing nets that gain or lose
# a pin are recorded to be routed again
set ::new_cells {}
set ::new_flops {}
set ::touched {}

proc ::new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc ::connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  if {[$net getWire] ne "NULL" || [$net getITermCount] > 0} {
    dict set ::touched [$net getName] $net
  }
  $iterm connect $net
}

# new_cell MASTER NAME GROUP {PIN NET ...}: the output pin is given last
proc ::new_cell {master name group pins} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { utl::error ECO 5 "cannot make $name of $master" }
  foreach {pin net} $pins {
    connect $cell $pin $net
  }
  lappend ::new_cells [list $cell $group]
  return $cell
}

# gate MASTER NAME GROUP {PIN NET ...}: a new cell NAME_cell that drives a new net NAME from Y
proc ::gate {master name group pins} {
  set output [new_net $name]
  new_cell $master ${name}_cell $group [concat $pins [list Y $output]]
  return $output
}

# A scan flop of the patched RTL; its clock, scan input and scan enable come later
proc ::scan_flop {name group} {
  set cell [new_cell SDFHx1_ASAP7_75t_R $name $group {}]
  set q [new_net "[string map {\\ {} \$ _} $name]_qn"]
  connect $cell QN $q
  lappend ::new_flops [list $cell $group]
  return $cell
}

proc ::qn {flop} { return [pin_net $flop QN] }

# FABRIC SIDE
# The new logic is built from flops and ports only, as the patched RTL states it, so that it does
# not rest on how synthesis shaped the logic around it
set fabric_reset [port_net hresetn]
set write_pending [flop u_ctrl.u_slave.write_pending]
set waiting [flop u_ctrl.u_slave.waiting]
set held_write [flop u_ctrl.u_slave.held_write]
set ready_out [flop u_ctrl.u_slave.hreadyout]
for {set bit 0} {$bit < 4} {incr bit} {
  set index($bit) [qn [flop u_ctrl.u_slave.held_index\[$bit\]]]
}

# Writes: SENSOR_CTRL (9) or THROTTLE_MASK (11) sends the settings, 11 also loads HOLD
set write_9_or_11_high [gate NOR3x1_ASAP7_75t_R eco1_write_9_or_11_high fabric \
  [list A [qn $write_pending] B $index(3) C $index(0)]]
set settings_write_n [gate NAND2x1_ASAP7_75t_R eco1_settings_write_n fabric [list A $write_9_or_11_high B $index(2)]]
set index_1 [gate INVx1_ASAP7_75t_R eco1_index_1 fabric [list A $index(1)]]
set written [gate AND3x1_ASAP7_75t_R eco1_written_11 fabric [list A $write_9_or_11_high B $index(2) C $index_1]]
set not_written [gate INVx1_ASAP7_75t_R eco1_written_11_n fabric [list A $written]]

# The settings handshake's launch: a write or a pending send, not busy, not in reset
set settings_send [gate NAND2x1_ASAP7_75t_R eco1_settings_send fabric \
  [list A $settings_write_n B [qn [flop u_ctrl.u_regs.settings_pending]]]]
set not_busy [gate XNOR2x1_ASAP7_75t_R eco1_settings_not_busy fabric \
  [list A [qn [flop u_ctrl.u_settings_handshake.request]] B [qn [flop u_ctrl.u_settings_handshake.u_acknowledge_sync.q]]]]
set reset_seen [gate INVx1_ASAP7_75t_R eco1_control_reset_seen fabric [list A [qn [flop u_ctrl.control_reset_seen]]]]
set link_up [gate AND3x1_ASAP7_75t_R eco1_link_up fabric \
  [list A $fabric_reset B $reset_seen C [qn [flop u_ctrl.u_control_reset_sync.q]]]]
set launch [gate AND3x1_ASAP7_75t_R eco1_settings_launch fabric [list A $settings_send B $not_busy C $link_up]]
set not_launch [gate INVx1_ASAP7_75t_R eco1_settings_launch_n fabric [list A $launch]]

# Read-back: hrdata takes read_data for THROTTLE_MASK (11) when a wait for it ends with a read,
# or when a legal word read of it is taken without a wait
set held_11_high [gate NOR3x1_ASAP7_75t_R eco1_held_index_11_high read [list A $index(3) B $index(1) C $index(0)]]
set waiting_high [gate INVx1_ASAP7_75t_R eco1_waiting read [list A [qn $waiting]]]
set read_after_wait [gate AND4x1_ASAP7_75t_R eco1_read_after_wait read \
  [list A $held_11_high B $index(2) C $waiting_high D [qn $held_write]]]
set address_zero_high [gate NOR3x1_ASAP7_75t_R eco1_address_zero_high read \
  [list A [port_net haddr\[11\]] B [port_net haddr\[10\]] C [port_net haddr\[9\]]]]
set address_zero_middle [gate NOR3x1_ASAP7_75t_R eco1_address_zero_middle read \
  [list A [port_net haddr\[8\]] B [port_net haddr\[7\]] C [port_net haddr\[6\]]]]
set address_zero_low [gate NOR3x1_ASAP7_75t_R eco1_address_zero_low read \
  [list A [port_net haddr\[4\]] B [port_net haddr\[1\]] C [port_net haddr\[0\]]]]
set address_ones [gate AND3x1_ASAP7_75t_R eco1_address_ones read \
  [list A [port_net haddr\[5\]] B [port_net haddr\[3\]] C [port_net haddr\[2\]]]]
set word_read [gate NOR3x1_ASAP7_75t_R eco1_word_read read \
  [list A [port_net hsize\[2\]] B [port_net hsize\[0\]] C [port_net hwrite]]]
set selected [gate AND3x1_ASAP7_75t_R eco1_selected read [list A [port_net hsize\[1\]] B [port_net hsel] C [port_net hready]]]
set ready_high [gate INVx1_ASAP7_75t_R eco1_ready_out read [list A [qn $ready_out]]]
set taken [gate AND3x1_ASAP7_75t_R eco1_transfer_taken read [list A [port_net htrans\[1\]] B $ready_high C [qn $waiting]]]
set address_11 [gate AND4x1_ASAP7_75t_R eco1_address_11 read \
  [list A $address_zero_high B $address_zero_middle C $address_zero_low D $address_ones]]
set read_direct [gate AND4x1_ASAP7_75t_R eco1_read_direct read [list A $address_11 B $word_read C $selected D $taken]]
set read_either [gate OR2x2_ASAP7_75t_R eco1_read_either read [list A $read_after_wait B $read_direct]]
set read_hold [gate AND2x2_ASAP7_75t_R eco1_read_hold read [list A $fabric_reset B $read_either]]

for {set bit 0} {$bit < 8} {incr bit} {
  set data [port_net hwdata\[[expr {$bit + 8}]\]]

  # THROTTLE_HOLD: next = written ? hwdata : q, taken under hresetn
  set fabric [scan_flop "u_ctrl.u_regs.throttle_hold\\\[$bit\\\]\$_SDFFE_PP0P_" fabric]
  set q [gate INVx1_ASAP7_75t_R eco1_hold_q_$bit fabric [list A [qn $fabric]]]
  set next [gate AO22x1_ASAP7_75t_R eco1_hold_next_$bit fabric [list A1 $written A2 $data B1 $not_written B2 $q]]
  set d [gate AND2x2_ASAP7_75t_R eco1_hold_d_$bit fabric [list A $fabric_reset B $next]]
  connect $fabric D $d

  # held_data[8 + bit] = launch ? next : held
  set held [scan_flop "u_ctrl.u_settings_handshake.held_data\\\[[expr {$bit + 8}]\\\]\$_DFFE_PP_" fabric]
  set held_q [gate INVx1_ASAP7_75t_R eco1_held_q_$bit fabric [list A [qn $held]]]
  set held_d [gate AO22x1_ASAP7_75t_R eco1_held_d_$bit fabric [list A1 $launch A2 $next B1 $not_launch B2 $held_q]]
  connect $held D $held_d
  set held_flop($bit) $held

  # hrdata[8 + bit] also takes next on a read of THROTTLE_MASK, whose other bits read 0 there
  set hrdata [flop u_ctrl.u_slave.hrdata\[[expr {$bit + 8}]\]]
  set old_d [pin_net $hrdata D]
  set read_d [gate AO21x1_ASAP7_75t_R eco1_hrdata_d_[expr {$bit + 8}] read [list A1 $read_hold A2 $next B $old_d]]
  connect $hrdata D $read_d
}

# CORE COPY OF HOLD BY THE MASK STAGE
# The copies load when the settings handshake's synchronized request differs from its acknowledge.
# They sit by the mask stage, so the valid strobe and the held bits run from the pocket through the
# channel between slices 1 and 2, about 200 um with no rows on the way, each from a strong buffer.
set mask_flop [flop u_ctrl.u_regs.throttle_mask]
set held7 [flop u_ctrl.u_settings_handshake.held_data\[7\]]
set mask_copy [flop u_ctrl.u_sensor_if.throttle_mask]
set valid [gate XOR2x2_ASAP7_75t_R eco1_settings_valid source \
  [list A [qn [flop u_ctrl.u_settings_handshake.u_request_sync.q]] B [qn [flop u_ctrl.u_settings_handshake.acknowledge]]]]
set valid_spine [gate BUFx12f_ASAP7_75t_R eco1_settings_valid_spine source [list A $valid]]
set valid [gate BUFx4_ASAP7_75t_R eco1_settings_valid_local core [list A $valid_spine]]
set not_valid [gate INVx1_ASAP7_75t_R eco1_settings_valid_n core [list A $valid]]

# The mask stage and throttle take the core control reset through NOR2(..., reset). MASK for the
# counter is its copy's QN as buffered to the mask stage, found in the mask stage's input cone.
set unmasked [flop u_ctrl.u_sensor_if.alarm_unmasked]
set mask_n [qn $mask_copy]
set cone [list [pin_net $unmasked D]]
for {set depth 0} {$depth < 3} {incr depth} {
  set next_cone {}
  foreach net $cone {
    set cell [driver $net]
    if {[string match SDF* [[$cell getMaster] getName]]} continue
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[unbuffered [$iterm getNet]] eq [qn $mask_copy]} { set mask_n [$iterm getNet] }
      lappend next_cone [$iterm getNet]
    }
  }
  set cone $next_cone
}
puts $report "inverted MASK at the mask stage: [$mask_n getName]"

set throttle [flop u_ctrl.u_sensor_if.throttle]
set throttle_nor [driver_of $throttle D NOR2*]
set unmasked_pin ""
foreach pin {A B} {
  if {[pin_net $throttle_nor $pin] eq [qn $unmasked]} {
    set unmasked_pin $pin
  } else {
    set core_reset [pin_net $throttle_nor $pin]
  }
}
if {$unmasked_pin eq ""} { utl::error ECO 10 "throttle does not take the mask stage's QN" }

for {set bit 0} {$bit < 8} {incr bit} {
  set held_bit [gate BUFx12f_ASAP7_75t_R eco1_held_spine_$bit source [list A [qn $held_flop($bit)]]]
  set copy [scan_flop "u_ctrl.u_sensor_if.throttle_hold\\\[$bit\\\]\$_DFFE_PP_" core]
  set copy_n [gate AO22x1_ASAP7_75t_R eco1_copy_mux_n_$bit core \
    [list A1 $valid A2 $held_bit B1 $not_valid B2 [qn $copy]]]
  set copy_d [gate NOR2x1_ASAP7_75t_R eco1_copy_d_$bit core [list A $core_reset B $copy_n]]
  connect $copy D $copy_d
  set copy_flop($bit) $copy
}

# HOLD COUNTER
# count = reset or MASK ? 0 : unmasked ? HOLD : count != 0 ? count - 1 : 0. zero(k) is set when
# bits below k are all 0, so count - 1 flips bit k exactly then.
for {set bit 0} {$bit < 8} {incr bit} {
  set count($bit) [scan_flop "u_ctrl.u_sensor_if.hold_count\\\[$bit\\\]\$_DFFE_PP_" core]
}
set zero(1) [qn $count(0)]
set decrement(0) [qn $count(0)]
for {set bit 1} {$bit < 8} {incr bit} {
  set decrement($bit) [gate XNOR2x1_ASAP7_75t_R eco1_count_decrement_$bit core [list A [qn $count($bit)] B $zero($bit)]]
  set zero([expr {$bit + 1}]) [gate AND2x2_ASAP7_75t_R eco1_count_zero_[expr {$bit + 1}] core [list A $zero($bit) B [qn $count($bit)]]]
}
set nonzero [gate INVx1_ASAP7_75t_R eco1_count_nonzero core [list A $zero(8)]]
set unmasked_high [gate INVx1_ASAP7_75t_R eco1_unmasked core [list A [qn $unmasked]]]
set count_down [gate AND2x2_ASAP7_75t_R eco1_count_down core [list A $nonzero B [qn $unmasked]]]
set mask_high [gate INVx1_ASAP7_75t_R eco1_mask core [list A $mask_n]]
set count_enable [gate NOR2x1_ASAP7_75t_R eco1_count_enable core [list A $core_reset B $mask_high]]
for {set bit 0} {$bit < 8} {incr bit} {
  set copy_high [gate INVx1_ASAP7_75t_R eco1_copy_$bit core [list A [qn $copy_flop($bit)]]]
  set count_next [gate AO22x1_ASAP7_75t_R eco1_count_next_$bit core \
    [list A1 $unmasked_high A2 $copy_high B1 $count_down B2 $decrement($bit)]]
  set count_d [gate AND2x2_ASAP7_75t_R eco1_count_d_$bit core [list A $count_enable B $count_next]]
  connect $count($bit) D $count_d
}

# throttle = (unmasked or (count != 0 and not MASK)) and not reset
set throttle_n [gate AOI21x1_ASAP7_75t_R eco1_throttle_n core [list A1 $nonzero A2 $mask_n B $unmasked_high]]
connect $throttle_nor $unmasked_pin $throttle_n

puts $report "cells added: [llength $::new_cells], of them flops: [llength $::new_flops]"
set cell_list [open $::env(ECO_CELLS_OUT) w]
foreach entry $::new_cells {
  puts $cell_list [[lindex $entry 0] getName]
}
close $cell_list

# PLACEMENT
# Each group goes near the flops that it joins: the fabric logic and the sources of the long wires
# by MASK and the held word, the read-back by hrdata[15:8], the core logic by the mask stage and
# the throttle flop. Free sites are those that only fill and decap cover.
proc ::centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
set hrdata_high {}
for {set bit 8} {$bit < 16} {incr bit} {
  lappend hrdata_high [flop u_ctrl.u_slave.hrdata\[$bit\]]
}
set anchor(fabric) [centre [list $mask_flop $held7]]
set anchor(source) [centre [list $held7 $mask_copy]]
set anchor(read) [centre $hrdata_high]
set anchor(core) [centre [list $unmasked $throttle]]

set fill_patterns $::env(FILL_CELLS)
proc ::is_fill {master} {
  foreach pattern $::fill_patterns {
    if {[string match $pattern [$master getName]]} { return 1 }
  }
  return 0
}

# Rows by their lower edge; each holds its segments, taken intervals and fill cells
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lsort -integer [dict keys $rows]] 0]
set taken {}
set fills {}
proc ::take {y x0 x1} {
  dict lappend ::taken $y [list $x0 $x1]
}

# Lower edges of the rows that the span y0 to y1 overlaps
proc ::rows_of {y0 y1} {
  set found {}
  set y [expr {$y0 - (($y0 - $::row_base) % $::row_height)}]
  for {} {$y < $y1} {incr y $::row_height} {
    if {[dict exists $::rows $y]} { lappend found $y }
  }
  return $found
}

# The sensor's cells keep 4 um away, as the floorplan's keep-out does
set new_names {}
foreach entry $::new_cells {
  dict set new_names [[lindex $entry 0] getName] 1
}
set keep_out [expr {4 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [dict exists $new_names [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {[is_fill [$inst getMaster]]} {
    foreach y [rows_of $y0 $y1] { dict lappend fills $y $inst }
    continue
  }
  if {[[$inst getMaster] getName] eq "riu_sensor"} {
    set x0 [expr {$x0 - $keep_out}]
    set x1 [expr {$x1 + $keep_out}]
    set y0 [expr {$y0 - $keep_out}]
    set y1 [expr {$y1 + $keep_out}]
  }
  foreach y [rows_of $y0 $y1] { take $y $x0 $x1 }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [rows_of [$box yMin] [$box yMax]] { take $y [$box xMin] [$box xMax] }
}

# The free place nearest a point for a cell of the given width: rows by distance, and in each row
# the gaps between taken intervals within its segments, on the site grid
proc ::free_place {width tx ty} {
  set um [[ord::get_db_block] getDbUnitsPerMicron]
  foreach radius {5 10 20 40} {
    set reach [expr {$radius * $um}]
    set best ""
    foreach y [rows_of [expr {$ty - $reach}] [expr {$ty + $reach}]] {
      set dy [expr {abs($y + $::row_height / 2 - $ty)}]
      if {$best ne "" && $dy >= [lindex $best 0]} continue
      set intervals {}
      if {[dict exists $::taken $y]} { set intervals [lsort -integer -index 0 [dict get $::taken $y]] }
      foreach segment [dict get $::rows $y] {
        lassign $segment s0 s1 orient site
        set cursor $s0
        foreach interval [concat $intervals [list [list $s1 $s1]]] {
          lassign $interval i0 i1
          if {$i1 <= $cursor} continue
          set g1 [expr {min($i0, $s1)}]
          set x [expr {max($cursor, min($tx - $width / 2, $g1 - $width))}]
          set x [expr {$s0 + (($x - $s0 + $site - 1) / $site) * $site}]
          if {$x + $width <= $g1} {
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
          }
          set cursor [expr {max($cursor, $i1)}]
          if {$cursor >= $s1} break
        }
      }
    }
    if {$best ne ""} { return [lrange $best 1 end] }
  }
  utl::error ECO 11 "no free place within 40 um of ([ord::dbu_to_microns $tx], [ord::dbu_to_microns $ty])"
}

# Flops first, so that they sit closest to their anchors, then the gates. Each new cell keeps a few
# sites from every other cell, so that the new pins do not crowd the routing beside the sensor.
set padding [expr {$::env(ECO_PADDING_SITES) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set removed 0
set order [lsort -command {apply {{a b} {
  expr {[string match SDF* [[[lindex $b 0] getMaster] getName]] - [string match SDF* [[[lindex $a 0] getMaster] getName]]}
}}} $::new_cells]
foreach entry $order {
  lassign $entry cell group
  lassign $anchor($group) tx ty
  set width [[$cell getMaster] getWidth]
  lassign [free_place [expr {$width + 2 * $padding}] $tx $ty] x y orient
  set x [expr {$x + $padding}]
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  take $y [expr {$x - $padding}] [expr {$x + $width + $padding}]

  set kept {}
  if {[dict exists $fills $y]} {
    foreach fill [dict get $fills $y] {
      set box [$fill getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $width} {
        odb::dbInst_destroy $fill
        incr removed
      } else {
        lappend kept $fill
      }
    }
  }
  dict set fills $y $kept
}
puts $report "fill and decap cells removed under them: $removed"
foreach group [lsort [array names anchor]] {
  lassign $anchor($group) x y
  puts $report "group $group near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

# CLOCKS
# The leaves of a clock: nets reached from its port through buffers and inverters only, driving
# flops, with the port's polarity. A clock gate ends the search, so its nets are never leaves.
proc ::clock_leaves {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list [list $net 0]]
  set leaves {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set out [[$cell findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue [list $out [expr {$inverted ^ [string match *INV* $master]}]] }
      } elseif {$pin eq "CLK" && [string match SDF* $master]} {
        incr sinks
      }
    }
    if {$sinks && !$inverted} { lappend leaves $net }
  }
  return $leaves
}

foreach {group port} {fabric hclk core clk} {
  set leaves [clock_leaves $port]
  foreach entry $::new_flops {
    lassign $entry flop flop_group
    if {$flop_group ne $group} continue
    lassign [centre [list $flop]] fx fy
    set best ""
    foreach leaf $leaves {
      lassign [centre [list [driver $leaf]]] lx ly
      set distance [expr {abs($lx - $fx) + abs($ly - $fy)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
    }
    connect $flop CLK [lindex $best 1]
    puts $report "clock: [$flop getName] on [[lindex $best 1] getName] ([ord::dbu_to_microns [lindex $best 0]] um from its driver)"
  }
}

# SCAN
# Each group's flops, in order of place, go into the chain just ahead of an existing flop of the
# same clock by them: MASK's fabric flop for hclk, the mask stage for clk
proc ::stitch_before {anchor flops} {
  set previous [pin_net $anchor SI]
  set enable [pin_net $anchor SE]
  foreach flop $flops {
    connect $flop SE $enable
    connect $flop SI $previous
    set previous [qn $flop]
  }
  connect $anchor SI $previous
}
foreach {group anchor_flop} [list fabric $mask_flop core $unmasked] {
  set placed {}
  foreach entry $::new_flops {
    lassign $entry flop flop_group
    if {$flop_group eq $group} { lappend placed [concat [list $flop] [centre [list $flop]]] }
  }
  set sorted [lmap item [lsort -integer -index 2 [lsort -integer -index 1 $placed]] { lindex $item 0 }]
  stitch_before $anchor_flop $sorted
  puts $report "scan: [llength $sorted] flops ahead of [$anchor_flop getName]"
}

# Chain lengths in the top, in the form of the stitch report
proc ::chain_flops {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  for {set step 0} {$step < 100000} {incr step} {
    set frontier [list $net]
    set found ""
    for {set depth 0} {$depth < 8 && $found eq "" && [llength $frontier]} {incr depth} {
      set next_frontier {}
      foreach candidate $frontier {
        foreach bterm [$candidate getBTerms] {
          if {[$bterm getName] eq "scan_out\[$index\]"} { return $flops }
        }
        foreach iterm [$candidate getITerms] {
          if {[$iterm isOutputSignal]} continue
          set cell [$iterm getInst]
          set master [[$cell getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SI" && [string match SDF* $master]} {
            set found [pin_net $cell QN]
            incr flops
          } elseif {$master eq "riu_slice" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
            set found [pin_net $cell "scan_out\[$chain\]"]
          } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
            lappend next_frontier [pin_net $cell Y]
          }
        }
      }
      set frontier $next_frontier
    }
    if {$found eq ""} { utl::error ECO 12 "chain $index ends after $flops flops at [$net getName]" }
    set net $found
  }
  utl::error ECO 13 "chain $index does not end"
}
for {set chain 0} {$chain < 9} {incr chain} {
  set line "chain to scan_out\[$chain\]: [chain_flops $chain] flops of the top"
  puts $report $line
  utl::info ECO 20 $line
}

# ROUTING
# New nets have no wires yet; the wires of existing nets that gained or lost a pin go
global_connect
check_placement -verbose
set rerouted 0
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { incr new_nets }
}
puts $report "existing nets routed again: $rerouted; nets without wires to route: $new_nets"
global_route -end_incremental -congestion_iterations 0 -congestion_report_file $::env(ECO_CONGESTION)
detailed_route -droute_end_iter 20 -verbose 0

# Fill and decap go back into the gaps beside the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_DB_OUT)
write_def $::env(ECO_DEF_OUT)
# The netlist leaves out the cells without logic, as the flow's final netlist does
set physical {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[is_fill $master] || [string match TAPCELL* [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(ECO_NETLIST_OUT)
close $report
