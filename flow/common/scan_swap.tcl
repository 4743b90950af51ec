# SCAN FLOP SWAP
# Each flop becomes its scan twin of the same drive and threshold (DFFHQNxN -> SDFHxN), keeps
# its instance name and connections, and gets the scan enable on SE; scan inputs stay open
# until the chains are stitched by location after global placement. The level sets
# ::scan_enable_port and ::scan_exclude (instance patterns kept off the chains) beforehand.
# The kit's flow cannot do this itself: its scan replacement fails on this library.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm $::scan_enable_port] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive threshold]} continue

  set name [$inst getName]
  set excluded 0
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }

  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_${threshold}"]
  if {$twin eq "NULL"} {
    utl::error FLW 920 "no scan twin for [$master getName] of $name"
  }

  # Same name, same nets: the old cell is renamed, the twin takes its name and pins
  $inst rename "${name}__swapped"
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 921 "swapped $swapped flops for scan flops, $kept kept off the chains"

# The twins are new instances, so their supply pins join the grid's nets again
global_connect
