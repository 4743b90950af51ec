# PLACEMENT-STAGE TIMING REPAIR
# Setup is repaired once on the legal placement, with ideal clocks
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
