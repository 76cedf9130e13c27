export DESIGN_NAME = agg_partition
export DESIGN_NICKNAME = agg_partition
export PLATFORM = asap7

export PARTITION_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export PARTITION_SCAN_DIR := $(PARTITION_FLOW_DIR)../scan

# netlist and constraints
# The netlist comes from the project's synthesis, which the flow does not run.
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/agg_partition.v
export SDC_FILE = $(PARTITION_FLOW_DIR)../../constraints/agg_partition/flow.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PARTITION_UTILIZATION = 0.53
export PARTITION_ASPECT = 1.4
export PARTITION_SLOT ?= 4.2
export PARTITION_MACRO_ORIENT ?= R0
export PARTITION_MACRO_GAP ?= 0
export PARTITION_MOUTH_DEPTH ?= 4.0
export PRE_FLOORPLAN_TCL = $(PARTITION_FLOW_DIR)outline.tcl
export FOOTPRINT_TCL = $(PARTITION_FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_SCAN_DIR)/swap.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO = 0 0
export POST_MACRO_PLACE_TCL = $(PARTITION_FLOW_DIR)ties.tcl
export TAPCELL_TCL = $(PARTITION_FLOW_DIR)taps.tcl
export PDN_TCL = $(PARTITION_FLOW_DIR)pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# placement and scan chains
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PARTITION_SCAN_DIR)/stitch.tcl
export SCAN_CHAIN_LIMIT = 320

# clock tree
# Timing is repaired after the tree in the post-tree hook, once the port
# budgets have been set again against the built tree.
export PRE_CTS_TCL = $(PARTITION_FLOW_DIR)tree_prepare.tcl
export POST_CTS_TCL = $(PARTITION_FLOW_DIR)tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_FLOW_SDC = $(SDC_FILE)
export PARTITION_MACRO_BRANCH_CELL = BUFx16f_ASAP7_75t_R
export PARTITION_MACRO_CLOCK_CELL = BUFx8_ASAP7_75t_R
export HOLD_SLACK_MARGIN = 8
# Setup reads about 20 ps worse on global routes than on the placement, and
# cells that the repair adds after global routing crowd the pin edge, so the
# repair after the tree aims that much higher.
export PARTITION_TREE_SETUP_MARGIN = 25

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW_DIR)route.tcl
# Timing repair on the global routes added some 500 hold buffers for a few ps
# of hold and overflowed the routes again at the pin edge. The repair after the
# tree aims high enough instead, and the post-route hook mends slews alone.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW_DIR)route_repair.tcl

# GDS
# The platform's register file has no layout.
export GDS_ALLOW_EMPTY = fake.*
