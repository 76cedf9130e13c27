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
set x [expr {[$core xMax] / double($dbu) - [llength $macros] * ($width + $slot) + $slot}]
set x [expr {floor($x / 0.054) * 0.054}]

foreach entry $macros {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $::env(PARTITION_MACRO_ORIENT)
  $inst setPlacementStatus FIRM
  utl::report [format "macro %s at %.3f %.3f" [$inst getName] $x $y]
  set x [expr {$x + $width + $slot}]
}
