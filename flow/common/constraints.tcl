# STANDALONE CONSTRAINTS
# One mode at one corner, from the final layout and its extracted wires. Port budgets in the
# project's constraints count from the mean clock arrival at the port registers, which a sourced
# helper finds by measuring the built tree. The timer holds the result as plain delays against the
# register nearest that mean, and write_sdc gives them without the helper. That register differs
# between corners, so each corner gets a file of its own.
foreach lef $::env(SDC_LEF) {
  read_lef $lef
}
foreach liberty $::env(SDC_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(SDC_DEF)
read_spef $::env(SDC_SPEF)

# The project's constraints are read from the project's root, as sign-off reads them
cd $::env(SDC_ROOT)
set ::clock_tree_built 1
foreach sdc $::env(SDC_PROJECT) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set body $::env(SDC_OUT).body
write_sdc -no_timestamp -digits 4 $body

# HEADER
# The reference registers are named once more in a comment, and set_units lets a reader with
# other library units refuse the file instead of scaling every number wrongly
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[info exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen "$name,*"] {
      lappend references "$name at [string range $key [string length $name,] end]"
    }
  }
}
set in [open $body]
set text [read $in]
close $in
file delete $body

set out [open $::env(SDC_OUT) w]
puts $out "# $::env(SDC_LEVEL), mode $::env(SDC_MODE), corner $::env(SDC_CORNER): the project's constraints as the timer"
puts $out "# holds them on the final layout, written by flow/common/constraints.tcl with write_sdc."
puts $out "# Port delays count from the clock arrival at the reference register nearest the mean"
puts $out "# arrival at the port registers at this corner: [expr {[llength $references] ? [join $references {, }] : {none}}]."
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $text
close $out
