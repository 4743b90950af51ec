# SOUTH EDGE PINS
# Every port leaves the south edge, west to east in the order of the top's spine: key lanes,
# commands and reset, the clock, responses, credits, unique rows, status, then scan
set block [ord::get_db_block]

# ports_of PATTERN: the ports whose names match, by bit index
proc ::ports_of {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set index 0
    regexp {\[([0-9]+)\]$} $name -> index
    lappend found [list $index $name]
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

set order {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend order "key_valid\[$lane\]"
  foreach name [ports_of {key_data\[*\]}] {
    regexp {\[([0-9]+)\]} $name -> bit
    if {$bit / 28 == $lane} { lappend order $name }
  }
}
lappend order rst_n cmd_valid {*}[ports_of {cmd_code\[*\]}] {*}[ports_of {base\[*\]}]
lappend order clk
foreach lane {0 1} {
  lappend order "resp_valid\[$lane\]"
  foreach name [ports_of {resp_id\[*\]}] {
    regexp {\[([0-9]+)\]} $name -> bit
    if {$bit / 16 == $lane} { lappend order $name }
  }
}
lappend order {*}[ports_of {credit\[*\]}]
lappend order ulist_pull ulist_valid {*}[ports_of {ulist_data\[*\]}]
lappend order busy {*}[ports_of {unique_count\[*\]}] err_table err_list
lappend order scan_en test_mode {*}[ports_of {scan_in\[*\]}] {*}[ports_of {scan_out\[*\]}]

# Each port is placed once, and none is left out
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
if {[llength $order] != [llength $ports] || [llength [lsort -unique $order]] != [llength $ports]} {
  utl::error FLW 901 "pin order names [llength $order] ports, the netlist has [llength $ports]"
}

# Pins sit on M5 tracks, five tracks apart, centred on the edge between the macro columns
set track 0.048
set pitch [expr {5 * $track}]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set south [ord::dbu_to_microns [$die yMin]]
set start [expr {$die_width / 2 - $pitch * ([llength $order] - 1) / 2}]
set start [expr {0.012 + $track * round(($start - 0.012) / $track)}]

set x $start
foreach name $order {
  place_pin -pin_name $name -layer M5 -location [list $x $south] -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
utl::info FLW 902 "placed [llength $order] pins on the south edge from x = $start to [expr {$x - $pitch}] um"
