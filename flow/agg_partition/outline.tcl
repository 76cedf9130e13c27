# Utilization counts the standard cells with every plain flop already grown
# to its scan flop, over the core less the macros.
set utilization $::env(PARTITION_UTILIZATION)
set aspect $::env(PARTITION_ASPECT)
set margin 1.08
set slot $::env(PARTITION_SLOT)
set macro_count 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {double([$scan_flop getWidth]) * [$scan_flop getHeight] / $dbu / $dbu}]

set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flops
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_area [expr {$macro_area + $cell_area / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]

# The macro row along the north edge sets the least width. Where it binds,
# the aspect is kept and the utilization falls, because the cells stand only
# in the band south of the row and a flatter outline would crowd them.
set row_width [expr {$macro_count * ($macro_width + $slot)}]
if {$width < $row_width} {
  utl::warn FLW 901 "core width [format %.1f $width] um is short of the macro row, widened"
  set width $row_width
  set height [expr {$width / $aspect}]
}

# The pins stand beside the logic band below the macro row, on M4 tracks
# every 48 nm and M2 tracks every 270 nm, so the band sets the least height.
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr pins
  }
}
set macro [[ord::get_db] findMaster fakeregfile_128x64]
set macro_height [expr {double([$macro getHeight]) / $dbu}]
set pin_height [expr {$macro_height + 4.0 + 1.1 * $pins / (1 / 0.27 + 1 / 0.048)}]
if {$height < $pin_height} {
  utl::warn FLW 905 "core height [format %.1f $height] um is short of the pin edge, raised"
  set height $pin_height
  set width [expr {max($width, $core_area / $height)}]
}

# snap to sites and rows
set site_width 0.054
set row_height 0.27
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::report [format "outline: %d flops, %.0f um2 of cells after the scan swap, %.0f um2 of macros" \
  $flops $cell_area $macro_area]
utl::report [format "outline: core %.3f x %.3f um, die %s, utilization %.1f%%" $width $height \
  $::env(DIE_AREA) [expr {100 * $cell_area / ($width * $height - $macro_area)}]]

# The floorplan check reads the outline from here, because the rows of the
# placed design stop at the macro row.
set record [open [file join $::env(RESULTS_DIR) outline.mk] w]
puts $record "export DIE_AREA = $::env(DIE_AREA)"
puts $record "export CORE_AREA = $::env(CORE_AREA)"
close $record
