TOP ?= build/agg_combiner
TOP_RESULTS := $(TOP)/results/asap7/agg_combiner/base
TOP_SOURCE ?= rtl
TOP_RTL := $(foreach file,agg_pkg.sv lib/agg_clock_gate.sv lib/agg_reset_sync.sv lib/agg_sync.sv,$(TOP_SOURCE)/$(file)) \
  $(sort $(wildcard $(TOP_SOURCE)/top/*.sv))
TOP_CONSTRAINTS ?= constraints/agg_combiner
TOP_SDC := $(sort $(wildcard constraints/agg_combiner/*.sdc $(TOP_CONSTRAINTS)/*.sdc))
TOP_HOOKS := $(foreach hook,outline pins pin_order macros pdn,flow/agg_combiner/$(hook).tcl) \
  $(wildcard flow/scan/*.tcl) flow/agg_combiner/config.mk

# The partition enters the top as a hardened block, by its abstract and its
# timing views alone. The top works on a copy of the routed views and layout,
# so that a new partition run does not change them under a running top, and
# adds the typical view that power and drop analysis read.
TOP_VIEWS_COPY ?= build/top_views/routed
TOP_PARTITION_VIEWS ?= $(TOP_VIEWS_COPY)
TOP_PARTITION_LEF := $(TOP_PARTITION_VIEWS)/agg_partition.lef
TOP_PARTITION_LIBS := $(TOP_PARTITION_VIEWS)/agg_partition_slow.lib $(TOP_PARTITION_VIEWS)/agg_partition_fast.lib

# partition views
# These targets have no prerequisites on purpose. A rule on the partition's
# files would let a make call at the top rebuild the partition.
.PHONY: agg_combiner-views
agg_combiner-views:
	rm -f $(TOP_VIEWS_COPY)/agg_partition_typical.lib
	$(MAKE) --no-print-directory $(TOP_VIEWS_COPY)/agg_partition_typical.lib

$(TOP_VIEWS_COPY)/agg_partition_typical.lib:
	mkdir -p $(TOP_VIEWS_COPY)
	cp $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/6_final.spef $(TOP_VIEWS_COPY)
	VIEW_CORNER=typical VIEW_DB=$(TOP_VIEWS_COPY)/6_final.odb VIEW_SPEF=$(TOP_VIEWS_COPY)/6_final.spef \
	  VIEW_OUT=$(TOP_VIEWS_COPY) VIEW_LIBS="$(call PARTITION_LIBS,TT)" \
	  VIEW_SDC=$(PARTITION_CONSTRAINTS)/view.sdc \
	  $(call pnr_script,flow/agg_partition/views.tcl) > $(TOP_VIEWS_COPY)/typical.log 2>&1 \
	  || (tail -20 $(TOP_VIEWS_COPY)/typical.log; exit 1)
	klayout -zz -rd source=$(PARTITION)/final/agg_partition.gds -rd design=agg_partition \
	  -rd target=$(TOP_VIEWS_COPY)/agg_partition.gds -r flow/agg_combiner/partition_gds.py
	cp $(PARTITION)/views/agg_partition.lef $(PARTITION)/views/agg_partition_slow.lib \
	  $(PARTITION)/views/agg_partition_fast.lib $(TOP_VIEWS_COPY)
	md5sum $(PARTITION)/final/agg_partition.gds $(TOP_VIEWS_COPY)/agg_partition.lef \
	  $(TOP_VIEWS_COPY)/*.lib > $(TOP_VIEWS_COPY)/views.md5

$(foreach view,agg_partition.lef agg_partition_slow.lib agg_partition_fast.lib agg_partition.gds,$(TOP_VIEWS_COPY)/$(view)): \
  $(TOP_VIEWS_COPY)/agg_partition_typical.lib

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL*

# A speed grade passes its own constraints and settings.
TOP_FLOW_SETTINGS ?=

top_flow = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/agg_combiner/config.mk) \
  WORK_HOME=$(abspath $(TOP)) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP)/synth/agg_combiner.v) \
  PARTITION_VIEWS=$(abspath $(TOP_PARTITION_VIEWS)) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  $(TOP_FLOW_SETTINGS) \
  $(FLOW_TOOLS) \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

.PHONY: agg_combiner-synth agg_combiner-floorplan agg_combiner-place agg_combiner-check agg_combiner-early \
  agg_combiner-placed-check agg_combiner-timing agg_combiner-cts agg_combiner-grt agg_combiner-route \
  agg_combiner-final agg_combiner-final-timing

# synthesis
agg_combiner-synth: $(TOP)/synth/agg_combiner.v

$(TOP)/synth/agg_combiner.v: $(TOP)/synth/done ;

$(TOP)/synth/done: $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LEF) $(TOP_PARTITION_LIBS) tools/synth.tcl
	mkdir -p $(TOP)/synth
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.f
	$(call keep_date_before,$(TOP)/synth/agg_combiner.v)
	SYNTH_BLOCK_LIBS=$(abspath $(TOP_PARTITION_VIEWS)/agg_partition_slow.lib) \
	SYNTH_BLOCK_LEFS=$(abspath $(TOP_PARTITION_LEF)) \
	  $(call synthesize,agg_combiner,$(TOP)/synth/files.f,$(TOP_CONSTRAINTS)/func.sdc,$(TOP)/synth) \
	  > $(TOP)/synth/synth.log 2>&1 || (tail -20 $(TOP)/synth/synth.log; exit 1)
	$(call keep_date_after,$(TOP)/synth/agg_combiner.v)
	cat $(TOP)/synth/results.txt
	touch $@

# floorplan, partitions, pins, taps, grid and the scan swap
agg_combiner-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/synth/agg_combiner.v $(TOP_SDC) $(TOP_HOOKS) flow/pin_order.tcl
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/agg_combiner.v $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(TOP_CONSTRAINTS)/func.sdc)" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(top_flow) do-1_synth do-floorplan

# global placement, repair and detailed placement
agg_combiner-place: $(TOP)/placed.def

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(top_flow) do-place

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb flow/agg_combiner/export.tcl
	EXPORT_DB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(TOP)/placed.v \
	  $(call pnr_script,flow/agg_combiner/export.tcl) > $(TOP)/export.log 2>&1 \
	  || (tail -20 $(TOP)/export.log; exit 1)

# clock tree, with timing repaired against the built tree
TOP_TREE_HOOKS := flow/agg_combiner/tree_prepare.tcl flow/agg_combiner/tree_finish.tcl flow/scan/reorder.tcl

agg_combiner-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_TREE_HOOKS) $(TOP_SDC)
	$(top_flow) do-cts

# global route, judged before the detailed route is started
agg_combiner-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/agg_combiner/route.tcl
	$(top_flow) do-5_1_grt

# detailed route and filler cells
agg_combiner-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(top_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final DEF and GDS for sign-off
TOP_FINAL := $(foreach kind,def gds v,$(TOP)/final/agg_combiner.$(kind))

agg_combiner-final: $(TOP_FINAL)

$(TOP_RESULTS)/6_final.def: $(TOP_RESULTS)/5_route.odb flow/agg_combiner/final.tcl
	$(top_flow) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TOP_PARTITION_VIEWS)/agg_partition.gds
	$(top_flow) do-gds

$(TOP_RESULTS)/6_final.v: $(TOP_RESULTS)/6_final.def

$(TOP)/final/agg_combiner.%: $(TOP_RESULTS)/6_final.%
	mkdir -p $(TOP)/final
	cp $< $@

$(TOP)/placed.png: $(TOP)/placed.def flow/agg_combiner/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PARTITION_LEF=$(TOP_PARTITION_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/agg_combiner/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || (tail -20 $(TOP)/picture.log; exit 1)

$(TOP)/routed.png: $(TOP)/final/agg_combiner.def flow/agg_combiner/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_PARTITION_LEF=$(TOP_PARTITION_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/agg_combiner/picture.tcl > $(TOP)/picture.log 2>&1 \
	  || (tail -20 $(TOP)/picture.log; exit 1)

# The README's picture of the whole routed die. The PNG in runs/ is generated
# by this rule and committed with the script.
OVERVIEW_TOP_DEF ?= $(TOP)/final/agg_combiner.def
OVERVIEW_PARTITION_DEF ?= $(PARTITION)/final/agg_partition.def

.PHONY: agg_combiner-overview
agg_combiner-overview: runs/agg_combiner_overview.png

runs/agg_combiner_overview.png: $(OVERVIEW_TOP_DEF) $(OVERVIEW_PARTITION_DEF) flow/agg_combiner/overview.py
	mkdir -p $(TOP)
	klayout -zz -rd top_def=$(OVERVIEW_TOP_DEF) -rd partition_def=$(OVERVIEW_PARTITION_DEF) \
	  -rd lefs='$(KIT_LEFS) $(TOP_PARTITION_LEF)' -rd target=$@ -r flow/agg_combiner/overview.py \
	  > $(TOP)/overview.log 2>&1 || (tail -20 $(TOP)/overview.log; exit 1)

# floorplan and scan targets of the placed top
agg_combiner-check: $(TOP)/placed.def scripts/check_floorplan.tcl
	CHECK_LEVEL=agg_combiner CHECK_DEF=$< CHECK_CONFIG='flow/agg_combiner/config.mk $(TOP_RESULTS)/outline.mk' \
	  CHECK_LEFS=$(TOP_PARTITION_LEF) \
	  openroad -exit scripts/check_floorplan.tcl > $(TOP)/check_floorplan.txt 2>&1; \
	  status=$$?; cat $(TOP)/check_floorplan.txt; exit $$status

# constraints and taps of the placed top
agg_combiner-early: $(TOP)/placed.def
	signoff run signoff/agg_combiner.toml --early $< --out $(TOP)/early

# legal placement, supplies and constraints of the placed top
agg_combiner-placed-check: $(TOP)/placed.def
	PLACED_DEF=$< PLACED_SDC=$(TOP_CONSTRAINTS)/func.sdc PLACED_LEFS='$(KIT_LEFS) $(TOP_PARTITION_LEF)' \
	  PLACED_LIBS='$(call PARTITION_LIBS,SS) $(TOP_PARTITION_VIEWS)/agg_partition_slow.lib' \
	  openroad -exit scripts/check_placed.tcl > $(TOP)/placed_check.txt 2>&1; \
	  status=$$?; tail -5 $(TOP)/placed_check.txt; exit $$status

# timing of the placed top in each mode, one corner a session
TOP_TIMING := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(TOP)/timing/$(mode)_$(corner).txt))
top_libs = $(call PARTITION_LIBS,$(if $(filter slow,$(1)),SS,FF)) $(TOP_PARTITION_VIEWS)/agg_partition_$(1).lib

agg_combiner-timing: $(TOP_TIMING)

$(TOP)/timing/%.txt: $(TOP_RESULTS)/3_place.odb flow/agg_combiner/report.tcl $(TOP_SDC)
	mkdir -p $(TOP)/timing
	REPORT_DB=$< REPORT_SDC=$(TOP_CONSTRAINTS)/$(word 1,$(subst _, ,$*)).sdc \
	  REPORT_LIBS="$(call top_libs,$(word 2,$(subst _, ,$*)))" \
	  $(call pnr_script,flow/agg_combiner/report.tcl) > $@ 2>&1 || (tail -20 $@; exit 1)

# timing of the routed top on its extracted wires
TOP_FINAL_TIMING := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(TOP)/final_timing/$(mode)_$(corner).txt))

agg_combiner-final-timing: $(TOP_FINAL_TIMING)

$(TOP)/final_timing/%.txt: $(TOP_RESULTS)/6_final.def flow/agg_combiner/report.tcl $(TOP_SDC)
	mkdir -p $(TOP)/final_timing
	REPORT_DB=$(TOP_RESULTS)/6_final.odb REPORT_SPEF=$(TOP_RESULTS)/6_final.spef \
	  REPORT_SDC=$(TOP_CONSTRAINTS)/$(word 1,$(subst _, ,$*)).sdc \
	  REPORT_LIBS="$(call top_libs,$(word 2,$(subst _, ,$*)))" \
	  $(call pnr_script,flow/agg_combiner/report.tcl) > $@ 2>&1 || (tail -20 $@; exit 1)

# trial global route of the placed top
$(TOP)/congestion.txt: $(TOP_RESULTS)/3_place.odb flow/agg_combiner/congestion.tcl
	CONGESTION_DB=$< CONGESTION_REPORT=$(TOP)/congestion.rpt \
	  $(call pnr_script,flow/agg_combiner/congestion.tcl) > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -A8 'Final congestion report' $@
