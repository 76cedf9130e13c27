set slot $::env(PARTITION_SLOT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {lane\D*(\d+)} [$inst getName] -> lane] ||
      ![regexp {bank\D*(\d+)} [$inst getName] -> bank]} {
    utl::error FLW 903 "no lane and bank in the macro name [$inst getName]"
  }
  lappend macros [list [expr {2 * $lane + $bank}] $inst]
}
if {[llength $macros] != 8} {
  utl::error FLW 904 "found [llength $macros] macros, expected 8"
}

# lane 0 nearest the pins, banks side by side
set macros [lsort -integer -index 0 $macros]

set core [$block getCoreArea]
set master [[lindex $macros 0 1] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# The row ends flush with the east edge, so that no short row piece is left
# there without a tap. The macro's M4 pins sit on the 48 nm M4 grid when its
# origin does.
set y [expr {floor(([$core yMax] / double($dbu) - $::env(PARTITION_MACRO_GAP) - $height) / 0.048) * 0.048}]
set start [expr {[$core xMax] / double($dbu) - [llength $macros] * ($width + $slot) + $slot}]

# Each west edge stands midway between two M5 tracks and off the M3 tracks.
# A pin that either track crosses is reached by a via, whose M4 enclosure runs
# into the macro's own supply bars 48 nm inside the edge, and the router
# leaves spacing faults there.
foreach entry $macros {
  set inst [lindex $entry 1]
  set x [expr {floor(($start - 0.024) / 0.048) * 0.048 + 0.024}]
  if {abs(fmod($x, 0.144) - 0.072) < 0.001} {
    set x [expr {$x + 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $::env(PARTITION_MACRO_ORIENT)
  $inst setPlacementStatus FIRM
  utl::report [format "macro %s at %.3f %.3f" [$inst getName] $x $y]
  set start [expr {$start + $width + $slot}]
}

# The wires out of each slot turn into the logic band at its mouth, and cells
# there leave them too few tracks. Soft blockages keep the placer out of the
# upper rows under each slot and under the first 2.5 um of the macro beside it.
set depth $::env(PARTITION_MOUTH_DEPTH)
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($slot * $dbu)}] [expr {[$box yMin] - round($depth * $dbu)}] \
    [expr {[$box xMin] + round(2.5 * $dbu)}] [$box yMin]
}
foreach blockage [$block getBlockages] {
  $blockage setSoft
}

# The M5 track along each pin face stays empty. Vias dropped there onto the
# pins of neighbouring nets break the V4 and M5 end-of-line rules, so the
# pins are reached by M4 stubs into the slot.
set m5 [[ord::get_db] getTech]
set m5 [$m5 findLayer M5]
foreach entry $macros {
  set box [[lindex $entry 1] getBBox]
  odb::dbObstruction_create $block $m5 [expr {[$box xMin] - round(0.024 * $dbu)}] [$box yMin] [$box xMin] [$box yMax]
}
