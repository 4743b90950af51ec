# MACRO PLACEMENT
# The data flow runs west to east: ingress and the ID buffer, the dedup table, then the unique
# list and its readout. Macro pins are all on one side edge, so each macro is mirrored or not
# to turn its pins to the logic it serves; none is turned by 90 degrees.
#
#   north +----+--------+----+---+-------+---+---------+
#         | ID |        | ID |                         |
#         |  ->|scatter |<-  |tab| dedup |tab|         |
#         |    |readback|    | ->|       |<- |         |
#         | ID |        | ID |tab|       |tab|---------|
#         |  ->|        |<-  |                 |<-  UL |
#         |    |        |    |     readout     |       |
#   south +----+-------------pins--------------+-------+
set block [ord::get_db_block]

proc ::macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc ::um {dbu} { ord::dbu_to_microns $dbu }

proc ::place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

set buffers [macros_of fakeram_256x128]
set tables [macros_of fakeregfile_128x64]
if {[llength $buffers] != 5 || [llength $tables] != 4} {
  utl::error FLW 910 "expected 5 fakeram_256x128 and 4 fakeregfile_128x64, found [llength $buffers] and [llength $tables]"
}

# ID BUFFER OR UNIQUE LIST
# The four ID-buffer banks take their write data from one shared row register; the unique
# list has a register of its own
set by_writer {}
foreach inst $buffers {
  set net [[$inst findITerm {wd_in[0]}] getNet]
  set writer [expr {$net eq "NULL" ? "none" : [$net getName]}]
  dict lappend by_writer $writer $inst
}
set id_banks {}
set unique_list {}
dict for {writer insts} $by_writer {
  if {[llength $insts] == 4} { set id_banks $insts }
  if {[llength $insts] == 1} { set unique_list [lindex $insts 0] }
}
if {[llength $id_banks] != 4 || $unique_list eq ""} {
  utl::error FLW 911 "could not tell the ID-buffer banks from the unique list by their write data"
}

set buffer_width [um [[[lindex $buffers 0] getMaster] getWidth]]
set buffer_height [um [[[lindex $buffers 0] getMaster] getHeight]]
set table_width [um [[[lindex $tables 0] getMaster] getWidth]]
set table_height [um [[[lindex $tables 0] getMaster] getHeight]]

# Stacked banks stand one row apart: where they abut, the wire of a pin at the common edge
# breaks the spacing to the other bank's obstruction
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

# ID BUFFER
# Two columns of two banks, hung from the north edge, with the scatter and readback logic in
# the channel between them; the strip below them holds the key-lane port registers
set channel $::env(SLICE_SCATTER_CHANNEL)
set upper [expr {$core_north - $buffer_height}]
set lower [expr {$upper - $buffer_height - $row_height}]
set east_column [expr {$core_west + $buffer_width + $channel}]
place_fixed [lindex $id_banks 0] $core_west $lower MY
place_fixed [lindex $id_banks 1] $core_west $upper MY
place_fixed [lindex $id_banks 2] $east_column $lower R0
place_fixed [lindex $id_banks 3] $east_column $upper R0

# UNIQUE LIST
# In the south-east corner, next to the readout and the unique-row pins
place_fixed $unique_list [expr {$core_east - $buffer_width}] $core_south R0

# DEDUP TABLE
# Two columns of two banks facing each other across the dedup logic, just above the unique
# list, so that no bank stands in front of the unique list's pins
set table_west [expr {$east_column + $buffer_width}]
set table_south [expr {$core_south + $buffer_height}]
set table_east [expr {$table_west + $table_width + $::env(SLICE_DEDUP_CHANNEL)}]
place_fixed [lindex $tables 0] $table_west $table_south MY
set table_north [expr {$table_south + $table_height + $row_height}]
place_fixed [lindex $tables 1] $table_west $table_north MY
place_fixed [lindex $tables 2] $table_east $table_south R0
place_fixed [lindex $tables 3] $table_east $table_north R0

foreach inst [concat $id_banks [list $unique_list] $tables] {
  set box [$inst getBBox]
  utl::info FLW 912 "[$inst getName] ([[$inst getMaster] getName]) at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
}
