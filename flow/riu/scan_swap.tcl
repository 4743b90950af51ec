# SCAN SWAP
# Every flop goes on a chain but the stages of the two reset synchronizers
set ::scan_enable_port scan_en
set ::scan_exclude {u_ctrl.u_core_reset.stage* u_ctrl.u_control_reset.stage*}
source flow/common/scan_swap.tcl

# The swap replaces the instances that the constraints name, whose exceptions go with them
read_sdc $::env(RIU_SDC)
