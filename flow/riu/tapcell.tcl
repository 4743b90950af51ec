source $::env(RIU_FLOORPLAN_TCL)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Removes the part of every row that lies in the box {x0 y0 x1 y1}, in microns
proc riu_cut_rows {box} {
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $micron)} }] left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $bottom || [$row_box yMin] >= $top} continue
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
    set name [$row getName]
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_count [expr {($left - $origin_x) / $step}]
    if {$west_count > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_count $step
    }
    set east_first [expr {($right - $origin_x + $step - 1) / $step}]
    if {$east_first < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $step}] $origin_y $orient HORIZONTAL \
        [expr {$count - $east_first}] $step
    }
  }
}

# SENSOR HALO
# No cell, tap or filler within the sensor's halo, which is wider than the other macros'
set halo [dict get $::riu_floorplan sensor_halo]
lassign [dict get $::riu_floorplan sensor] x0 y0 x1 y1
riu_cut_rows [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]

# CHANNELS
# The channels between the slices carry wires only: logic and repeaters stay in the hub and the
# spine, and the wires between them cross the slices on M7, as the plan's floorplan has it
foreach channel [dict get $::riu_floorplan channels] {
  riu_cut_rows $channel
}

# TAPS AND END CAPS
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
