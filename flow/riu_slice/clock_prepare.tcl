# CLOCK WIRES
# The tree is routed on M4 to M6; M5's resistance (19 ohm/um) is taken for its wires in place of
# the platform's 51 ohm/um, which would have the tree builder add levels that the routed tree
# does not need
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The nine memories' clock pins leave the clock net while the tree is built, so that the tree is
# built for the registers alone and the memories are not balanced apart from the registers that
# feed and read them. The post-tree script hangs them on the register tree.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} continue
    lappend ::macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "took [llength $::macro_clocks] memory clock pins off the clock net for the tree"
