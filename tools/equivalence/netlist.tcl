# NETLIST OF A LAYOUT DATABASE
read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)
