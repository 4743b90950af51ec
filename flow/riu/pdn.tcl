# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a fine M5 and M6 mesh for the cells, M7 straps everywhere (over the slices
# too), and M8 and M9 for the bumps. The tile's bumps are 16 um pads, VDD and VSS alternating,
# each rail on a 50 um pitch. Each slice draws about 53 mA at 1.2 GHz, nearly all of it through the
# pads above it, and M7 to M9 have 0.4 ohm a square, so the pads' current must spread on wide metal:
# M8 carries power only and takes 31% of its layer for each rail, in 1.7 um straps at the 1.0 um
# spacing that its long wires need, and every pad column gets four M9 straps of its net across the
# pad's width, 4 um apart and centred on the pad. M7 keeps 0.544 um straps, because it also carries the
# signals and clock trunks that cross the slices: twice their width cost the clock tree about 90 ps of
# insertion delay. M9 straps of 2.4 um lost two of each pad's four to the router's grid generator.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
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
# the spine is most crowded, so the straps keep the core's pitch; the sensor draws 1.5 mW.
define_pdn_grid -name sensor -macro -cells {riu_sensor} -voltage_domains CORE -halo 4
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
