ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PARTITION := $(ECO)/agg_partition
ECO_RESULTS := $(ECO_PARTITION)/results/asap7/agg_partition/base
ECO_TOP := $(ECO)/agg_combiner
ECO_TOP_RESULTS := $(ECO_TOP)/results/asap7/agg_combiner/base
ECO_VIEWS := $(ECO)/top_views
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The frozen design is the routed partition and top that make builds from the
# committed sources. The late change is applied to a copy of those sources.
ECO_FROZEN_PARTITION := $(PARTITION_RESULTS)/6_final.odb
ECO_FROZEN_TOP := $(TOP_RESULTS)/6_final.def

.PHONY: eco eco-partition eco-views eco-top

eco: eco-partition eco-views eco-top

# patched copy of the frozen sources
$(ECO_SRC)/done: $(ECO_PATCHES) $(PARTITION_RTL) $(TOP_RTL) $(wildcard tb/*.sv tb/cells/*.sv model/*.sv tests/cases/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the changed partition
ECO_PARTITION_RTL = $(ECO_SRC)/rtl/agg_pkg.sv $(sort $(wildcard $(ECO_SRC)/rtl/lib/*.sv)) \
  $(sort $(wildcard $(ECO_SRC)/rtl/partition/*.sv))

$(ECO_PARTITION)/synth/agg_partition.v: $(ECO_PARTITION)/synth/done ;

$(ECO_PARTITION)/synth/done: $(ECO_SRC)/done $(PARTITION_SDC) tools/synth.tcl
	mkdir -p $(ECO_PARTITION)/synth
	printf '%s\n' $(ECO_PARTITION_RTL) > $(ECO_PARTITION)/synth/files.f
	$(call keep_date_before,$(ECO_PARTITION)/synth/agg_partition.v)
	$(call synthesize,agg_partition,$(ECO_PARTITION)/synth/files.f,constraints/agg_partition/flow.sdc,$(ECO_PARTITION)/synth) \
	  > $(ECO_PARTITION)/synth/synth.log 2>&1 || (tail -20 $(ECO_PARTITION)/synth/synth.log; exit 1)
	$(call keep_date_after,$(ECO_PARTITION)/synth/agg_partition.v)
	cat $(ECO_PARTITION)/synth/results.txt
	touch $@

# scan chains of the frozen partition, given to the changed netlist
# The drop counter and the end-of-part flop join the chain of the status
# counter, beside which they are placed.
ECO_SCAN_ANCHOR := stat_count_q\[15\]$$_DFF_P_

$(ECO_PARTITION)/chains.txt: $(ECO_FROZEN_PARTITION) flow/eco/chains.tcl
	mkdir -p $(ECO_PARTITION)
	ECO_DB=$< ECO_CHAINS=$@ $(call pnr_script,flow/eco/chains.tcl) > $(ECO_PARTITION)/chains.log 2>&1 \
	  || (tail -20 $(ECO_PARTITION)/chains.log; exit 1)

$(ECO_PARTITION)/scan.v: $(ECO_PARTITION)/synth/agg_partition.v $(ECO_PARTITION)/chains.txt \
  flow/eco/scan_netlist.tcl flow/scan/swap.tcl
	ECO_LEFS='$(KIT_LEFS)' ECO_LIBS='$(call PARTITION_LIBS,SS)' ECO_NETLIST=$< \
	  ECO_CHAINS=$(ECO_PARTITION)/chains.txt ECO_SCAN_SWAP=flow/scan/swap.tcl \
	  ECO_SCAN_ANCHOR='$(ECO_SCAN_ANCHOR)' SCAN_CHAIN_LIMIT=320 ECO_SCAN_NETLIST=$@ \
	  $(call pnr_script,flow/eco/scan_netlist.tcl) > $(ECO_PARTITION)/scan.log 2>&1 \
	  || (tail -20 $(ECO_PARTITION)/scan.log; exit 1)

# the change on the frozen routed partition, then the stock detailed route,
# fill, final report and GDS
eco_partition_flow = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/agg_partition/config.mk) \
  WORK_HOME=$(abspath $(ECO_PARTITION)) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
  $(FLOW_TOOLS)

ECO_SETUP_MARGIN := 25

# The status bits that the change drives for the first time were tied low in
# the frozen layout, which gave every other output a BUFx2 at its pin. Without
# one their drivers missed the top's slew limit on its wires to the snapshot
# registers (0.366 ns against 0.32 at SS).
ECO_PORT_BUFFERS := $(foreach bit,16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31,stat_word[$(bit)])

$(ECO_RESULTS)/5_1_grt.odb: $(ECO_PARTITION)/scan.v $(ECO_FROZEN_PARTITION) tools/eco.tcl flow/agg_partition/route.tcl \
  flow/eco/clock_leaf.tcl flow/eco.mk
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_FROZEN_PARTITION) $(ECO_RESULTS)/frozen.odb
	cp $(PARTITION_RESULTS)/6_final.sdc $(ECO_RESULTS)/frozen.sdc
	$(eco_partition_flow) run RUN_SCRIPT=$(abspath tools/eco.tcl) RUN_LOG_NAME_STEM=5_0_eco \
	  ECO_NETLIST=$(abspath $(ECO_PARTITION)/scan.v) ECO_ROUTE_TCL=$(abspath flow/agg_partition/route.tcl) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PORT_BUFFERS='$(ECO_PORT_BUFFERS)' ECO_PORT_BUFFER=BUFx2_ASAP7_75t_R \
	  ECO_CLOCK_LEAF_TCL=$(abspath flow/eco/clock_leaf.tcl) ECO_FLOP_PATTERN='SDFH*' ECO_LEAF_CELL=BUFx8_ASAP7_75t_R \
	  > $(ECO_PARTITION)/eco.log 2>&1 || (tail -20 $(ECO_PARTITION)/eco.log; exit 1)
	grep -q "eco: .* after" $(ECO_PARTITION)/eco.log
	test -f $@

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_1_grt.odb
	$(eco_partition_flow) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(eco_partition_flow) do-gds

$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.def

$(ECO_PARTITION)/final/agg_partition.%: $(ECO_RESULTS)/6_final.%
	mkdir -p $(ECO_PARTITION)/final
	cp $< $@

eco-partition: $(foreach kind,def gds v,$(ECO_PARTITION)/final/agg_partition.$(kind))

# views of the changed partition, for the top
# The abstract is the frozen one, since pins and outline are unchanged, and
# the timing views are written again, one corner a session.
ECO_VIEW_FILES := $(foreach corner,slow typical fast,$(ECO_VIEWS)/agg_partition_$(corner).lib) \
  $(ECO_VIEWS)/agg_partition.lef $(ECO_VIEWS)/agg_partition.gds

eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/agg_partition_%.lib: $(ECO_RESULTS)/6_final.def flow/agg_partition/views.tcl $(PARTITION_SDC)
	mkdir -p $(ECO_VIEWS)
	VIEW_CORNER=$* VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	  VIEW_OUT=$(ECO_VIEWS) VIEW_LIBS="$(call PARTITION_LIBS,$(call view_corner,$*))" \
	  VIEW_SDC=constraints/agg_partition/view.sdc \
	  $(call pnr_script,flow/agg_partition/views.tcl) > $(ECO_VIEWS)/$*.log 2>&1 \
	  || (tail -20 $(ECO_VIEWS)/$*.log; exit 1)

$(ECO_VIEWS)/agg_partition.lef: $(ECO_VIEWS)/agg_partition_slow.lib
	cmp -s $@ $(PARTITION)/views/agg_partition.lef || (echo "the changed partition's abstract differs from the frozen one"; exit 1)

$(ECO_VIEWS)/agg_partition.gds: $(ECO_RESULTS)/6_final.gds flow/agg_combiner/partition_gds.py
	mkdir -p $(ECO_VIEWS)
	klayout -zz -rd source=$< -rd design=agg_partition -rd target=$@ -r flow/agg_combiner/partition_gds.py

# the frozen top around the changed partition
# The top's RTL and layout are unchanged. Its GDS is merged again with the
# changed partition's.
eco_top_flow = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/agg_combiner/config.mk) \
  WORK_HOME=$(abspath $(ECO_TOP)) \
  PARTITION_VIEWS=$(abspath $(ECO_VIEWS)) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' \
  $(FLOW_TOOLS)

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_FROZEN_TOP) $(ECO_VIEWS)/agg_partition.gds
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP)/logs/asap7/agg_combiner/base
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(ECO_TOP_RESULTS)
	$(eco_top_flow) do-gds

$(ECO_TOP)/final/agg_combiner.gds: $(ECO_TOP_RESULTS)/6_final.gds
	mkdir -p $(ECO_TOP)/final
	cp $< $@

$(ECO_TOP)/final/agg_combiner.def: $(ECO_FROZEN_TOP)
	mkdir -p $(ECO_TOP)/final
	cp $< $@

eco-top: $(ECO_TOP)/final/agg_combiner.gds $(ECO_TOP)/final/agg_combiner.def

# picture of the changed partition, changed cells highlighted
$(ECO_PARTITION)/changed.png: $(ECO_PARTITION)/final/agg_partition.def $(PARTITION)/final/agg_partition.def flow/eco/picture.tcl
	scripts/changed_cells $(PARTITION)/final/agg_partition.def $< > $(ECO_PARTITION)/changed.txt
	PICTURE_DEF=$< PICTURE_CELLS=$(ECO_PARTITION)/changed.txt PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/eco/picture.tcl > $(ECO_PARTITION)/picture.log 2>&1 \
	  || (tail -20 $(ECO_PARTITION)/picture.log; exit 1)
