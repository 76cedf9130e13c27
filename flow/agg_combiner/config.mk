export DESIGN_NAME = agg_combiner
export DESIGN_NICKNAME = agg_combiner
export PLATFORM = asap7

export TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export TOP_SCAN_DIR := $(TOP_FLOW_DIR)../scan

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/agg_combiner.v
export SDC_FILE = $(TOP_FLOW_DIR)../../constraints/agg_combiner/func.sdc
export TOP_SDC = $(SDC_FILE)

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

# placement
export PLACE_DENSITY = 0.66
