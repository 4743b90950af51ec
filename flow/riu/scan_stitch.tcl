# SCAN CHAINS
# Chain 2s+c runs through slice s's chain c and then through an eighth of the top's core flops,
# which are shared out in strips from west to east; chain 8 takes the fabric flops. Each part
# runs up and down 10 um columns. A synchronizer's second stage follows its first, so the first
# stage feeds nothing but the second.
source flow/common/scan_stitch.tcl

# The clock port behind a flop, through buffers and clock gates
proc ::riu_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Second stages come out of the placement order and go back straight after their first stages
proc ::riu_take_second_stages {flops} {
  set kept {}
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[regexp {^(.*_sync)\.q\$} $name -> prefix]} {
      dict set ::riu_second_stages $prefix [lindex $flop 0]
    } else {
      lappend kept $flop
    }
  }
  return $kept
}

proc ::riu_pair_synchronizers {order} {
  set paired {}
  foreach inst $order {
    lappend paired $inst
    if {[regexp {^(.*_sync)\.meta\$} [$inst getName] -> prefix] && [dict exists $::riu_second_stages $prefix]} {
      lappend paired [dict get $::riu_second_stages $prefix]
    }
  }
  return $paired
}

# Tie cells that drive nothing any more go
proc ::riu_remove_ties {net} {
  if {$net eq "NULL"} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# Links FLOPS from START_NET to OUT_PORT; the port gets its own buffer from the last flop
proc ::riu_scan_chain {start_net out_port flops} {
  set block [ord::get_db_block]
  set previous $start_net
  foreach inst $flops {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect $previous
    set previous [scan_output_net $inst]
  }

  # The port leaves the slice's chain or the RTL's constant. A port buffer stays and takes the
  # last flop in place of what it read; without one, the port gets a buffer of its own.
  set bterm [$block findBTerm $out_port]
  set out_net [$bterm getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$old_net ne $start_net} { riu_remove_ties $old_net }
  } else {
    if {$out_net eq $start_net} {
      $bterm disconnect
      set out_net [odb::dbNet_create $block "[scan_plain_name $out_port]_scan"]
      $bterm connect $out_net
    } elseif {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[scan_plain_name $out_port]_scan_buffer"]
    set box [[lindex $flops end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }
  utl::info FLW 940 "chain to $out_port: [llength $flops] flops of the top"
}

# DOMAINS
set ::riu_second_stages {}
set core {}
set fabric {}
foreach flop [scan_flops] {
  switch [riu_clock_port [lindex $flop 0]] {
    clk { lappend core $flop }
    hclk { lappend fabric $flop }
    default { utl::error FLW 941 "no clock port found for [[lindex $flop 0] getName]" }
  }
}

set core [riu_take_second_stages $core]
set fabric [riu_take_second_stages $fabric]

# CORE CHAINS
# Each strip runs through its spine flops first and crosses the slices once, to its hub flops
source $::env(RIU_FLOORPLAN_TCL)
set spine_top [lindex [dict get $::riu_floorplan spine] 3]
set core [lsort -real -index 1 $core]
set share [expr {([llength $core] + 7) / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
  set strip [lrange $core [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  set slice [[ord::get_db_block] findInst "u_slice[expr {$chain / 2}]"]
  set start [[$slice findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
  set south {}
  set north {}
  foreach flop $strip {
    if {[lindex $flop 2] < $spine_top} { lappend south $flop } else { lappend north $flop }
  }
  set order [concat [scan_serpentine $south 10.0 1] [scan_serpentine $north 10.0 1]]
  riu_scan_chain $start "scan_out\[$chain\]" [riu_pair_synchronizers $order]
}

# FABRIC CHAIN
riu_scan_chain [scan_port_inner_net {scan_in[8]} BUFx2_ASAP7_75t_L] {scan_out[8]} [riu_pair_synchronizers [scan_serpentine $fabric 10.0 0]]

# The buffers that placement had put between a slice's chain and its port now drive nothing
eliminate_dead_logic

# Buffers added at the chain ports join the grid's nets
global_connect
