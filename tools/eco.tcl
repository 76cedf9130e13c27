# functional change on the routed database
# The frozen layout takes on the changed netlist: cells and wires that still
# serve stay, and new cells are placed, repaired and globally routed. The
# stock detailed route, fill and final steps follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design frozen.odb frozen.sdc
source $::env(ROUTER_SETTINGS)
source $::env(ECO_ROUTE_TCL)

set start [llength [[ord::get_db_block] getInsts]]
remove_fillers
update_layout -top $::env(DESIGN_NAME) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -repair_args [list -hold_margin $::env(HOLD_SLACK_MARGIN)] $::env(ECO_NETLIST)
utl::report "eco: $start cells with fill before, [llength [[ord::get_db_block] getInsts]] without fill after"

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
