HANDOFF := build/handoff

.PHONY: handoff

# views of the routed top, one corner a session
TOP_VIEW_DIR := $(TOP)/views

$(TOP_VIEW_DIR)/agg_combiner_%.lib: $(TOP_RESULTS)/6_final.def flow/agg_combiner/views.tcl $(TOP_SDC)
	mkdir -p $(TOP_VIEW_DIR)
	VIEW_CORNER=$* VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_OUT=$(TOP_VIEW_DIR) \
	  VIEW_LIBS="$(call PARTITION_LIBS,$(call view_corner,$*)) $(TOP_PARTITION_VIEWS)/agg_partition_$*.lib" \
	  VIEW_SDC=$(TOP_CONSTRAINTS)/view.sdc \
	  $(call pnr_script,flow/agg_combiner/views.tcl) > $(TOP_VIEW_DIR)/$*.log 2>&1 \
	  || (tail -20 $(TOP_VIEW_DIR)/$*.log; exit 1)

$(TOP_VIEW_DIR)/agg_combiner.lef: $(TOP_VIEW_DIR)/agg_combiner_slow.lib

.PHONY: agg_combiner-top-views
agg_combiner-top-views: $(foreach corner,slow typical fast,$(TOP_VIEW_DIR)/agg_combiner_$(corner).lib) $(TOP_VIEW_DIR)/agg_combiner.lef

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
	$(MAKE) --no-print-directory handoff-1ghz
	$(MAKE) --no-print-directory handoff-metal
	cd $(HANDOFF) && find . -type f | sort | xargs md5sum > MD5SUMS
	@echo "hand-off views in $(HANDOFF)"

# The 1 GHz grade has a folder of its own. Its constraints source release
# 1.1's, so both folders are copied, and its sources carry the late change's
# patch.
GRADE_HANDOFF = $(HANDOFF)/1ghz
GRADE_PARTITION = $(GRADE)/agg_partition
GRADE_PARTITION_RESULTS = $(GRADE_PARTITION)/results/asap7/agg_partition/base
GRADE_TOP = $(GRADE)/agg_combiner
GRADE_TOP_RESULTS = $(GRADE_TOP)/results/asap7/agg_combiner/base

.PHONY: handoff-1ghz
handoff-1ghz: layouts-1ghz agg_combiner_1ghz-top-views
	rm -rf $(GRADE_HANDOFF)
	mkdir -p $(GRADE_HANDOFF)/agg_partition/constraints $(GRADE_HANDOFF)/agg_combiner/constraints
	cp $(GRADE_PARTITION)/final/agg_partition.gds $(GRADE_PARTITION)/final/agg_partition.def \
	  $(GRADE_PARTITION)/final/agg_partition.v $(GRADE_PARTITION)/views/agg_partition.lef \
	  $(GRADE_PARTITION)/views/agg_partition_*.lib flow/pin_order.tcl $(GRADE_HANDOFF)/agg_partition
	cp $(GRADE_PARTITION_RESULTS)/6_final.spef $(GRADE_HANDOFF)/agg_partition/agg_partition.spef
	cp $(GRADE_PARTITION_RESULTS)/6_final.odb $(GRADE_HANDOFF)/agg_partition/agg_partition.odb
	cp -r constraints/agg_partition constraints/agg_partition_1ghz $(GRADE_HANDOFF)/agg_partition/constraints
	cp $(GRADE_TOP)/final/agg_combiner.gds $(GRADE_TOP)/final/agg_combiner.def $(GRADE_TOP)/final/agg_combiner.v \
	  $(GRADE_TOP)/views/agg_combiner.lef $(GRADE_TOP)/views/agg_combiner_*.lib $(GRADE_HANDOFF)/agg_combiner
	cp $(GRADE_TOP_RESULTS)/6_final.spef $(GRADE_HANDOFF)/agg_combiner/agg_combiner.spef
	cp $(GRADE_TOP_RESULTS)/6_final.odb $(GRADE_HANDOFF)/agg_combiner/agg_combiner.odb
	cp -r constraints/agg_combiner constraints/agg_combiner_1ghz $(GRADE_HANDOFF)/agg_combiner/constraints
	cp eco/agg_partition.patch $(GRADE_HANDOFF)
	@echo "hand-off views of the 1 GHz grade in $(GRADE_HANDOFF)"
