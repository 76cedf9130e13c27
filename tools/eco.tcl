# functional change on the routed database
# The frozen layout takes on the changed netlist: cells and wires that still
# serve stay, and new cells are placed, repaired and globally routed. The
# stock detailed route, fill and final steps follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design frozen.odb frozen.sdc
source $::env(ROUTER_SETTINGS)
source $::env(ECO_ROUTE_TCL)

set ::eco_frozen_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set ::eco_frozen_cells [$inst getName] 1
}
set start [dict size $::eco_frozen_cells]
remove_fillers
update_layout -top $::env(DESIGN_NAME) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -repair_args [list -hold_margin $::env(HOLD_SLACK_MARGIN)] $::env(ECO_NETLIST)
utl::report "eco: $start cells with fill before, [llength [[ord::get_db_block] getInsts]] without fill after"

# port buffers on the outputs that the frozen layout tied, and the new flops'
# own clock leaf
global_route -start_incremental
source $::env(ECO_CLOCK_LEAF_TCL)
foreach name $::env(ECO_PORT_BUFFERS) {
  set port_name [string map {[ _ ] {}} $name]
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets -of_objects [get_ports $name]] \
    -buffer_name output_$port_name -net_name ${port_name}_inner
}
detailed_placement
global_route -end_incremental
utl::report "eco: [llength $::env(ECO_PORT_BUFFERS)] port buffers"

report_worst_slack -max
report_worst_slack -min

# A change that leaves a hold miss in the router's own timing stops here.
if {[worst_slack -min] < 0} {
  error "eco: worst hold [format %.2f [worst_slack -min]] ps after the change"
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
