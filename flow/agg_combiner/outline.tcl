# Sizes the die from the partition abstract. The partitions stand in two
# columns either side of the spine, flush with the core edges. Their lower
# edges sit on a 2.16 um grid, the common multiple of the row height (0.27 um)
# and the M4 pitch (0.048 um), so that every copy has its pins on the top's
# tracks. Their west edges sit on a 0.432 um grid of whole sites.
# The spine is asked a little wider than the plan's 50 um, because at 50 um
# its vertical layers overflowed where the partitions' pin groups end.
set spine 51.8
set least_channel 8.0
set margin 2.16
set row_grid 2.16
set site_grid 0.432

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "agg_partition"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 920 "found [llength $partitions] partitions, expected 4"
}
set master [[lindex $partitions 0] getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

set spine [expr {[snap_up [expr {$width + $spine}] $site_grid] - $width}]
set channel [expr {[snap_up [expr {$height + $least_channel}] $row_grid] - $height}]
if {$channel > 10.0} {
  utl::error FLW 921 [format "channel of %.2f um is over 10 um" $channel]
}

set core_width [expr {2 * $width + $spine}]
set core_height [expr {2 * $height + $channel}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::report [format "outline: partition %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $width $height $spine $channel]
utl::report "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"

# The floorplan check reads the outline from here, because the rows of the
# placed design do not span the core.
set record [open [file join $::env(RESULTS_DIR) outline.mk] w]
puts $record "export DIE_AREA = $::env(DIE_AREA)"
puts $record "export CORE_AREA = $::env(CORE_AREA)"
close $record
