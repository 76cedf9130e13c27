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
# pins.
set tech [[ord::get_db] getTech]
foreach {name row column orientation} $placement {
  set box [[$block findInst $name] getBBox]
  set pin_strip [expr {int(1.0 * $dbu)}]
  foreach layer_name {M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $layer_name]
    set x_min [$box xMin]
    set x_max [$box xMax]
    if {$layer_name ne "M6"} {
      if {$column eq "west"} {
        set x_max [expr {$x_max - $pin_strip}]
      } else {
        set x_min [expr {$x_min + $pin_strip}]
      }
    }
    odb::dbObstruction_create $block $layer $x_min [$box yMin] $x_max [$box yMax]
  }
}
