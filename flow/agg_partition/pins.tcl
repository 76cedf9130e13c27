# The pins stand on the west edge only beside the logic band south of the
# macro row. Pins beside the macros would all have to turn south through the
# first pin slot, which that macro's own wires already fill.
source [file join $::env(PARTITION_FLOW_DIR) .. pin_order.tcl]

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set missing {}
foreach name $ports {
  if {$name ni $partition_pin_order} {
    lappend missing $name
  }
}
set extra {}
foreach name $partition_pin_order {
  if {$name ni $ports} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  utl::error FLW 902 "pin order and ports differ: not ordered {$missing}, not ports {$extra}"
}

# span of the pin group
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set macro [[ord::get_db] findMaster fakeregfile_128x64]
set low [expr {[$die yMin] / double($dbu) + 2.0}]
set high [expr {([$core yMax] - [$macro getHeight]) / double($dbu) - 2.0}]

# free tracks on the edge, M2 one a row
set slots {}
for {set y 0.045} {$y < $high} {set y [expr {$y + 0.27}]} {
  if {$y > $low} {
    lappend slots [list $y M2]
  }
}
# An M4 track level with an M2 track is left out, so that no two pins share
# a height and the order reads the same from either layer.
for {set y 0.012} {$y < $high} {set y [expr {$y + 0.048}]} {
  set level [expr {abs(fmod($y - 0.045 + 0.135, 0.27) - 0.135) < 0.024}]
  if {$y > $low && !$level} {
    lappend slots [list $y M4]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]
if {[llength $slots] < [llength $partition_pin_order]} {
  utl::error FLW 906 "[llength $slots] tracks for [llength $partition_pin_order] pins"
}

# the clock at the middle, on M4
set middle [expr {[llength $slots] / 2}]
while {[lindex $slots $middle 1] ne "M4"} {
  incr middle
}
set clock_index [lsearch $partition_pin_order core_clk]

proc place_evenly {names slots} {
  set count [llength $names]
  set room [llength $slots]
  if {$room < $count} {
    utl::error FLW 907 "$room tracks for $count pins on one side of the clock"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {$index * $room / $count}]] y layer
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
  }
}

place_evenly [lrange $partition_pin_order 0 [expr {$clock_index - 1}]] [lrange $slots 0 [expr {$middle - 1}]]
lassign [lindex $slots $middle] y layer
place_pin -pin_name core_clk -layer $layer -location [list 0 $y] -force_to_die_boundary
place_evenly [lrange $partition_pin_order [expr {$clock_index + 1}] end] [lrange $slots [expr {$middle + 1}] end]
