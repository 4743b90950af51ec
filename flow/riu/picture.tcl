foreach lef $::env(RIU_LEFS) {
  read_lef $lef
}
read_def $::env(RIU_DEF)

# PLACEMENT VIEW
# Cells, macros and pins, without the supply grid
save_image -display_option {Nets/Power false} -display_option {Nets/Ground false} -resolution 0.2 $::env(RIU_IMAGE)
puts [exec python3 [file dirname [info script]]/../common/scale_bar.py --png $::env(RIU_IMAGE) --um-per-pixel 0.2]
