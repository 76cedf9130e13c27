# Spare groups of the partition: a grid over the logic band east of the pin
# strip, two groups beside the output registers at the strip's inner edge, and
# two beside each half of the status word's counters, whose saturation a
# metal-only change can add.
source [file join $::env(PARTITION_FLOW_DIR) .. spare_groups.tcl]
source [file join $::env(PARTITION_FLOW_DIR) port_registers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock [[$block findBTerm core_clk] getNet]

set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set band_low [$core yMin]
set strip_high [expr {[[$block getDieArea] xMin] + round($::env(PARTITION_PIN_STRIP) * $dbu)}]
set beside [expr {$strip_high + round(1.5 * $dbu)}]

set positions {}

# grid
# A point that falls on a placement region moves east of it, since the
# detailed placement keeps other cells out of a region.
set columns $::env(PARTITION_SPARE_COLUMNS)
set rows $::env(PARTITION_SPARE_ROWS)
set clear [expr {round(3.0 * $dbu)}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {round($strip_high + ($column + 0.5) * ([$core xMax] - $strip_high) / $columns)}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x > [$box xMin] - $clear && $x < [$box xMax] + $clear} {
        set x [expr {[$box xMax] + $clear}]
      }
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    lappend positions [list $x [expr {round($band_low + ($row + 0.5) * ($band_top - $band_low) / $rows)}]]
  }
}

# output registers
foreach share {0.33 0.67} {
  lappend positions [list $beside [expr {round($band_low + $share * ($band_top - $band_low))}]]
}

# status counters, by the bits of the status word that they drive
foreach half {{0 15} {16 31}} {
  lassign $half first last
  set x 0
  set y 0
  set count 0
  for {set bit $first} {$bit <= $last} {incr bit} {
    set bterm [$block findBTerm "stat_word\[$bit\]"]
    if {$bterm eq "NULL"} {
      utl::error FLW 923 "no port stat_word\[$bit\]"
    }
    set register [register_before [$bterm getNet] 0]
    if {$register eq "NULL"} {
      utl::error FLW 924 "no register drives stat_word\[$bit\]"
    }
    lassign [$register getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
    incr count
  }
  set x [expr {max($x / $count, $beside)}]
  set y [expr {$y / $count}]
  set step [expr {round(2.0 * $dbu)}]
  lappend positions [list $x [expr {$y - $step}]] [list $x [expr {$y + $step}]]
}

set index 0
set cells 0
foreach position $positions {
  lassign $position x y
  incr cells [add_spare_group $index $x $y $clock]
  incr index
}
utl::report "spares: $cells cells in $index groups"
