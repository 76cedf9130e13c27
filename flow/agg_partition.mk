PARTITION ?= build/agg_partition
PARTITION_RESULTS := $(PARTITION)/results/asap7/agg_partition/base
PARTITION_SOURCE ?= rtl
PARTITION_RTL := $(PARTITION_SOURCE)/agg_pkg.sv $(sort $(wildcard $(PARTITION_SOURCE)/lib/*.sv)) \
  $(sort $(wildcard $(PARTITION_SOURCE)/partition/*.sv))
PARTITION_CONSTRAINTS ?= constraints/agg_partition
PARTITION_SDC := $(sort $(wildcard constraints/agg_partition/*.sdc $(PARTITION_CONSTRAINTS)/*.sdc))
PARTITION_HOOKS := flow/agg_partition/config.mk flow/pin_order.tcl flow/scan/swap.tcl flow/scan/stitch.tcl \
  $(foreach hook,outline pins macros ties taps pdn,flow/agg_partition/$(hook).tcl)
PARTITION_TREE_HOOKS := $(foreach hook,tree_prepare tree_finish,flow/agg_partition/$(hook).tcl)
PARTITION_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_2[12]*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

# The platform sets its own list of barred cells, so the flow gets this one on
# the command line. DFFHQx4 has no scan twin.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDFL*

# A speed grade passes its own constraints and settings.
PARTITION_FLOW_SETTINGS ?=

partition_flow = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/agg_partition/config.mk) \
  WORK_HOME=$(abspath $(PARTITION)) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
  $(PARTITION_FLOW_SETTINGS) \
  $(FLOW_TOOLS) \
  -o $(abspath $(PARTITION_RESULTS))/1_2_yosys.v \
  -o $(abspath $(PARTITION_RESULTS))/1_2_yosys.sdc

.PHONY: agg_partition-synth agg_partition-floorplan agg_partition-place agg_partition-abstract \
  agg_partition-cts agg_partition-route agg_partition-final agg_partition-views

# synthesis
agg_partition-synth: $(PARTITION)/synth/agg_partition.v

# A netlist equal to the last one keeps its date, so that a change that
# synthesis drops (assertions, comments) does not rebuild the layout.
$(PARTITION)/synth/agg_partition.v: $(PARTITION)/synth/done ;

$(PARTITION)/synth/done: $(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl
	mkdir -p $(PARTITION)/synth
	printf '%s\n' $(PARTITION_RTL) > $(PARTITION)/synth/files.f
	$(call keep_date_before,$(PARTITION)/synth/agg_partition.v)
	$(call synthesize,agg_partition,$(PARTITION)/synth/files.f,$(PARTITION_CONSTRAINTS)/flow.sdc,$(PARTITION)/synth) \
	  > $(PARTITION)/synth/synth.log 2>&1 || (tail -20 $(PARTITION)/synth/synth.log; exit 1)
	$(call keep_date_after,$(PARTITION)/synth/agg_partition.v)
	cat $(PARTITION)/synth/results.txt
	touch $@

# floorplan, macros, taps, grid and the scan swap
# The flow reads a copy of the netlist and a one-line SDC that sources the
# project's own, so that the constraints still find the files they source.
agg_partition-floorplan: $(PARTITION_RESULTS)/2_floorplan.odb

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION)/synth/agg_partition.v $(PARTITION_SDC) $(PARTITION_HOOKS)
	mkdir -p $(PARTITION_RESULTS)
	cp $(PARTITION)/synth/agg_partition.v $(PARTITION_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(PARTITION_CONSTRAINTS)/flow.sdc)" > $(PARTITION_RESULTS)/1_2_yosys.sdc
	$(partition_flow) do-1_synth do-floorplan

# global placement, scan stitching, repair and detailed placement
agg_partition-place: $(PARTITION)/placed.def

$(PARTITION_RESULTS)/3_place.odb: $(PARTITION_RESULTS)/2_floorplan.odb flow/scan/stitch.tcl
	$(partition_flow) do-place

$(PARTITION)/placed.def: $(PARTITION_RESULTS)/3_place.odb flow/agg_partition/export.tcl
	EXPORT_DB=$< EXPORT_DEF=$@ EXPORT_NETLIST=$(PARTITION)/placed.v \
	  $(call pnr_script,flow/agg_partition/export.tcl) > $(PARTITION)/export.log 2>&1 \
	  || (tail -20 $(PARTITION)/export.log; exit 1)

# clock tree, with timing repaired against the built tree
agg_partition-cts: $(PARTITION_RESULTS)/4_cts.odb

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_RESULTS)/3_place.odb $(PARTITION_TREE_HOOKS) $(PARTITION_SDC)
	$(partition_flow) do-cts

# global and detailed route, antenna repair and fill
agg_partition-route: $(PARTITION_RESULTS)/5_route.odb

$(PARTITION_RESULTS)/5_3_fillcell.odb: $(PARTITION_RESULTS)/4_cts.odb flow/agg_partition/route.tcl flow/agg_partition/route_repair.tcl
	$(partition_flow) do-5_1_grt do-5_2_route do-5_3_fillcell

# register file supply landings, a metal-only stage on the routed partition
$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_RESULTS)/5_3_fillcell.odb flow/agg_partition/landings.tcl
	LANDING_IN=$< LANDING_OUT=$@ $(call pnr_script,flow/agg_partition/landings.tcl) > $(PARTITION)/landings.log 2>&1 \
	  || (tail -20 $(PARTITION)/landings.log; exit 1)
	grep "landings:" $(PARTITION)/landings.log
	$(partition_flow) do-5_route.sdc

# The landing stage's input and output, each streamed as the final GDS is,
# differ only in the register files' supply joins.
LANDING_STREAMS := $(foreach side,before after,$(PARTITION)/results/asap7/agg_partition/landings_$(side)/6_final.gds)

.PHONY: agg_partition-landings-check
agg_partition-landings-check: $(LANDING_STREAMS)
	$(PYTHON_EXE) scripts/metal_only_diff $^ $(foreach side,before after,$(PARTITION)/results/asap7/agg_partition/landings_$(side)/6_final.def) \
	  $(PLATFORM_LEF)/fakeregfile_128x64.lef fakeregfile_128x64

landing_db = $(PARTITION_RESULTS)/$(if $(filter before,$(1)),5_3_fillcell,5_route).odb

$(PARTITION)/results/asap7/agg_partition/landings_%/6_final.gds: $(PARTITION_RESULTS)/5_route.odb
	mkdir -p $(dir $@) $(PARTITION)/logs/asap7/agg_partition/landings_$*
	EXPORT_DB=$(call landing_db,$*) EXPORT_DEF=$(dir $@)6_final.def EXPORT_NETLIST=$(dir $@)6_final.v \
	  $(call pnr_script,flow/agg_partition/export.tcl) > $(dir $@)export.log 2>&1 || (tail -20 $(dir $@)export.log; exit 1)
	$(partition_flow) FLOW_VARIANT=landings_$* do-gds > $(dir $@)gds.log 2>&1 || (tail -20 $(dir $@)gds.log; exit 1)

# final DEF, netlist and GDS for sign-off and the top
PARTITION_FINAL := $(foreach kind,def gds v,$(PARTITION)/final/agg_partition.$(kind))

agg_partition-final: $(PARTITION_FINAL)

$(PARTITION_RESULTS)/6_final.def: $(PARTITION_RESULTS)/5_route.odb
	$(partition_flow) do-finish

$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/6_final.def
	$(partition_flow) do-gds

$(PARTITION_RESULTS)/6_final.v: $(PARTITION_RESULTS)/6_final.def

$(PARTITION)/final/agg_partition.%: $(PARTITION_RESULTS)/6_final.%
	mkdir -p $(PARTITION)/final
	cp $< $@

# abstract and timing views for the top
# Each corner is written in a session of its own, from constraints without
# drivers, so that neither the other corner nor a driving cell leaks into it.
# The routed views take the extracted parasitics and the built tree. The placed
# ones let the top start before the partition is routed.
PARTITION_VIEWS := $(PARTITION)/views/agg_partition.lef \
  $(foreach corner,slow typical fast,$(PARTITION)/views/agg_partition_$(corner).lib)

# liberty corner of each view
view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))

agg_partition-views: $(PARTITION_VIEWS)

$(PARTITION)/views/agg_partition_%.lib: $(PARTITION_RESULTS)/6_final.def \
  flow/agg_partition/views.tcl $(PARTITION_SDC)
	mkdir -p $(PARTITION)/views
	VIEW_CORNER=$* VIEW_DB=$(PARTITION_RESULTS)/6_final.odb VIEW_SPEF=$(PARTITION_RESULTS)/6_final.spef \
	  VIEW_OUT=$(PARTITION)/views VIEW_LIBS="$(call PARTITION_LIBS,$(call view_corner,$*))" \
	  VIEW_SDC=$(PARTITION_CONSTRAINTS)/view.sdc \
	  $(call pnr_script,flow/agg_partition/views.tcl) > $(PARTITION)/views/$*.log 2>&1 \
	  || (tail -20 $(PARTITION)/views/$*.log; exit 1)

$(PARTITION)/views/agg_partition.lef: $(PARTITION)/views/agg_partition_slow.lib

agg_partition-abstract: $(foreach corner,slow typical fast,$(PARTITION)/views/placed/agg_partition_$(corner).lib)

$(PARTITION)/views/placed/agg_partition_%.lib: $(PARTITION_RESULTS)/3_place.odb flow/agg_partition/views.tcl $(PARTITION_SDC)
	mkdir -p $(PARTITION)/views/placed
	VIEW_CORNER=$* VIEW_DB=$< VIEW_OUT=$(PARTITION)/views/placed \
	  VIEW_LIBS="$(call PARTITION_LIBS,$(call view_corner,$*))" \
	  VIEW_SDC=$(PARTITION_CONSTRAINTS)/view.sdc \
	  $(call pnr_script,flow/agg_partition/views.tcl) > $(PARTITION)/views/placed/$*.log 2>&1 \
	  || (tail -20 $(PARTITION)/views/placed/$*.log; exit 1)

# timing of the placed partition in each mode, one corner a session
PARTITION_TIMING := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(PARTITION)/timing/$(mode)_$(corner).txt))

.PHONY: agg_partition-timing
agg_partition-timing: $(PARTITION_TIMING)

$(PARTITION)/timing/%.txt: $(PARTITION_RESULTS)/3_place.odb flow/agg_partition/report.tcl $(PARTITION_SDC)
	mkdir -p $(PARTITION)/timing
	REPORT_DB=$< REPORT_SDC=$(PARTITION_CONSTRAINTS)/$(word 1,$(subst _, ,$*)).sdc \
	  REPORT_LIBS="$(call PARTITION_LIBS,$(if $(filter slow,$(word 2,$(subst _, ,$*))),SS,FF))" \
	  $(call pnr_script,flow/agg_partition/report.tcl) > $@ 2>&1 || (tail -20 $@; exit 1)

# trial global route of the placed partition
$(PARTITION)/congestion.txt: $(PARTITION_RESULTS)/3_place.odb flow/agg_partition/congestion.tcl
	CONGESTION_DB=$< CONGESTION_REPORT=$(PARTITION)/congestion.rpt \
	  $(call pnr_script,flow/agg_partition/congestion.tcl) > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -A8 'Final congestion report' $@

# picture of the placed partition
$(PARTITION)/placed.png: $(PARTITION)/placed.def flow/agg_partition/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/agg_partition/picture.tcl > $(PARTITION)/picture.log 2>&1 \
	  || (tail -20 $(PARTITION)/picture.log; exit 1)

# pictures of the routed partition and of its global route
$(PARTITION)/routed.png: $(PARTITION)/final/agg_partition.def flow/agg_partition/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/agg_partition/picture.tcl > $(PARTITION)/picture.log 2>&1 \
	  || (tail -20 $(PARTITION)/picture.log; exit 1)

$(PARTITION)/congestion.png: $(PARTITION)/final/agg_partition.def flow/agg_partition/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_MARKERS=$(PARTITION)/reports/asap7/agg_partition/base/congestion.rpt \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/agg_partition/picture.tcl > $(PARTITION)/picture.log 2>&1 \
	  || (tail -20 $(PARTITION)/picture.log; exit 1)

# equivalence of the placed netlist with the RTL
.PHONY: agg_partition-equivalence
agg_partition-equivalence: $(PARTITION)/placed.def
	$(call equivalence,agg_partition,$(PARTITION)/synth/files.f,$(PARTITION)/placed.v,$(PARTITION)/synth/stages,$(PARTITION)/equivalence,$(call PARTITION_LIBS,SS))

# picture of the landings before and after the stage, for its run record;
# the PNG in runs/ is generated by this rule and committed with the script
runs/agg_partition_landings_1.png: $(LANDING_STREAMS) flow/agg_partition/landings_picture.py
	klayout -zz -rd before_gds=$(word 1,$(LANDING_STREAMS)) -rd after_gds=$(word 2,$(LANDING_STREAMS)) \
	  -rd layout_def=$(PARTITION)/results/asap7/agg_partition/landings_after/6_final.def \
	  -rd macro_lef=$(PLATFORM_LEF)/fakeregfile_128x64.lef -rd target=$@ -r flow/agg_partition/landings_picture.py \
	  > $(PARTITION)/landings_picture.log 2>&1 || (tail -20 $(PARTITION)/landings_picture.log; exit 1)
