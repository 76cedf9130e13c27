HANDOFF := build/handoff

.PHONY: handoff

# views of the routed top, one corner a session
TOP_VIEW_DIR := $(TOP)/views

$(TOP_VIEW_DIR)/agg_combiner_%.lib: $(TOP_RESULTS)/6_final.def flow/agg_combiner/views.tcl $(TOP_SDC) constraints/agg_combiner/view.sdc
	mkdir -p $(TOP_VIEW_DIR)
	VIEW_CORNER=$* VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_OUT=$(TOP_VIEW_DIR) \
	  VIEW_LIBS="$(call PARTITION_LIBS,$(call view_corner,$*)) $(TOP_PARTITION_VIEWS)/agg_partition_$*.lib" \
	  VIEW_SDC=constraints/agg_combiner/view.sdc \
	  $(call pnr_script,flow/agg_combiner/views.tcl) > $(TOP_VIEW_DIR)/$*.log 2>&1 \
	  || (tail -20 $(TOP_VIEW_DIR)/$*.log; exit 1)

$(TOP_VIEW_DIR)/agg_combiner.lef: $(TOP_VIEW_DIR)/agg_combiner_slow.lib

# views of the frozen top around the changed partition
# The top's layout is the frozen one, so only the arcs through the partitions
# change. The abstract must equal the frozen top's.
ECO_TOP_VIEW_DIR := $(ECO_TOP)/views

$(ECO_TOP_VIEW_DIR)/agg_combiner_%.lib: $(TOP_RESULTS)/6_final.def flow/agg_combiner/views.tcl $(TOP_SDC) \
  constraints/agg_combiner/view.sdc $(ECO_VIEWS)/agg_partition_%.lib
	mkdir -p $(ECO_TOP_VIEW_DIR)
	VIEW_CORNER=$* VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_OUT=$(ECO_TOP_VIEW_DIR) \
	  VIEW_LIBS="$(call PARTITION_LIBS,$(call view_corner,$*)) $(ECO_VIEWS)/agg_partition_$*.lib" \
	  VIEW_SDC=constraints/agg_combiner/view.sdc \
	  $(call pnr_script,flow/agg_combiner/views.tcl) > $(ECO_TOP_VIEW_DIR)/$*.log 2>&1 \
	  || (tail -20 $(ECO_TOP_VIEW_DIR)/$*.log; exit 1)

$(ECO_TOP_VIEW_DIR)/agg_combiner.lef: $(ECO_TOP_VIEW_DIR)/agg_combiner_slow.lib $(TOP_VIEW_DIR)/agg_combiner.lef
	cmp -s $@ $(TOP_VIEW_DIR)/agg_combiner.lef || (echo "the late change's top abstract differs from the frozen one"; exit 1)

# Each level's folder holds its layout (GDS, DEF), abstract, timing views by
# corner, netlist, parasitics and constraints by mode. The partition's also
# holds the pin order that both levels read. The late change has folders of
# its own.
CORNERS_OUT := slow typical fast

handoff: agg_partition-final agg_partition-views agg_combiner-final eco \
  $(foreach corner,$(CORNERS_OUT),$(TOP_VIEW_DIR)/agg_combiner_$(corner).lib) $(TOP_VIEW_DIR)/agg_combiner.lef \
  $(foreach corner,$(CORNERS_OUT),$(ECO_TOP_VIEW_DIR)/agg_combiner_$(corner).lib) $(ECO_TOP_VIEW_DIR)/agg_combiner.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/agg_partition $(HANDOFF)/agg_combiner $(HANDOFF)/eco/agg_partition $(HANDOFF)/eco/agg_combiner
	cp $(PARTITION)/final/agg_partition.gds $(PARTITION)/final/agg_partition.def $(PARTITION)/final/agg_partition.v \
	  $(PARTITION)/views/agg_partition.lef $(PARTITION)/views/agg_partition_*.lib \
	  flow/pin_order.tcl $(HANDOFF)/agg_partition
	cp $(PARTITION_RESULTS)/6_final.spef $(HANDOFF)/agg_partition/agg_partition.spef
	cp $(PARTITION_RESULTS)/6_final.odb $(HANDOFF)/agg_partition/agg_partition.odb
	cp -r constraints/agg_partition $(HANDOFF)/agg_partition/constraints
	cp $(TOP)/final/agg_combiner.gds $(TOP)/final/agg_combiner.def $(TOP)/final/agg_combiner.v \
	  $(TOP_VIEW_DIR)/agg_combiner.lef $(TOP_VIEW_DIR)/agg_combiner_*.lib $(HANDOFF)/agg_combiner
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/agg_combiner/agg_combiner.spef
	cp $(TOP_RESULTS)/6_final.odb $(HANDOFF)/agg_combiner/agg_combiner.odb
	cp -r constraints/agg_combiner $(HANDOFF)/agg_combiner/constraints
	cp $(ECO_PARTITION)/final/agg_partition.gds $(ECO_PARTITION)/final/agg_partition.def $(ECO_PARTITION)/final/agg_partition.v \
	  $(ECO_VIEWS)/agg_partition.lef $(ECO_VIEWS)/agg_partition_*.lib \
	  flow/pin_order.tcl $(HANDOFF)/eco/agg_partition
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/eco/agg_partition/agg_partition.spef
	cp $(ECO_RESULTS)/6_final.odb $(HANDOFF)/eco/agg_partition/agg_partition.odb
	cp -r constraints/agg_partition $(HANDOFF)/eco/agg_partition/constraints
	cp $(ECO_TOP)/final/agg_combiner.gds $(ECO_TOP)/final/agg_combiner.def $(TOP)/final/agg_combiner.v \
	  $(ECO_TOP_VIEW_DIR)/agg_combiner.lef $(ECO_TOP_VIEW_DIR)/agg_combiner_*.lib $(HANDOFF)/eco/agg_combiner
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/eco/agg_combiner/agg_combiner.spef
	cp $(TOP_RESULTS)/6_final.odb $(HANDOFF)/eco/agg_combiner/agg_combiner.odb
	cp -r constraints/agg_combiner $(HANDOFF)/eco/agg_combiner/constraints
	cp eco/*.patch $(HANDOFF)/eco
	cd $(HANDOFF) && find . -type f | sort | xargs md5sum > MD5SUMS
	@echo "hand-off views in $(HANDOFF)"
