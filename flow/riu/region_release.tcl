# FENCES RELEASED
# The fences guide global placement only. The repairs and legalization that follow add cells
# that belong to no region, and an exclusive fence would push those far from the nets they
# serve; without the fences every cell is legalized where placement put it.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
      incr released
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
utl::info FLW 951 "fences released, $released cells placed inside them"
