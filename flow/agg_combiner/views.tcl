set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# the routed top, with its tree built
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(VIEW_SPEF)

# The chip adds its own clock tree, so the source latency stays out of the arcs.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name agg_combiner_$corner $::env(VIEW_OUT)/agg_combiner_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/agg_combiner.lef
}
