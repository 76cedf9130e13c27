# Spare groups of the top stand on a grid along the spine between the
# partitions, where all of the top's logic is placed.
source [file join $::env(TOP_FLOW_DIR) .. spare_groups.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set clock [[$block findBTerm core_clk] getNet]

set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_low [$core xMin]
set spine_high [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "agg_partition"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  } elseif {[$box xMin] > $middle} {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  }
}
if {$spine_low == [$core xMin] || $spine_high == [$core xMax]} {
  utl::error FLW 925 "no partitions on both sides of the spine"
}

set columns $::env(TOP_SPARE_COLUMNS)
set rows $::env(TOP_SPARE_ROWS)
set index 0
set cells 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {round($spine_low + ($column + 0.5) * ($spine_high - $spine_low) / $columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * ([$core yMax] - [$core yMin]) / $rows)}]
    incr cells [add_spare_group $index $x $y $clock]
    incr index
  }
}
utl::report "spares: $cells cells in $index groups along the spine"
