# TIMING MODEL
# One corner a session: with two loaded, the fast model would take the slow clock to output.
# The constraints have no port drivers, or the model would count the clock port's driver in
# every arc; scan and test stay free, so the model also serves the shift mode.
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name [file rootname [file tail $::env(VIEW_MODEL)]] -cell_name riu_slice $::env(VIEW_MODEL)
