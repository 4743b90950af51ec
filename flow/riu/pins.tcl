source $::env(RIU_FLOORPLAN_TCL)

# Pins go on the sides that the plan gives, in bus order, each group centred on the logic
# that it serves. A pin lies inside the die and touches its edge.
proc riu_ports {buses} {
  set names {}
  foreach bus $buses {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $bus} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 910 "no port $bus"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# A row of pins on an edge that faces west, east, south or north, centred on CENTER
proc riu_pin_row {names facing edge center pitch layer {depth 0.4}} {
  set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
  lassign [dict get $tracks $layer] track_offset track width
  set start [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  set start [expr {$track_offset + round(($start - $track_offset) / $track) * $track}]
  set position $start
  foreach name $names {
    switch $facing {
      west { set location [list [expr {$edge + $depth / 2}] $position]; set size [list $depth $width] }
      east { set location [list [expr {$edge - $depth / 2}] $position]; set size [list $depth $width] }
      south { set location [list $position [expr {$edge + $depth / 2}]]; set size [list $width $depth] }
      north { set location [list $position [expr {$edge - $depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
}

set die_width [dict get $::riu_floorplan die_width]
set die_height [dict get $::riu_floorplan die_height]
lassign [dict get $::riu_floorplan notch] notch_x notch_y
lassign [dict get $::riu_floorplan hub] hub_x0 hub_y0 hub_x1 hub_y1
lassign [dict get $::riu_floorplan spine] spine_x0 spine_y0 spine_x1 spine_y1
set sram_y [lindex [dict get $::riu_floorplan srams] 0 1]
set sram_height [lindex [dict get $::riu_floorplan sram_size] 1]

# SAMPLER LINK, WEST FACE OF THE HUB, BESIDE THE EDGE BUFFER
set sampler [riu_ports {smp_valid smp_data smp_ready}]
riu_pin_row [lreverse $sampler] west 0 [expr {$sram_y + $sram_height / 2}] 0.576 M4

# CORE CLOCK AND RESET, SOUTH END OF THE HUB'S WEST FACE
riu_pin_row {rst_n clk} west 0 [expr {$hub_y0 + 3.0}] 1.152 M4

# TEST PINS, WEST FACE OF THE SPINE
set test [riu_ports {scan_en test_mode scan_in scan_out}]
riu_pin_row $test west 0 [expr {($spine_y0 + $spine_y1) / 2}] 0.96 M4

# LOCAL EDGES AND UNIQUE LIST, SOUTH EDGE AT MID-SPINE
set outputs [riu_ports {edge_ready edge_valid edge_last edge_data uniq_ready uniq_valid uniq_last uniq_data}]
riu_pin_row $outputs south 0 [expr {$die_width / 2}] 0.576 M5

# AHB-LITE AND FABRIC CLOCK, WEST FACE OF THE NOTCH
set fabric [riu_ports {hresetn hsel haddr htrans hwrite hsize hburst hprot hmastlock hready hwdata hclk hreadyout hresp irq hrdata}]
riu_pin_row [lreverse $fabric] east $notch_x [expr {($notch_y + $die_height) / 2}] 0.576 M4

# THROTTLE, NOTCH'S SOUTH FACE BY THE INNER CORNER
# The face lies on u_slice2's north edge, which blocks M1 to M6 right up to it, so the pin is
# on M7 and its wire comes north over the slice from the throttle flop in the spine. The pin
# reaches 1.2 um into the die, past the routing cells that the die's edge cuts.
riu_pin_row {throttle} north $notch_y [expr {$notch_x + 4.0}] 1.0 M7 1.2
