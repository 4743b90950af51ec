# SCAN SWAP
# Every flop of the slice goes on a chain: the slice has no synchronizer
set ::scan_enable_port scan_en
set ::scan_exclude {}
source flow/common/scan_swap.tcl
write_def $::env(RESULTS_DIR)/3_1_scan.def
