# CLOCK WIRES
# The tree is routed on M4 to M7; M5's resistance (19 ohm/um) stands for its wires in place of
# the platform's 51 ohm/um, which would have the tree builder add levels that the routed tree
# does not need
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the edge buffer and the sensor on a macro tree of their own,
# clocked apart from the registers that feed and read them. Their clock pins leave the clock
# net while the tree is built, and the post-tree script hangs them on the register tree next
# to each macro. The slices stay on the net: their timing views give the insertion delay of
# their own trees (max_clock_tree_path), and the tree builder balances the top's registers
# against it.
set ::macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram7_256x256 riu_sensor}} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ne "clk"} continue
    lappend ::macro_clocks [list [$inst getName] clk [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 960 "took [llength $::macro_clocks] macro clock pins off the clock net for the tree"
