# AFTER GLOBAL PLACEMENT
# Chains by location, then the fences go before the repairs size and buffer
source $::env(RIU_ROOT)/flow/riu/scan_stitch.tcl
source $::env(RIU_ROOT)/flow/riu/region_release.tcl
