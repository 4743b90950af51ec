set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SOURCES
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_SOURCES)

# UNITS
# For the cell count by unit only: every module is kept, so each one's cells are counted apart
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
  set_keep_hierarchy -all
}

# REGISTERS
# Every register of the RTL keeps its cell, name and polarity, so the sign-off's
# register-by-register proof against the RTL can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
# Paths between registers get 5% more derate than layout's, as room for what layout adds
set_layout_estimate -figures {derate 0.05}
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# The wrapped clock gates stay as instantiated, also where their enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# The inner stages guide the equivalence check of this netlist and of its layout; writing
# them leaves the netlist as it is. Those of an earlier run go first.
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
