# chains by clock leaf
source [file join $::env(TOP_SCAN_DIR) reorder.tcl]

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
