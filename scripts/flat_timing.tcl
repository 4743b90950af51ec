set started [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set slices $::env(FLAT_SLICES)
file mkdir $out

# Results go to a partial file that is renamed only once every figure is in, so a session that
# stops early leaves no results behind
set results [open $out/results.tsv.part w]
proc record {key args} {
  puts $::results [join [concat [list $key] $args] \t]
  flush $::results
}
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
record mode $mode
record corner $corner

# INPUTS
# Size and time of each file, so the judge can tell results of older layouts
foreach {name variable} [list top_netlist FLAT_TOP_NETLIST top_spef FLAT_TOP_SPEF slice_netlist FLAT_SLICE_NETLIST \
    slice_spef FLAT_SLICE_SPEF sdc_$mode FLAT_SDC] {
  set path [file join $::env(FLAT_ROOT) $::env($variable)]
  record input $name $path [file size $path] [file mtime $path]
}

# LIBERTY
# Cells of the corner, the memories' typical views and the sensor's view of the corner; the slice
# is linked from its netlist, so no view of it is read
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
if {[llength [get_lib_cells -quiet */riu_slice]]} {
  error "a Liberty view of riu_slice was read, so the slices would not be timed flat"
}

# NETLISTS
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes riu]} {
  error "riu does not link: a cell is in neither netlist nor any Liberty file"
}

set total_cells [sta::network_leaf_instance_count]
record cells $total_cells
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    error "$slice is not a hierarchical instance of the slice's netlist"
  }
  set count [llength [get_cells -quiet $slice/*]]
  record slice_cells $slice $count
  if {$count == 0} {
    error "$slice holds no cells"
  }
}

# PARASITICS
# The slice's SPEF names its own nets, so it is read once for each instance under that path
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# Every driver with a load must be annotated. The extraction writes no net for a pin that drives
# nothing (unread inputs, unused memory outputs, open carry outputs), so those are listed apart.
proc load_count {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      return -1
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {![llength $net]} {
    return 0
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  return $loads
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {}
set listed {unannotated {} partial {}}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {$section ne "" && [string trim $line] ne ""} {
    dict lappend listed $section [string trim $line]
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  error "the annotation report could not be read"
}

set annotation_file [open $out/annotation.rpt w]
set loaded 0
foreach name [dict get $listed unannotated] {
  set loads [load_count $name]
  puts $annotation_file "unannotated $name loads [expr {$loads < 0 ? "unknown" : $loads}]"
  if {$loads != 0} {
    incr loaded
  }
}
foreach name [dict get $listed partial] {
  puts $annotation_file "partial $name"
}
close $annotation_file
record unannotated_drivers [dict get $counts unannotated]
record unannotated_loaded $loaded
record partial_drivers [dict get $counts partial]

# CONSTRAINTS
# The level's SDC is read from the project's root, as sign-off reads it. Its port budgets count
# from the mean clock arrival at the registers, which takes the built tree into account only
# once the tree is declared built.
cd $::env(FLAT_ROOT)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's SDC doubles the derate on its own memories only. The slice's memories have a typical
# view only too, so they get the same 10% here, as in the slice's own SDC.
set slice_memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeregfile_128x64}]
if {![llength $slice_memories]} {
  error "no Liberty cell of the slice's memories"
}
set_timing_derate -cell_delay -early 0.90 $slice_memories
set_timing_derate -cell_delay -late 1.10 $slice_memories

# PORT BUDGET REFERENCE
# The SDC counts port budgets from the register nearest the mean clock arrival. Flat, the slices'
# registers join that mean, so the mean of the top's own registers is recorded beside it.
foreach variable {core_outside fabric_outside} {
  if {[info exists ::$variable] && [dict exists [set ::$variable] -reference_pin]} {
    set pin [dict get [set ::$variable] -reference_pin]
    record reference [dict get [set ::$variable] -clock] [get_full_name $pin]
  }
}
set clocks [expr {[info commands ::clock_arrival::sinks] eq "" ? {} : {clk hclk}}]
if {![llength $clocks]} {
  record clock_mean unavailable
}
foreach clock $clocks {
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set sums {all {0.0 0} top {0.0 0} slices {0.0 0}}
    dict for {pin latency} $pins {
      set group [expr {[regexp {^u_slice\d+/} [get_full_name $pin]] ? "slices" : "top"}]
      foreach key [list all $group] {
        lassign [dict get $sums $key] sum count
        dict set sums $key [list [expr {$sum + $latency}] [incr count]]
      }
    }
    set figures {}
    dict for {key value} $sums {
      lassign $value sum count
      lappend figures $key $count [expr {$count ? [format %.1f [expr {$sum / $count}]] : "-"}]
    }
    record clock_mean $clock {*}$figures
  }
}

# SLACK
# Every endpoint once, split by the kind of check and by level, so each level's own figures can
# be set beside these
proc tally {table key slack} {
  upvar $table figures
  if {![dict exists $figures $key]} {
    dict set figures $key [dict create worst $slack total 0.0 failing 0 count 0]
  }
  dict with figures $key {
    set worst [expr {min($worst, $slack)}]
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
}

set kinds {}
set levels {}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  record endpoints $side [llength $ends]
  foreach end $ends {
    set slack [$end slack]
    tally kinds [list $side [string map {" " _} [$end check_role]]] $slack
    set pin [get_full_name [[$end vertex] pin]]
    tally levels [list $side [expr {[regexp {^u_slice\d+/} $pin] ? "slices" : "top"}]] $slack
  }
}
# Each failing setup endpoint with its start point, for the record's path classes
set failing_file [open $out/failing_setup.tsv w]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max 0.0] {
  set start [[$end path] start_path]
  puts $failing_file [join [list [ps [$end slack]] [get_full_name [[$end vertex] pin]] \
    [get_full_name [$start pin]] [string map {" " _} [$end check_role]]] \t]
}
close $failing_file

foreach {label table} [list check $kinds level $levels] {
  dict for {key figures} $table {
    dict with figures {
      record $label {*}$key [ps $worst] [ps $total] $failing $count
    }
  }
}
foreach side {max min} name {setup hold} {
  record $name [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]
}

# SENSOR INTERFACE
# The worst setup and hold slack into the sensor's enable and trim pins (its own checks) and out
# of its alarm and code pins (launched by its clock), each with the far end of that path
set sensor_file [open $out/sensor.rpt w]
foreach {name option pattern} {enable -to u_sensor/enable trim -to u_sensor/trim* \
    alarm -through u_sensor/alarm code -through u_sensor/code*} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    error "no sensor pin matches $pattern"
  }
  foreach side {max min} label {setup hold} {
    set paths [find_timing_paths $option $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "no timed $label path $option $pattern"
    }
    set path [lindex $paths 0]
    with_output_to_variable text {
      report_checks $option $pins -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    }
    if {![regexp {Startpoint: (\S+)} $text -> start]} {
      error "the $label report $option $pattern names no startpoint"
    }
    set end [get_full_name [[$path vertex] pin]]
    record sensor $name $label [ps [$path slack]] $start $end
    puts $sensor_file "== $name $label"
    puts $sensor_file $text
  }
}
close $sensor_file

# ALARM TO THROTTLE
# Each flop stage from the sensor's alarm pin to the throttle port: the capture flop, the mask
# stage, the throttle flop and the port, with the worst setup and hold slack of each
set alarm_stages [list \
  capture {-through u_sensor/alarm} {u_ctrl.u_sensor_if.alarm_captured$_*/D} \
  mask {-from u_ctrl.u_sensor_if.alarm_captured$_*/CLK} {u_ctrl.u_sensor_if.alarm_unmasked$_*/D} \
  throttle_flop {-from u_ctrl.u_sensor_if.alarm_unmasked$_*/CLK} {u_ctrl.u_sensor_if.throttle$_*/D} \
  port {-from u_ctrl.u_sensor_if.throttle$_*/CLK} throttle]
set alarm_file [open $out/alarm_stages.rpt w]
foreach {name from to} $alarm_stages {
  lassign $from option pattern
  set from_pins [get_pins -quiet $pattern]
  set to_objects [expr {$to eq "throttle" ? [get_ports -quiet $to] : [get_pins -quiet $to]}]
  if {![llength $from_pins] || ![llength $to_objects]} {
    error "alarm stage $name: no pin matches $pattern or $to"
  }
  set figures {}
  foreach side {max min} label {setup hold} {
    set paths [find_timing_paths $option $from_pins -to $to_objects -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1]
    if {![llength $paths]} {
      error "alarm stage $name: no timed $label path"
    }
    lappend figures [ps [[lindex $paths 0] slack]]
    with_output_to_variable text {
      report_checks $option $from_pins -to $to_objects -path_delay $side -format full_clock_expanded -digits 1
    }
    puts $alarm_file "== $name $label"
    puts $alarm_file $text
  }
  record alarm_stage $name {*}$figures
}
close $alarm_file

# REPORTS
# The worst paths of each path group, with the clock paths expanded
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt
report_check_types -recovery -removal -clock_gating_setup -clock_gating_hold -min_pulse_width \
  -verbose -digits 1 > $out/other_checks.rpt

# UNCONSTRAINED ENDPOINTS
check_setup -verbose > $out/check_setup.rpt
set check_file [open $out/check_setup.rpt]
set checks [read $check_file]
close $check_file
set unconstrained 0
set unclocked 0
foreach {match count what} [regexp -all -inline {There (?:are|is) (\d+) ([^.\n]+)} $checks] {
  record check_setup $count $what
  if {[string match "unconstrained endpoint*" $what]} {
    set unconstrained $count
  }
  if {[string match "unclocked register*" $what]} {
    set unclocked $count
  }
}
record unconstrained_endpoints $unconstrained
record unclocked_register_pins $unclocked

record runtime_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
record status done
close $results
file rename -force $out/results.tsv.part $out/results.tsv
