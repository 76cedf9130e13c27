export DESIGN_NAME = agg_combiner
export DESIGN_NICKNAME = agg_combiner
export PLATFORM = asap7

export TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export TOP_SCAN_DIR := $(TOP_FLOW_DIR)../scan

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/agg_combiner.v
export SDC_FILE = $(TOP_FLOW_DIR)../../constraints/agg_combiner/func.sdc

# partition views
export PARTITION_VIEWS ?= $(WORK_HOME)/../agg_partition/views
export PARTITION_LEF ?= $(PARTITION_VIEWS)/agg_partition.lef
export PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/agg_partition_slow.lib
export PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/agg_partition_fast.lib

# libraries
# The register file view is loaded only for its derate in the constraints.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PARTITION_FAST_LIB)

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_SCAN_DIR)/swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)macros.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement and scan chains
# The fabric flops take one chain of their own, on the highest free bit.
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(TOP_SCAN_DIR)/stitch.tcl
export SCAN_CHAIN_LIMIT = 320
export SCAN_DOMAIN_CHAINS = core_clk 39 fab_clk 1

# clock tree
# Timing is repaired after the tree in the post-tree hook, once the port
# budgets have been set again against the built tree.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)tree_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder may spend skew on setup unless it is bounded, and the
# registers on port paths have to stay near the mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40
export TOP_FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5
# Most scan links hold by 0 to 15 ps after the tree, so a margin of 15 ps took
# over 6,000 hold buffers. The extra margin that flat timing needs is kept
# inside the partition.
export HOLD_SLACK_MARGIN = 5

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)final.tcl

# GDS
# The partition's layout is merged once it has one, from the copy beside its
# views, and the platform's register file has none.
export PARTITION_GDS ?= $(PARTITION_VIEWS)/agg_partition.gds
ifneq ($(wildcard $(PARTITION_GDS)),)
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*
else
export GDS_ALLOW_EMPTY = fake.*|agg_partition
endif
