# PORT SLACK OF THE HAND-OFF
# The bundle's netlist and SPEF at one corner, with one set of constraints: the project's (read
# from the project's root with the tree declared built, as sign-off reads them) or the bundle's
# written file. Every port's worst setup and hold path goes to a table, with the register or
# pin at its other end.
set started [clock milliseconds]
set out $::env(PORTS_OUT)
set results [open $out.part w]
proc record {args} {
  puts $::results [join $args \t]
  flush $::results
}
record level $::env(PORTS_LEVEL)
record mode $::env(PORTS_MODE)
record corner $::env(PORTS_CORNER)
record constraints $::env(PORTS_SIDE)

# DESIGN
# LEF only gives the timer the masters, so that the helper can leave the macros' clock pins out
# of the mean arrival as it does at sign-off
foreach lef $::env(PORTS_LEF) {
  read_lef $lef
}
foreach liberty $::env(PORTS_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_LEVEL)
read_spef $::env(PORTS_SPEF)
record read_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]

# CONSTRAINTS
cd $::env(PORTS_ROOT)
if {$::env(PORTS_SIDE) eq "project"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(PORTS_SDC) {
  record sdc [file normalize $sdc]
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
record constraints_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]

foreach clock [all_clocks] {
  record clock [get_name $clock] [format %.3f [get_property $clock period]]
}
if {[info exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    record reference $clock $pin
  }
}

# CONSTRAINT CHECKS
# Unconstrained endpoints, unclocked registers, inputs without a delay and the like
check_setup -verbose > $out.check_setup
set handle [open $out.check_setup]
set text [read $handle]
close $handle
foreach {match count what} [regexp -all -inline {There (?:are|is) (\d+) ([^.\n]+)} $text] {
  record check_setup $count $what
}

# PORTS
# Clock sources are left out: their paths are the tree's. A port with no path (under case
# analysis, or read by nothing) is listed as such, so both sides must agree on that too.
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

# Outputs come from one search a side, since each ends at its own port; inputs need one search
# each, because the worst path of a start is not the worst of its endpoint
proc worst {ends key} {
  set found {}
  foreach end $ends {
    set name [get_full_name [get_property $end $key]]
    set slack [$end slack]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack $end]
    }
  }
  return $found
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_sources} {
    continue
  }
  if {$direction eq "input"} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}

set count 0
foreach side {max min} {
  set found [worst [find_timing_paths -to $outputs -path_delay $side -group_path_count 100000 -endpoint_path_count 1] endpoint]
  foreach port $outputs {
    set name [get_full_name $port]
    if {[dict exists $found $name]} {
      lassign [dict get $found $name] slack end
      record port $name output $side [ps $slack] [get_full_name [get_property $end startpoint]]
    } else {
      record port $name output $side none -
    }
    incr count
  }
  foreach port $inputs {
    set name [get_full_name $port]
    set found [worst [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] startpoint]
    if {[dict exists $found $name]} {
      lassign [dict get $found $name] slack end
      record port $name input $side [ps $slack] [get_full_name [get_property $end endpoint]]
    } else {
      record port $name input $side none -
    }
    incr count
  }
}
record port_paths $count
record runtime_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
record status done
close $results
file rename -force $out.part $out
