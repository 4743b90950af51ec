source $::env(RIU_FLOORPLAN_TCL)

proc riu_instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc riu_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# SLICES
# One row along the south leg, u_slice0 at the west end, none turned
set slices [riu_instances_of riu_slice]
if {[llength $slices] != 4} {
  error "expected four slice partitions, found [llength $slices]"
}
foreach name $slices origin [dict get $::riu_floorplan slices] {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
}

# EDGE BUFFER
# Along the hub's north edge beside the sampler pins, bank 0 westmost, pins facing west
set banks [riu_instances_of fakeram7_256x256]
if {[llength $banks] != 4} {
  error "expected four edge-buffer banks, found [llength $banks]"
}
foreach name $banks origin [dict get $::riu_floorplan srams] {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
}

# SENSOR
set sensors [riu_instances_of riu_sensor]
if {[llength $sensors] != 1} {
  error "expected one sensor, found [llength $sensors]"
}
lassign [dict get $::riu_floorplan sensor] sensor_x0 sensor_y0 sensor_x1 sensor_y1
place_macro -macro_name [lindex $sensors 0] -location [list $sensor_x0 $sensor_y0] -orientation R0 -exact

foreach name [concat $slices $banks $sensors] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# SENSOR KEEP-OUTS
# No cell within the halo, and no wire on M1 to M5 over the sensor. The blockage leaves out the
# strip of the sensor's own pins along its south edge, so that they can still be reached.
set halo [dict get $::riu_floorplan sensor_halo]
create_blockage -region [list [expr {$sensor_x0 - $halo}] [expr {$sensor_y0 - $halo}] [expr {$sensor_x1 + $halo}] [expr {$sensor_y1 + $halo}]]
set pin_top 0
set sensor [[ord::get_db_block] findInst [lindex $sensors 0]]
foreach terminal [$sensor getITerms] {
  if {[[$terminal getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
  foreach pin [[$terminal getMTerm] getMPins] {
    foreach box [$pin getGeometry] {
      set pin_top [expr {max($pin_top, [$box yMax])}]
    }
  }
}
set strip [expr {double($pin_top) / [[ord::get_db_tech] getDbUnitsPerMicron] + 0.2}]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
    [riu_dbu $sensor_x0] [riu_dbu [expr {$sensor_y0 + $strip}]] [riu_dbu $sensor_x1] [riu_dbu $sensor_y1]
}
