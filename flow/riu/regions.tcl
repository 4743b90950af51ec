source $::env(RIU_FLOORPLAN_TCL)

# PLACEMENT REGIONS
# The spine's logic is fenced into the spine and the fabric's into the control pocket; the hub's
# fills the west leg around them. Registers belong to the region of their module. A gate joins a
# region when every register, macro pin and port that its output reaches, up to the next
# register, belongs to that region; shared gates stay outside the fences. The fences hold for
# global placement only (region_release.tcl).
set block [ord::get_db_block]

# PORT BUFFERS
# Made here rather than by the flow's placement step, so that each joins the region of its port
buffer_ports

# throttle's wire runs north on M7 over u_slice2 from its port buffer in the spine to the pin on
# the notch's south face. A repair buffer put near the pin would be legalized into the hub beside
# the notch, from where no wire reaches the pin inside the die, so the net is kept whole and its
# buffer is made strong enough to drive it.
set throttle_net [$block findNet throttle]
foreach iterm [$throttle_net getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  }
}
set_dont_touch [get_nets throttle]

# The credit counters stand beside the issue check in the hub; only their far-leg return
# register is in the spine. The alarm's capture, mask and throttle flops sit in the spine by
# the sensor, below the throttle pin.
proc riu_region_of_name {name} {
  foreach flop {alarm_captured alarm_unmasked throttle} {
    if {[string match "u_ctrl.u_sensor_if.$flop\$*" $name]} { return spine }
  }
  # The core data reset's synchronizer, its test bypass and its select stand in the spine, by the
  # link outputs that the reset gates, and not in the pocket 250 um away
  if {[string match u_ctrl.u_core_reset.* $name]} { return spine }
  if {[string match u_ctrl.* $name]} { return pocket }
  # The prefix sums are registered by the slices' counts, which the spine's status register holds
  if {[string match u_sequencer.base_sum* $name]} { return spine }
  if {[string match u_spine_credit.credit_return* $name]} { return spine }
  if {[string match u_spine_credit.* $name]} { return hub }
  if {[string match u_spine_* $name]} { return spine }
  return hub
}

# Region of each sink: a register or clock gate by its name, a macro pin by the macro
proc riu_sink_region {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    riu_slice { return spine }
    riu_sensor { return pocket }
    fakeram* { return hub }
  }
  return [riu_region_of_name [$inst getName]]
}

# A port belongs to the fenced region whose edge holds its pin, else to the hub. throttle's
# pin is reached only from the spine.
proc riu_port_region {bterm} {
  if {[$bterm getName] eq "throttle"} { return spine }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
        return [[lindex [$region getGroups] 0] getName]
      }
    }
  }
  return hub
}

proc riu_is_sequential {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^(SDFH|DFF|ICG)} [$master getName]]
}

# Regions that each gate's output reaches, memoized
set ::riu_reach {}
proc riu_reach {inst} {
  set name [$inst getName]
  if {[dict exists $::riu_reach $name]} { return [dict get $::riu_reach $name] }
  dict set ::riu_reach $name {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend found [riu_port_region $bterm]
    }
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set sink [$load getInst]
      if {[riu_is_sequential $sink]} {
        lappend found [riu_sink_region $load]
      } else {
        lappend found {*}[riu_reach $sink]
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::riu_reach $name $found
  return $found
}

# FENCES
foreach region_name $::env(RIU_FENCES) {
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType EXCLUSIVE
  set box [dict get $::riu_floorplan $region_name]
  lassign [lmap value $box { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group($region_name) [odb::dbGroup_create $region $region_name]
}

# The sampler link's ready gate stands at the smp_ready pin, in a fence of its own two rows high: its
# inputs come from the ingress in the hub and from the core data reset's synchronizer in the spine,
# and the pin is on the west face, so a gate placed by its inputs left a long wire to the pin
set pin_box [[lindex [[$block findBTerm smp_ready] getBPins] 0] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set gate_y [expr {[$core yMin] + (([$pin_box yMin] - [$core yMin]) / $row_height) * $row_height}]
set gate_region [odb::dbRegion_create $block ready_gate]
$gate_region setRegionType EXCLUSIVE
odb::dbBox_create $gate_region [$core xMin] [expr {$gate_y - $row_height}] [expr {[$core xMin] + 4 * $dbu}] \
  [expr {$gate_y + $row_height}]
set group(ready_gate) [odb::dbGroup_create $gate_region ready_gate]

set members [dict create spine 0 pocket 0 hub 0 shared 0 ready_gate 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  if {[$inst getName] eq "u_hub_ingress.u_ready_gate"} {
    set region_name ready_gate
  } elseif {[riu_is_sequential $inst] || [string match u_ctrl.u_core_reset.* [$inst getName]]} {
    set region_name [riu_region_of_name [$inst getName]]
  } else {
    set reached [riu_reach $inst]
    set region_name [expr {[llength $reached] == 1 ? [lindex $reached 0] : "shared"}]
  }
  dict incr members $region_name
  if {[info exists group($region_name)]} {
    $group($region_name) addInst $inst
  }
}
utl::info FLW 950 "placement regions: [dict get $members spine] cells in the spine, [dict get $members pocket] in the pocket, [dict get $members hub] in the hub, [dict get $members ready_gate] at the smp_ready pin, [dict get $members shared] free"
