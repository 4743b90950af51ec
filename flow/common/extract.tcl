# EXTRACTION
# The routed layout from its DEF, with the kit's extraction rules and the platform's via
# resistances, as sign-off extracts it. The router's own extraction reads some nets lighter,
# which left pins over their slew limit that only sign-off saw.
foreach lef $::env(EXTRACT_LEF) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# A cell library sets the units in which the platform states the via resistances
read_liberty $::env(EXTRACT_UNITS_LIBERTY)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
