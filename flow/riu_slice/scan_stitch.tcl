# SCAN CHAINS
# Two chains of equal length: the western half of the flops on chain 0 and the eastern half on
# chain 1, each in 10 um columns from the east, where the scan pins are
source flow/common/scan_stitch.tcl
set flops [lsort -real -index 1 [scan_flops]]
set half [expr {[llength $flops] / 2}]
set west [lrange $flops 0 [expr {$half - 1}]]
set east [lrange $flops $half end]
scan_stitch {scan_in[0]} {scan_out[0]} [scan_serpentine $west 10.0 0] BUFx2_ASAP7_75t_L
scan_stitch {scan_in[1]} {scan_out[1]} [scan_serpentine $east 10.0 0] BUFx2_ASAP7_75t_L

# Buffers added at the chain ports join the grid's nets
global_connect
