# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, a fine M5 and M6 mesh for the cells, M7 straps everywhere (over the slices
# too), and M8 and M9 for the bumps. The tile's bumps are 16 um pads, VDD and VSS alternating,
# each rail on a 50 um pitch. Each slice draws about 53 mA at 1.2 GHz, nearly all of it through the
# pads above it, and M7 to M9 have 0.4 ohm a square, so the pads' current must spread on wide metal.
# The 1.2 GHz bin draws 1.2 times release 1.1's current, which took the top's drop to 1.42% of its
# 1.5%, so every layer above M6 is wider than it was: M7 straps of 1.088 um (10% of the layer for
# each rail, from 5%), M8 straps of 2.0 um (37% for each rail, from 30%), and under every pad column
# four M9 straps of its net, 2.4 um wide (from 1.6) and 4 um apart, centred on the pad.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.7 -pitch 5.4 -offset 2.15
foreach offset {18.6 22.6 26.6 30.6} {
  add_pdn_stripe -grid core -layer M9 -width 2.4 -spacing 22.6 -pitch 50 -offset $offset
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
