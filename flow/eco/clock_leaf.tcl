# clock leaf of the new flops
# The update hangs each new flop on the nearest leaf of the frozen tree. Its
# edge then comes later and slower at the frozen flops on that leaf: 14 new
# flops on one leaf cost its port registers 12 to 15 ps of hold at SS. The new
# flops get a leaf buffer of their own instead, on the net that drives the
# leaf which took most of them, and the frozen leaves keep their loads.
set block [ord::get_db_block]
set new_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $::eco_frozen_cells [$inst getName]]} continue
  if {![string match $::env(ECO_FLOP_PATTERN) [[$inst getMaster] getName]]} continue
  lappend new_flops $inst
}
if {[llength $new_flops] == 0} {
  error "eco: no new flop matches $::env(ECO_FLOP_PATTERN)"
}

# the frozen leaf that took most of them
set taken [dict create]
foreach flop $new_flops {
  set leaf_net [[$flop findITerm CLK] getNet]
  dict incr taken [$leaf_net getName]
}
set most 0
dict for {name count} $taken {
  if {$count > $most} {
    set most $count
    set leaf_net [$block findNet $name]
  }
}
set leaf [[$leaf_net getFirstOutput] getInst]
set parent [[$leaf findITerm A] getNet]

# own leaf at the middle of the new flops
set x 0
set y 0
foreach flop $new_flops {
  set box [$flop getBBox]
  incr x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set count [llength $new_flops]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_LEAF_CELL)] eco_clock_leaf_buffer]
set net [odb::dbNet_create $block eco_clock_leaf]
$net setSigType CLOCK
[$buffer findITerm A] connect $parent
[$buffer findITerm Y] connect $net
$buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
$buffer setPlacementStatus PLACED

# The frozen leaves that lose pins are routed again.
foreach name [dict keys $taken] {
  set old [$block findNet $name]
  if {[$old getWire] ne "NULL"} {
    odb::dbWire_destroy [$old getWire]
  }
}
foreach flop $new_flops {
  set pin [$flop findITerm CLK]
  $pin disconnect
  $pin connect $net
}
utl::report "eco: $count new flops from [dict size $taken] frozen leaves on [$buffer getName], driven from [$parent getName]"
