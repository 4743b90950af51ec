# SCAN STITCH BY LOCATION
# Procedures that order placed scan flops and join them into chains. The level's hook picks
# the flops of each chain and calls scan_stitch with its scan-in and scan-out ports.
# The scan flops have only QN, so each chain inverts from one flop to the next.

# scan_flops: every scan flop of the block, with its centre in microns
proc ::scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend found [list $inst $x $y]
  }
  return $found
}

# scan_serpentine FLOPS COLUMN WEST_FIRST: the flops in columns COLUMN um wide, up the first
# column and down the next, from the west or from the east
proc ::scan_serpentine {flops column west_first} {
  set columns {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr {int(floor($x / $column))}] $flop
  }
  set order {}
  set upward 1
  set keys [lsort -integer [dict keys $columns]]
  if {!$west_first} { set keys [lreverse $keys] }
  foreach key $keys {
    set sorted [lsort -real -index 2 [dict get $columns $key]]
    if {!$upward} { set sorted [lreverse $sorted] }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return [lmap flop $order { lindex $flop 0 }]
}

# The net that the chain starts from: behind the port buffer, which is added if the port has
# none, since nothing read the scan input before the chain
proc ::scan_port_inner_net {port buffer_master} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $loads] == 0} {
    set name [scan_plain_name $port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "${name}_buffer"]
    set inner [odb::dbNet_create $block "${name}_inner"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set pin [[$block findBTerm $port] getBBox]
    $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    return $inner
  }
  return $net
}

# A port name without brackets, for new cells and nets
proc ::scan_plain_name {port} {
  return [string map {[ _ ] {}} $port]
}

# The QN net of a flop, made if nothing reads it yet
proc ::scan_output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $pin connect $net
  }
  return $net
}

# scan_stitch IN_PORT OUT_PORT FLOPS: SI of the first flop from IN_PORT, SI of each next flop
# from the QN of the one before, and OUT_PORT from the QN of the last through a buffer. The
# RTL ties the scan output low: that driver goes.
proc ::scan_stitch {in_port out_port flops buffer_master} {
  set block [ord::get_db_block]
  set previous [scan_port_inner_net $in_port $buffer_master]
  foreach inst $flops {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $previous
    set previous [scan_output_net $inst]
  }

  # Output: the port buffer, or a new one, takes the last QN in place of the RTL's constant
  set out_net [[$block findBTerm $out_port] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set tie ""
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
      }
    }
    $input connect $previous
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "[scan_plain_name $out_port]_buffer"]
    set box [[lindex $flops end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }

  # The tie cell goes once nothing reads it
  if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    set readers 0
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr readers [expr {[$net getITermCount] - 1 + [$net getBTermCount]}]
      }
    }
    if {$readers == 0} { odb::dbInst_destroy $tie }
  }
  utl::info FLW 930 "chain $in_port -> $out_port: [llength $flops] flops"
}
