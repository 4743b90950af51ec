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

# The routed block's wires come from the SPEF that goes out with it (flow/common/extract.tcl on
# the final DEF), never from the router's own extraction, which reads most nets heavier and some
# lighter; on the slice that moved port slack at SS by up to 10 ps against flat timing. The
# router's session still writes the model, since it reads the final database with its built tree
# as is, and the SPEF fixes every wire, so only the parasitics change.
if {$routed} {
  set spef $::env(VIEW_SPEF)
  if {![file exists $spef]} {
    error "no extracted parasitics at $spef"
  }
  set_propagated_clock [all_clocks]
  read_spef $spef

  # A driver without parasitics is allowed only where it drives nothing, since the extraction
  # writes no net for an unread output (such as a memory's unused read bits)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "the annotation report could not be read"
  }
  set loaded {}
  set listing 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match Found* $name]} {
      if {$listing} {
        break
      }
      set listing [regexp {^Found \d+ unannotated drivers} $name]
      continue
    }
    if {!$listing || $name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet -of_objects [get_ports -quiet $name]]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  puts "parasitics: $spef, $unannotated drivers without parasitics, [llength $loaded] of them with loads"
  if {[llength $loaded]} {
    error "drivers with loads but no parasitics in $spef: [lrange $loaded 0 9]"
  }
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name [file rootname [file tail $::env(VIEW_MODEL)]] -cell_name $::env(VIEW_CELL) $::env(VIEW_MODEL)
