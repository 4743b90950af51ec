# NETLIST OF A PLACED DATABASE
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
