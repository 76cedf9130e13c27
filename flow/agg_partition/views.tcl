set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# A routed partition has its tree, so the budgets and arcs follow it.
if {[info exists ::env(VIEW_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# The top adds its own clock tree, so the source latency stays out of the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name agg_partition_$corner \
  $::env(VIEW_OUT)/agg_partition_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/agg_partition.lef
}
