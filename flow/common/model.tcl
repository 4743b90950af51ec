# TIMING MODEL
# One corner a session: with two loaded, the fast model would take the slow clock to output.
# The constraints have no port drivers, or the model would count the clock port's driver in
# every arc; scan and test stay free, so the model also serves the shift mode.
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)

# A routed block is timed through its built clock tree on its extracted wires, so its arcs
# carry the tree's insertion delay; a placed one on estimates with an ideal clock
set routed $::env(VIEW_ROUTED)
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef [file rootname $::env(VIEW_MODEL)].spef
  read_spef [file rootname $::env(VIEW_MODEL)].spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name [file rootname [file tail $::env(VIEW_MODEL)]] -cell_name $::env(VIEW_CELL) $::env(VIEW_MODEL)
