GRADE := build/1ghz
GRADE_SRC := $(GRADE)/src
GRADE_RTL := $(sort $(wildcard rtl_1ghz/*/*.sv))

# The grade is built from the late change's sources, with the grade's own
# modules in place of the same files.
$(GRADE_SRC)/done: $(ECO_SRC)/done $(GRADE_RTL)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE)
	cp -r $(ECO_SRC) $(GRADE_SRC)
	rm $(GRADE_SRC)/done
	for module in $(GRADE_RTL); do cp $$module $(GRADE_SRC)/rtl/$${module#rtl_1ghz/} || exit 1; done
	touch $@

# flow settings of the grade by level
# The partition's repair aims 20% under the slew limit. Some port buffers
# stand at the payload's end of the band and drive a long wire to the pin
# edge. With the top's load on it, out_data[230] reached 0.360 ns at SS
# against 0.32 in every placement, though the top's wire to its own buffer
# was 1.4 um long.
GRADE_PARTITION_SETTINGS ?= PRE_FLOORPLAN_TCL=$(abspath flow/agg_partition/outline_released.tcl) \
  PARTITION_MACRO_CLOCK_STAGGER=0.54 \
  SLEW_MARGIN=20
GRADE_TOP_SETTINGS ?=

# Both levels run through the same rules as release 1.1, on their own build
# folders, sources and constraints.
grade_make = $(MAKE) --no-print-directory \
  PARTITION=$(GRADE)/agg_partition \
  PARTITION_LEVEL=agg_partition_1ghz \
  PARTITION_FLUSH_DIR=build/checks/agg_partition_1ghz-scan-shift \
  PARTITION_SOURCE=$(GRADE_SRC)/rtl \
  PARTITION_CONSTRAINTS=constraints/agg_partition_1ghz \
  PARTITION_FLOW_SETTINGS='SDC_FILE=$(abspath constraints/agg_partition_1ghz/flow.sdc) $(GRADE_PARTITION_SETTINGS)' \
  TOP=$(GRADE)/agg_combiner \
  TOP_LEVEL=agg_combiner_1ghz \
  TOP_SOURCE=$(GRADE_SRC)/rtl \
  TOP_CONSTRAINTS=constraints/agg_combiner_1ghz \
  TOP_VIEWS_COPY=$(GRADE)/top_views \
  TOP_FLOW_SETTINGS='SDC_FILE=$(abspath constraints/agg_combiner_1ghz/func.sdc) $(GRADE_TOP_SETTINGS)'

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/done

agg_partition_1ghz-%: $(GRADE_SRC)/done
	$(grade_make) agg_partition-$*

agg_combiner_1ghz-%: $(GRADE_SRC)/done
	$(grade_make) agg_combiner-$*
