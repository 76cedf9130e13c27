TOP := build/agg_combiner
TOP_RESULTS := $(TOP)/results/asap7/agg_combiner/base
TOP_RTL := rtl/agg_pkg.sv rtl/lib/agg_clock_gate.sv rtl/lib/agg_reset_sync.sv rtl/lib/agg_sync.sv \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(wildcard constraints/agg_combiner/*.sdc)
TOP_HOOKS := $(wildcard flow/agg_combiner/*.tcl flow/scan/*.tcl) flow/agg_combiner/config.mk

# The partition enters the top as a hardened block, by its abstract and its
# timing views alone.
TOP_PARTITION_VIEWS := build/agg_partition/views
TOP_PARTITION_LEF := $(TOP_PARTITION_VIEWS)/agg_partition.lef
TOP_PARTITION_LIBS := $(TOP_PARTITION_VIEWS)/agg_partition_slow.lib $(TOP_PARTITION_VIEWS)/agg_partition_fast.lib

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL*

top_flow = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/agg_combiner/config.mk) \
  WORK_HOME=$(abspath $(TOP)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP)/synth/agg_combiner.v) \
  PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  $(FLOW_TOOLS) \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

.PHONY: agg_combiner-synth agg_combiner-floorplan agg_combiner-place agg_combiner-check agg_combiner-early

# synthesis
agg_combiner-synth: $(TOP)/synth/agg_combiner.v

$(TOP)/synth/agg_combiner.v: $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS) tools/synth.tcl
	mkdir -p $(TOP)/synth
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	SYNTH_BLOCK_LIBS=$(abspath $(TOP_PARTITION_VIEWS)/agg_partition_slow.lib) \
	SYNTH_BLOCK_LEFS=$(abspath $(TOP_PARTITION_LEF)) \
	  $(call synthesize,agg_combiner,$(TOP)/synth/files.f,constraints/agg_combiner/func.sdc,$(TOP)/synth) \
	  > $(TOP)/synth/synth.log 2>&1 || (tail -20 $(TOP)/synth/synth.log; exit 1)
	cat $(TOP)/synth/results.txt

# floorplan, partitions, pins, taps, grid and the scan swap
agg_combiner-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/synth/agg_combiner.v $(TOP_SDC) $(TOP_HOOKS) flow/pin_order.tcl
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/agg_combiner.v $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(abspath constraints/agg_combiner/func.sdc)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_flow) do-1_synth do-floorplan

# global placement, repair and detailed placement
agg_combiner-place: $(TOP)/placed.def

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(top_flow) do-place

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb flow/agg_combiner/export.tcl
	EXPORT_DB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(TOP)/placed.v \
	  $(call pnr_script,flow/agg_combiner/export.tcl) > $(TOP)/export.log 2>&1 \
	  || (tail -20 $(TOP)/export.log; exit 1)

$(TOP)/placed.png: $(TOP)/placed.def flow/agg_combiner/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PARTITION_LEF=$(TOP_PARTITION_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/agg_combiner/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || (tail -20 $(TOP)/picture.log; exit 1)

# floorplan and scan targets of the placed top
agg_combiner-check: $(TOP)/placed.def scripts/check_floorplan.tcl
	CHECK_LEVEL=agg_combiner CHECK_DEF=$< CHECK_CONFIG=flow/agg_combiner/config.mk \
	  CHECK_LEFS=$(TOP_PARTITION_LEF) \
	  openroad -exit scripts/check_floorplan.tcl > $(TOP)/check_floorplan.txt 2>&1; \
	  status=$$?; cat $(TOP)/check_floorplan.txt; exit $$status

# constraints and taps of the placed top
agg_combiner-early: $(TOP)/placed.def
	signoff run signoff/agg_combiner.toml --early $< --out $(TOP)/early
