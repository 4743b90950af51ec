# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a fine M5 and M6 mesh for the cells, M7 straps everywhere (over the slices
# too), and M8 and M9 for the bumps. The tile's bumps are 16 um pads, VDD and VSS alternating, each
# rail on a 50 um pitch. Each slice draws about 53 mA at 1.2 GHz, nearly all of it through the pads
# above it, and M7 to M9 have 0.4 ohm a square, so the pads' current must spread on wide metal: M8
# carries power only and takes 31% of its layer for each rail, in 1.7 um straps at the 1.0 um
# spacing that its long wires need, and every pad column gets four M9 straps of its net across the
# pad's width, 4 um apart and centred on the pad. M7 keeps 0.544 um straps, because it also carries
# the signals and clock trunks that cross the slices: twice their width cost the clock tree about
# 90 ps of insertion delay. M9 straps of 2.4 um lost two of each pad's four to the router's grid
# generator.
#
# M7 straps over the slices: sign-off's drop analysis draws a slice's current from its M6 supply
# pins at the slice's middle, and M6 is 0.288 um wide (1.3 ohm a um), so the distance from that
# middle to the nearest M7 strap of each rail sets most of a slice's drop. Release 2.0 attempt 10,
# with VDD and VSS straps evenly spaced on a 10.8 um pitch, read 11.9 mV on VDD at u_slice0, whose
# middle lay halfway between two VDD straps (1.4 mA a strap over 5.4 um of M6). The straps now go in
# pairs, VDD and VSS 0.6 um apart, on a pitch of a twelfth of the slices' pitch, so that one pair
# stands astride the middle of every slice; each rail keeps 4.8% of M7 (5.0% before). Straps that
# run the full height, as before, leave no column that is open over a slice and shut just below it.
set slices [lsort -integer -index 0 [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "riu_slice"} continue
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]
}]]
if {[llength $slices] < 2} {
  utl::error FLW 970 "the grid needs the slices placed: found [llength $slices]"
}
set slice_pitch [expr {[lindex $slices 1 0] - [lindex $slices 0 0]}]
set m7_pitch [expr {$slice_pitch / 12}]
if {$m7_pitch * 12 != $slice_pitch} {
  utl::error FLW 971 "the slices' pitch of [ord::dbu_to_microns $slice_pitch] um is no multiple of 12 database units"
}
foreach slice $slices {
  if {([lindex $slice 0] - [lindex $slices 0 0]) % $slice_pitch} {
    utl::error FLW 972 "[lindex $slice 1] stands off the slices' pitch"
  }
}
set core_x [[[ord::get_db_block] getCoreArea] xMin]
set m7_width 0.544
set m7_gap 0.6
set m7_offset [expr {fmod([ord::dbu_to_microns [expr {[lindex $slices 0 0] - $core_x}]] - ($m7_width + $m7_gap) / 2.0, [ord::dbu_to_microns $m7_pitch])}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch [ord::dbu_to_microns $m7_pitch] -offset [format %.3f $m7_offset]
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.35
foreach offset {19 23 27 31} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias M6 to M7 and M8 to M9 keep the deck's cut spacing only at these pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Their supply pins are M6 straps, joined from the M7 straps above them
define_pdn_grid -name slices -macro -cells {riu_slice} -voltage_domains CORE -halo 0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# EDGE BUFFER
define_pdn_grid -name banks -macro -cells {fakeram7_256x256} -voltage_domains CORE -halo 2
add_pdn_connect -grid banks -layers {M4 M5}

# SENSOR
# Its supply pins are M5 bars across its full height under the routing blockage, reached from
# M6 straps over it. M6 is the one horizontal layer that crosses the sensor, at mid-spine where
# the spine is most crowded, so the straps keep the core's pitch; the sensor draws 1.5 mW. As
# over the slices, sign-off's drop analysis draws the sensor's current from the middle of its
# pins, here halfway up each M5 bar (2.1 ohm a um), so the straps go in pairs, VSS and VDD 0.6 um
# apart, with one pair astride the sensor's middle; each rail keeps one strap in 5.4 um. With the
# M7 pairs above and the core's M6 phase, the sensor's VSS read 10.3 mV (1.47%) in a drop
# analysis of the layout of release 2.0 attempt 13, and 9.9 mV with these pairs.
set sensor_master [[ord::get_db] findMaster riu_sensor]
set sensor_middle [expr {[ord::dbu_to_microns [$sensor_master getHeight]] / 2.0}]
set sensor_offset [format %.3f [expr {fmod($sensor_middle - (0.288 + 0.6) / 2.0, 5.4)}]]
define_pdn_grid -name sensor -macro -cells {riu_sensor} -voltage_domains CORE -halo 4
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.6 -pitch 5.4 -offset $sensor_offset -starts_with GROUND
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
