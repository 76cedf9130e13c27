foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)

# A routed design is timed on its built tree and its extracted wires, a placed
# one with ideal clocks and wires estimated from the placement.
set routed [expr {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(REPORT_SPEF)
  report_clock_skew
} else {
  estimate_parasitics -placement
}

# timing
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1

# constraints and limits
check_setup -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators

# cell figures
# Utilization counts the standard cells over the core less the partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set buffers 0
set cell_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set partition_area [expr {$partition_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "figures: %d cells (%d buffers), %d flops, %.0f um2 of cells, core %.2f x %.2f um, utilization %.1f%%" \
  $cells $buffers $flops $cell_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * $cell_area / ($core_area - $partition_area)}]]
