# LAYOUT PICTURE
# OpenROAD draws a DEF of the router's layout. Without a window its display settings are fixed,
# so the supply wiring is dropped from this session's copy to let the cells show.
foreach lef $::env(PICTURE_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
set resolution [expr {$height / 1200.0}]
save_image -resolution $resolution $::env(PICTURE_PNG)

# SCALE BAR
set length [expr {$height > 300.0 ? 100 : 20}]
puts [exec python3 [file dirname [info script]]/scale_bar.py --png $::env(PICTURE_PNG) --um-per-pixel $resolution \
  --length-um $length]
