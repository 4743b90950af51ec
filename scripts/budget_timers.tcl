# PORT BUDGETS IN TWO TIMERS
# Times the top as sign-off times it (the slices as their Liberty models, the hand-off SPEF, the
# mode's SDC with the tree declared built) and reports the worst path to or from each port of
# BUDGET_PORTS, setup and hold. The same script runs in the router's timer and in OpenSTA, so the
# port budgets that each counts from its reference register can be set side by side. It judges
# nothing: the table says where the two timers' figures part and why.
set out $::env(BUDGET_OUT)
file mkdir $out
set results [open $out/budget.tsv.part w]
proc record {args} {
  puts $::results [join $args \t]
  flush $::results
}
record timer $::env(BUDGET_TIMER)
record mode $::env(BUDGET_MODE)
record corner $::env(BUDGET_CORNER)

foreach liberty $::env(BUDGET_LIBERTY) {
  read_liberty $liberty
}
if {[llength [get_lib_cells -quiet */riu_slice]] != 1} {
  error "expected one Liberty cell riu_slice"
}
read_verilog $::env(BUDGET_TOP_NETLIST)
link_design riu
read_spef $::env(BUDGET_TOP_SPEF)

cd $::env(BUDGET_ROOT)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
# The SDC asked for clock arrivals before its port delays; the SPEF is read again so that no net
# keeps a reduced model from before the last load was set
read_spef $::env(BUDGET_TOP_SPEF)
if {[info exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    record reference {*}[split $key ,]
  }
}

# From a full_clock_expanded report: the slack, the reconvergence credit and the last register
# clock pin of the capture side (the output delay's reference pin) with its arrival
proc summary {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "$file: no slack"
  }
  set credit 0.0
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit
  set capture [lindex [split $text] 0]
  set reference -
  set arrival -
  set side launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set side capture
    } elseif {$side eq "capture" && [regexp {(-?[0-9.]+)\s+[v^]\s+(\S+/CLK)\s} $line -> at pin]} {
      set reference $pin
      set arrival $at
    }
  }
  list $slack $credit $reference $arrival
}

foreach port $::env(BUDGET_PORTS) {
  set object [get_ports $port]
  set direction [get_property $object direction]
  foreach {check delay} {setup max hold min} {
    set file $out/${port}_$check.rpt
    if {$direction eq "output"} {
      report_checks -to $object -path_delay $delay -format full_clock_expanded -digits 1 > $file
    } else {
      report_checks -from $object -path_delay $delay -format full_clock_expanded -digits 1 > $file
    }
    record path $port $check {*}[summary $file]
  }
}
record status done
close $results
file rename -force $out/budget.tsv.part $out/budget.tsv
