# Places the four partitions around the spine, each with its pin edge facing
# it: u_part0 north-west and u_part2 south-west mirrored (MY), u_part1
# north-east and u_part3 south-east as drawn (R0).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu}]
set south [expr {double([$core yMin]) / $dbu}]
set north [expr {double([$core yMax]) / $dbu}]

set placement {
  u_part0 north west MY
  u_part1 north east R0
  u_part2 south west MY
  u_part3 south east R0
}
foreach {name row column orientation} $placement {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 922 "no partition instance $name"
  }
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$column eq "west" ? $west : $east - $width}]
  set y [expr {$row eq "south" ? $south : $north - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::report [format "partition %s at %.3f %.3f %s" $name $x $y $orientation]
}

# routing over the partitions
# Top signals cross a partition on M7 alone. M2 to M6 are blocked over each
# copy, except for a 1 um strip along its pin edge where M2 and M4 reach the
# pins. The strip runs beside the pin group only: open along the whole edge,
# it drew wires from the channel up the side of the partition and overflowed
# at the end of the group.
set tech [[ord::get_db] getTech]
set pin_strip [expr {int(1.0 * $dbu)}]
set strip_margin [expr {int(0.5 * $dbu)}]
foreach {name row column orientation} $placement {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend low [$pin yMin]
    lappend high [$pin yMax]
  }
  set strip_low [expr {max([$box yMin], [tcl::mathfunc::min {*}$low] - $strip_margin)}]
  set strip_high [expr {min([$box yMax], [tcl::mathfunc::max {*}$high] + $strip_margin)}]
  if {$column eq "west"} {
    set strip [list [$box xMin] $strip_low [expr {[$box xMax] - $pin_strip}] $strip_high]
  } else {
    set strip [list [expr {[$box xMin] + $pin_strip}] $strip_low [$box xMax] $strip_high]
  }
  foreach layer_name {M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $layer_name]
    if {$layer_name eq "M6"} {
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      continue
    }
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] $strip_low
    odb::dbObstruction_create $block $layer {*}$strip
    odb::dbObstruction_create $block $layer [$box xMin] $strip_high [$box xMax] [$box yMax]
  }
  utl::report [format "partition %s pin strip from %.3f to %.3f um" $name \
    [expr {double($strip_low) / $dbu}] [expr {double($strip_high) / $dbu}]]
}

# channels
# Over the partitions only M7 is open, and it runs north to south, so a cell
# in a channel reaches the spine by the channel's own horizontal tracks alone.
# With cells along them the channels overflowed where they meet the spine, so
# the rows there are cut back to the spine.
set spine_west [[$block findInst u_part0] getBBox]
set spine_east [[$block findInst u_part1] getBBox]
set channel_south [[[$block findInst u_part2] getBBox] yMax]
set channel_north [[[$block findInst u_part0] getBBox] yMin]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $channel_south || [$box yMin] >= $channel_north} continue
  set site [$row getSite]
  set step [$row getSpacing]
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  set x [expr {[$box xMin] + int(ceil(double([$spine_west xMax] - [$box xMin]) / $step)) * $step}]
  set count [expr {([$spine_east xMin] - $x) / $step}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $count $step
  incr cut
}
utl::report "channels: $cut rows cut back to the spine"
