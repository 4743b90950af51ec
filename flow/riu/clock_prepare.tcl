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

# LINK REGISTERS' DATA INPUTS
# The consumers' ready inputs (uniq_ready, edge_ready) arrive at half the period and only select
# between words formed a cycle ahead, so the last gate before each register they reach carries the
# port's setup path and every other path into that register at once. Hold repair put its delay on
# that gate's output, in the port's path: two hold buffers there (52 ps at SS) made the only
# setup misses of release 2.0 attempt 10 at 0.833 ns (uniq_ready into the unique list's output
# register, -10.2 ps), where sign-off read 38 ps of hold slack without them. These nets are left
# untouched, so hold repair puts its delay further up the worst hold path, where it is shared by
# several registers or off the ready's path: release 2.0 attempt 15 signed off the 1.2 GHz bin with
# +50.3 ps of setup and +3.3 ps of hold at FF, the latter from uniq_ready's own minimum path.
#
# The registers that the two ready inputs reach, by the flat names that synthesis gives them
set ready_registers {
  u_spine_unique.uniq_data* u_spine_unique.uniq_last* u_spine_unique.uniq_loaded*
  u_spine_unique.unique_finished* u_spine_unique.allocated* u_spine_unique.filled*
  u_spine_unique.read_pointer* u_spine_reassembly.edge_data* u_spine_reassembly.edge_last*
  u_spine_reassembly.edge_loaded* u_spine_reassembly.edge_finished* u_spine_reassembly.skid_valid*
}
set ready_nets {}
foreach pattern $ready_registers {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ready_nets [[$iterm getNet] getName]
    incr found
  }
  if {!$found} {
    utl::error FLW 964 "no register with a data input matches $pattern"
  }
}
set_dont_touch [get_nets $ready_nets]
utl::info FLW 963 "left [llength $ready_nets] data nets of the registers behind uniq_ready and edge_ready untouched"
