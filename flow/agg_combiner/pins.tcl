# Places the top's pins on the south and north edges at the spine, in the
# committed order, with each clock at the spine's centre line.
source [file join $::env(TOP_FLOW_DIR) pin_order.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set ordered [concat $top_south_pins $top_north_pins]
set missing [lmap name $ports { expr {$name in $ordered ? [continue] : $name} }]
set extra [lmap name $ordered { expr {$name in $ports ? [continue] : $name} }]
if {[llength $missing] || [llength $extra]} {
  utl::error FLW 923 "pin order and ports differ: not ordered {$missing}, not ports {$extra}"
}

set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set bottom [expr {double([$die yMin]) / $dbu}]
set top [expr {double([$die yMax]) / $dbu}]

# Three layers by turns at 72 nm keep 216 nm between pins of one layer, and
# the whole south row within 40 um of the 50 um spine.
set pitch 0.072

foreach {pins y clock} [list $top_south_pins $bottom core_clk $top_north_pins $top fab_clk] {
  set clock_index [lsearch $pins $clock]
  set index 0
  foreach name $pins {
    set x [expr {$centre + ($index - $clock_index) * $pitch}]
    set layer [lindex $top_pin_layers [expr {$index % [llength $top_pin_layers]}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr index
  }
}
