# FLOORPLAN VIEW
# The finished floorplan, with macros, taps, pins and grid, also as DEF
write_def $::env(RESULTS_DIR)/2_floorplan.def
