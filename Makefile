.DEFAULT_GOAL := help

# $(call keep_date_before,FILE) and $(call keep_date_after,FILE) around a step
# give FILE back its old date when the step wrote the same content again.
keep_date_before = if [ -f $(1) ]; then cp -p $(1) $(1).previous; else rm -f $(1).previous; fi
keep_date_after = if cmp -s $(1) $(1).previous; then touch -r $(1).previous $(1); fi; rm -f $(1).previous

include tools/tools.mk
include tools/checks.mk
include flow/agg_partition.mk
include flow/agg_combiner.mk
include flow/eco.mk
include flow/handoff.mk
include flow/grade_1ghz.mk

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeregfile_128x64.lef

.PHONY: help bench reset-xcheck agg_partition-scan-shift agg_combiner-scan-shift flat-timing ir-sum eco-macros-unmoved signoff \
  agg_partition-placed-check agg_partition-check agg_partition-early agg_combiner-early-synth ci

help:
	@echo "bench                       testbench, coverage and mutants of both levels"
	@echo "bench-1ghz                  testbench of both levels of the 1 GHz grade"
	@echo "agg_partition-place         partition from synthesis through placement"
	@echo "agg_partition-route         partition through clock tree, routing and fill"
	@echo "agg_partition-final         partition DEF, GDS and netlist for sign-off"
	@echo "agg_partition-abstract      partition abstract and timing views"
	@echo "agg_partition-placed-check  legal placement, supplies and constraints"
	@echo "agg_partition-check         floorplan and scan targets of the partition"
	@echo "agg_partition-equivalence   placed netlist against the RTL"
	@echo "agg_partition-early         early sign-off run of the placed partition"
	@echo "agg_combiner-place          top from synthesis through placement"
	@echo "agg_combiner-final          top through clock tree, routing, fill and GDS"
	@echo "agg_combiner-placed-check   legal placement, supplies and constraints of the top"
	@echo "agg_combiner-check          floorplan and scan targets of the top"
	@echo "reset-xcheck                four-state check of the control outputs after reset"
	@echo "agg_partition-scan-shift    scan flush through every partition chain"
	@echo "agg_combiner-scan-shift     scan flush through every chain of the top"
	@echo "flat-timing                 timing across both levels with extracted parasitics, and clock arrival by group"
	@echo "agg_combiner-bumps          supply feed points of the top from its final layout"
	@echo "vt-share                    SLVT share of both final layouts"
	@echo "agg_combiner-overview       picture of the whole routed die for the README"
	@echo "agg_partition-landings-check the landing stage's GDS against its input: supply joins alone differ"
	@echo "ir-sum                      static drop of both levels against the whole budget"
	@echo "drc-cover                   DRC runs with further seeds over the windows that each level needs, outside make signoff"
	@echo "eco-macros-unmoved          the late change's register files where the frozen partition has them"
	@echo "eco                         the late change on the frozen partition, and the top around it"
	@echo "handoff                     hand-off views of both levels and of the late change"
	@echo "layouts                     both levels from the sources to GDS, partition first, then the late change"
	@echo "signoff                     layouts, whole sign-off of both levels, then the checks across them"
	@echo "layouts-1ghz                both levels of the 1 GHz grade from the sources to GDS"
	@echo "signoff-1ghz                the 1 GHz grade's layouts, sign-off and checks alone"
	@echo "release-1-1-partitions      release 1.1's partition layouts and netlists against its release run"
	@echo "handoff-1ghz                hand-off views of the 1 GHz grade alone"
	@echo "drc-cover-1ghz              DRC runs with further seeds over the 1 GHz grade's windows"
	@echo "metal                       the grade's metal revision: the change on the base partition, its views and the merged top"
	@echo "bench-metal                 testbench of both levels of the metal revision"
	@echo "ci                          everything that CI runs"

# testbench and sign-off configuration
# The goals wait for the whole run, since the outline goal needs the layout;
# these runs print the throughput figures that the goals judge there.
bench:
	signoff run signoff/agg_partition.toml --only lock,design,bench,coverage,mutants --out build/bench/agg_partition
	signoff run signoff/agg_combiner.toml --only lock,design,bench,coverage,mutants --out build/bench/agg_combiner

# the 1 GHz grade's configurations, on the same locked bench
.PHONY: bench-1ghz
bench-1ghz: $(GRADE_SRC)/done
	signoff run signoff/agg_partition_1ghz.toml --only lock,design,bench --out build/bench/agg_partition_1ghz
	signoff run signoff/agg_combiner_1ghz.toml --only lock,design,bench --out build/bench/agg_combiner_1ghz

# the metal revision's configurations, on the patched bench
.PHONY: bench-metal
bench-metal: $(METAL_SRC)/done
	signoff run signoff/agg_partition_1ghz_metal.toml --only lock,design,bench --out build/bench/agg_partition_1ghz_metal
	signoff run signoff/agg_combiner_1ghz_metal.toml --only lock,design,bench --out build/bench/agg_combiner_1ghz_metal

# own checks
RESET_XCHECK_RTL ?= rtl
RESET_XCHECK_DIR ?= build/checks/reset_xcheck
reset-xcheck:
	CHECK_SIMULATE='$(call check_simulate,reset_xcheck_tb)' scripts/reset_xcheck -r $(RESET_XCHECK_RTL) $(RESET_XCHECK_DIR)

PARTITION_FLUSH_DIR ?= build/checks/agg_partition-scan-shift
agg_partition-scan-shift: $(PARTITION)/placed.v
	CHECK_SIMULATE='$(call check_simulate,scan_shift_tb)' scripts/scan_shift $< agg_partition 16 $(PARTITION_FLUSH_DIR)

# The top's chains are reordered after the clock tree, so the flush runs on
# the final netlists of both levels.
TOP_SCAN_NETLIST ?= build/agg_combiner/final/agg_combiner.v
PARTITION_SCAN_NETLIST ?= build/agg_partition/final/agg_partition.v
SCAN_CHECK_DIR ?= build/checks/agg_combiner-scan-shift
agg_combiner-scan-shift: $(TOP_SCAN_NETLIST)
	CHECK_SIMULATE='$(call check_simulate,scan_shift_tb)' scripts/scan_shift --partition $(PARTITION_SCAN_NETLIST) \
	  $< agg_combiner 104 $(SCAN_CHECK_DIR)

SIGNOFF_TOP ?= build/signoff/agg_combiner
SIGNOFF_PARTITION ?= build/signoff/agg_partition
FLAT_TOP ?= $(SIGNOFF_TOP)
FLAT_PARTITION ?= $(SIGNOFF_PARTITION)
FLAT_DIR ?= build/checks/flat-timing
FLAT_OPTIONS ?=
flat-timing:
	CHECK_TIMER='$(CHECK_TIMER)' scripts/flat_timing $(FLAT_OPTIONS) $(FLAT_TOP) $(FLAT_PARTITION) $(FLAT_DIR)

# share of SLVT cells, against the specification's 32%
VT_DEFS ?= build/agg_partition/final/agg_partition.def build/agg_combiner/final/agg_combiner.def
.PHONY: vt-share agg_partition-vt-share
vt-share:
	scripts/vt_share 32 $(VT_DEFS)

agg_partition-vt-share: $(PARTITION)/placed.def
	scripts/vt_share 32 $<

# supply feed points under the top's bump array, from the final layout
.PHONY: agg_combiner-bumps
agg_combiner-bumps: build/agg_combiner/final/agg_combiner.def
	scripts/bump_sources $< > signoff/agg_combiner.bumps.toml.new
	mv signoff/agg_combiner.bumps.toml.new signoff/agg_combiner.bumps.toml

# The late change keeps the frozen partition's register files where they are.
eco-macros-unmoved:
	scripts/macros_unmoved fakeregfile_128x64 $(PARTITION)/final/agg_partition.def $(ECO_PARTITION)/final/agg_partition.def

# DRC over the windows that sign-off's own draw leaves out
# Each sign-off run checks a sample of the die's 10 um windows (36 of the
# partition's 88, 92 of the top's 459), drawn by its seed and weighted
# towards windows with many signal wires, so a seed's windows follow the
# layout and the seeds below belong to the layouts that they were picked
# for. The landing stage changes only the register files' supply joins, so
# the partitions need every window over a register file. The top needs every
# window that holds its own signal wires. The late change's top has the
# frozen top's DEF, and each seed draws the same windows on both, so it takes
# the same seeds. A run is redone when a DEF that its GDS was streamed from
# changes. The runs stand outside CI and make signoff, one at a time.
DRC_COVER ?= build/drc-cover
DRC_THREADS ?= $(TOOL_THREADS)
PYTHON_EXE ?= python3
DRC_LEVELS := agg_partition agg_partition_eco agg_combiner agg_combiner_eco
DRC_LEVELS_1GHZ := agg_partition_1ghz agg_combiner_1ghz
DRC_SEEDS_agg_partition := 11 50 74 27 107 21 30 53 55 89 169 17 34 52 98 103
DRC_SEEDS_agg_partition_eco := 11 7 107 50 97 147 49 52 75 128 0 9 53 56 169
DRC_SEEDS_agg_combiner := 15 20 24 59 9 202 117 14 119
DRC_MACROS := --need macros --macro fakeregfile_128x64 --lef $(PLATFORM_LEF)/fakeregfile_128x64.lef
DRC_NEED_agg_partition := $(DRC_MACROS) --against $(PARTITION)/results/asap7/agg_partition/landings_before/6_final.gds
DRC_NEED_agg_partition_eco := $(DRC_MACROS)
DRC_NEED_agg_combiner := --need wires
DRC_SEEDS_agg_combiner_eco := $(DRC_SEEDS_agg_combiner)
DRC_NEED_agg_combiner_eco := --need wires
# The grade's partition needs every window, and its top every window that
# holds the top's own signal wires.
DRC_SEEDS_agg_partition_1ghz := 2 14 98 45 128 76 75 63 21 27 169 55 113 57 107
DRC_SEEDS_agg_combiner_1ghz := 15 30 24 14 59 9 202 101 217
DRC_NEED_agg_partition_1ghz := --need all
DRC_NEED_agg_combiner_1ghz := --need wires
# the DEFs that a level's GDS is streamed from, the partition's among them for a top
drc_partition_def = $(PARTITION)/final/agg_partition.def
drc_partition_def_eco = $(ECO_PARTITION)/final/agg_partition.def
drc_partition_def_1ghz = $(GRADE)/agg_partition/final/agg_partition.def
drc_layout_agg_partition = $(PARTITION)/final/agg_partition
drc_layout_agg_partition_eco = $(ECO_PARTITION)/final/agg_partition
drc_layout_agg_partition_1ghz = $(GRADE)/agg_partition/final/agg_partition
drc_layout_agg_combiner = $(TOP)/final/agg_combiner
drc_layout_agg_combiner_eco = $(ECO_TOP)/final/agg_combiner
drc_layout_agg_combiner_1ghz = $(GRADE)/agg_combiner/final/agg_combiner
drc_defs = $(call drc_layout,$(1)).def $(if $(filter agg_combiner%,$(1)),$(drc_partition_def$(subst agg_combiner,,$(1))))
drc_layout = $(drc_layout_$(1))

.PHONY: drc-cover drc-cover-1ghz
drc-cover: $(foreach level,$(DRC_LEVELS),drc-cover-$(level)) drc-cover-1ghz

drc-cover-1ghz: $(foreach level,$(DRC_LEVELS_1GHZ),drc-cover-$(level))

drc-cover-%: FORCE
	@mkdir -p $(DRC_COVER)/$*
	@layout=$$(cat $(call drc_defs,$*) | md5sum); \
	for seed in $(DRC_SEEDS_$*); do \
	  out=$(DRC_COVER)/$*/seed$$seed; \
	  if [ ! -f $$out/report.json ] || [ "$$(cat $$out.layout 2>/dev/null)" != "$$layout" ]; then \
	    echo "== drc of $* with seed $$seed"; \
	    signoff run signoff/$*.toml --only drc --seed $$seed -j $(DRC_THREADS) --out $$out > $$out.log 2>&1; \
	    echo "$$layout" > $$out.layout; \
	    tail -1 $$out.log; \
	  fi; \
	done
	$(PYTHON_EXE) scripts/drc_cover $(DRC_NEED_$*) --def $(call drc_layout,$*).def $(call drc_layout,$*).gds \
	  $(foreach seed,$(DRC_SEEDS_$*),$(DRC_COVER)/$*/seed$(seed)) > $(DRC_COVER)/$*.txt; \
	  status=$$?; cat $(DRC_COVER)/$*.txt; exit $$status

FORCE:

# The drops of the two levels add, and their sum is held to the whole budget.
ir-sum:
	scripts/ir_sum --limit 3.0 $(SIGNOFF_TOP)/report.json $(SIGNOFF_PARTITION)/report.json

agg_partition-placed-check: $(PARTITION)/placed.def
	PLACED_DEF=$< PLACED_SDC=$(PARTITION_CONSTRAINTS)/func.sdc PLACED_LEFS='$(KIT_LEFS)' \
	  PLACED_LIBS='$(call PARTITION_LIBS,SS)' openroad -exit scripts/check_placed.tcl

agg_partition-check: $(PARTITION)/placed.def scripts/check_floorplan.tcl
	CHECK_LEVEL=agg_partition CHECK_DEF=$< CHECK_CONFIG='flow/agg_partition/config.mk $(PARTITION_RESULTS)/outline.mk' \
	  openroad -exit scripts/check_floorplan.tcl

PARTITION_LEVEL ?= agg_partition
agg_partition-early: $(PARTITION)/placed.def
	signoff run signoff/$(PARTITION_LEVEL).toml --early $< --out $(PARTITION)/early

TOP_LEVEL ?= agg_combiner
agg_combiner-early-synth: $(TOP)/synth/agg_combiner.v
	signoff run signoff/$(TOP_LEVEL).toml --early $< -D partition_views=$(TOP_PARTITION_VIEWS) --out $(TOP)/early_synth

# whole sign-off of both levels, then the checks across them
# Only one whole run may use the machine at a time, so each waits for the
# lock. Every step runs, whatever the one before it gave. The scan flush
# reads the netlists that sign-off judged.
SIGNOFF_LOCK ?= /tmp/willowherb-signoff.lock
SIGNOFF_STEPS = "flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) signoff/agg_partition.toml --out $(SIGNOFF_PARTITION)" \
  "flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) signoff/agg_combiner.toml --out $(SIGNOFF_TOP)" \
  "$(MAKE) --no-print-directory flat-timing" \
  "$(MAKE) --no-print-directory agg_combiner-scan-shift TOP_SCAN_NETLIST=$(SIGNOFF_TOP)/layout/final.v PARTITION_SCAN_NETLIST=$(SIGNOFF_PARTITION)/layout/final.v" \
  "$(MAKE) --no-print-directory agg_partition-landings-check" \
  "$(MAKE) --no-print-directory ir-sum" \
  "$(MAKE) --no-print-directory vt-share" \
  "$(MAKE) --no-print-directory agg_partition-check" \
  "$(MAKE) --no-print-directory agg_combiner-check" \
  "$(MAKE) --no-print-directory reset-xcheck" \
  $(ECO_SIGNOFF_STEPS) \
  "$(MAKE) --no-print-directory release-1-1-partitions" \
  $(GRADE_SIGNOFF_STEPS)

# the same for the late change, on its own sign-off runs
SIGNOFF_ECO_TOP ?= build/signoff/agg_combiner_eco
SIGNOFF_ECO_PARTITION ?= build/signoff/agg_partition_eco
ECO_CHECKS := SIGNOFF_TOP=$(SIGNOFF_ECO_TOP) SIGNOFF_PARTITION=$(SIGNOFF_ECO_PARTITION)
ECO_SIGNOFF_STEPS := "flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) signoff/agg_partition_eco.toml --out $(SIGNOFF_ECO_PARTITION)" \
  "flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) signoff/agg_combiner_eco.toml --out $(SIGNOFF_ECO_TOP)" \
  "$(MAKE) --no-print-directory flat-timing $(ECO_CHECKS) FLAT_DIR=build/checks/flat-timing-eco" \
  "$(MAKE) --no-print-directory agg_combiner-scan-shift TOP_SCAN_NETLIST=$(SIGNOFF_ECO_TOP)/layout/final.v PARTITION_SCAN_NETLIST=$(SIGNOFF_ECO_PARTITION)/layout/final.v SCAN_CHECK_DIR=build/checks/agg_combiner-scan-shift-eco" \
  "$(MAKE) --no-print-directory ir-sum $(ECO_CHECKS)" \
  "$(MAKE) --no-print-directory eco-macros-unmoved" \
  "$(MAKE) --no-print-directory vt-share VT_DEFS='$(ECO_PARTITION)/final/agg_partition.def $(ECO_TOP)/final/agg_combiner.def'"

# Release 1.1's partition and the late change's partition stay as released:
# their final DEFs and netlists and their synthesized netlists must equal
# those of its release run. The top has been laid out again since, so its files
# and the flat timing outputs are not compared. runs/release_1_1.sha256 is
# written by release-1-1-sums in the build of that run.
RELEASE_1_1_FILES = $(foreach kind,def v,$(PARTITION)/final/agg_partition.$(kind) $(ECO_PARTITION)/final/agg_partition.$(kind)) \
  $(PARTITION)/synth/agg_partition.v $(ECO_PARTITION)/synth/agg_partition.v

.PHONY: release-1-1-sums release-1-1-partitions
release-1-1-sums:
	sha256sum $(RELEASE_1_1_FILES) > runs/release_1_1.sha256

release-1-1-partitions:
	sha256sum --strict -c runs/release_1_1.sha256

# the metal revision of the grade, on its own sign-off runs, with the checks
# across both levels
SIGNOFF_METAL_TOP ?= build/signoff/agg_combiner_1ghz_metal
SIGNOFF_METAL_PARTITION ?= build/signoff/agg_partition_1ghz_metal
METAL_CHECKS := SIGNOFF_TOP=$(SIGNOFF_METAL_TOP) SIGNOFF_PARTITION=$(SIGNOFF_METAL_PARTITION)
METAL_SIGNOFF_STEPS := "flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) signoff/agg_partition_1ghz_metal.toml --out $(SIGNOFF_METAL_PARTITION)" \
  "flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) signoff/agg_combiner_1ghz_metal.toml --out $(SIGNOFF_METAL_TOP)" \
  "$(MAKE) --no-print-directory flat-timing $(METAL_CHECKS) FLAT_DIR=build/checks/flat-timing-1ghz-metal FLAT_OPTIONS='-s constraints/agg_combiner_1ghz -q constraints/agg_partition_1ghz'" \
  "$(MAKE) --no-print-directory agg_combiner-scan-shift TOP_SCAN_NETLIST=$(SIGNOFF_METAL_TOP)/layout/final.v PARTITION_SCAN_NETLIST=$(SIGNOFF_METAL_PARTITION)/layout/final.v SCAN_CHECK_DIR=build/checks/agg_combiner-scan-shift-1ghz-metal" \
  "$(MAKE) --no-print-directory ir-sum $(METAL_CHECKS)" \
  "$(MAKE) --no-print-directory vt-share VT_DEFS='$(METAL_PARTITION)/final/agg_partition.def $(METAL_TOP)/final/agg_combiner.def'" \
  "$(MAKE) --no-print-directory metal-spares" \
  "$(MAKE) --no-print-directory metal-only-check"

# the same for the 1 GHz grade, on its own sign-off runs and constraints
SIGNOFF_GRADE_TOP ?= build/signoff/agg_combiner_1ghz
SIGNOFF_GRADE_PARTITION ?= build/signoff/agg_partition_1ghz
GRADE_CHECKS := SIGNOFF_TOP=$(SIGNOFF_GRADE_TOP) SIGNOFF_PARTITION=$(SIGNOFF_GRADE_PARTITION)
GRADE_SIGNOFF_STEPS := "flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) signoff/agg_partition_1ghz.toml --out $(SIGNOFF_GRADE_PARTITION)" \
  "flock $(SIGNOFF_LOCK) signoff run -j $(TOOL_THREADS) signoff/agg_combiner_1ghz.toml --out $(SIGNOFF_GRADE_TOP)" \
  "$(MAKE) --no-print-directory flat-timing $(GRADE_CHECKS) FLAT_DIR=build/checks/flat-timing-1ghz FLAT_OPTIONS='-s constraints/agg_combiner_1ghz -q constraints/agg_partition_1ghz'" \
  "$(MAKE) --no-print-directory agg_combiner-scan-shift TOP_SCAN_NETLIST=$(SIGNOFF_GRADE_TOP)/layout/final.v PARTITION_SCAN_NETLIST=$(SIGNOFF_GRADE_PARTITION)/layout/final.v SCAN_CHECK_DIR=build/checks/agg_combiner-scan-shift-1ghz" \
  "$(MAKE) --no-print-directory agg_partition_1ghz-landings-check" \
  "scripts/macros_unmoved fakeregfile_128x64 $(ECO_PARTITION)/final/agg_partition.def $(GRADE)/agg_partition/final/agg_partition.def" \
  "$(MAKE) --no-print-directory ir-sum $(GRADE_CHECKS)" \
  "$(MAKE) --no-print-directory vt-share VT_DEFS='$(GRADE)/agg_partition/final/agg_partition.def $(GRADE)/agg_combiner/final/agg_combiner.def'" \
  "$(MAKE) --no-print-directory agg_partition_1ghz-check" \
  "$(MAKE) --no-print-directory agg_combiner_1ghz-check" \
  "$(MAKE) --no-print-directory reset-xcheck RESET_XCHECK_RTL=$(GRADE_SRC)/rtl RESET_XCHECK_DIR=build/checks/reset_xcheck-1ghz" \
  "$(MAKE) --no-print-directory agg_partition_1ghz-pin-strip" \
  "$(MAKE) --no-print-directory agg_partition_1ghz-spares" \
  "$(MAKE) --no-print-directory agg_combiner_1ghz-spares" \
  $(METAL_SIGNOFF_STEPS)

# every layout from the sources, partition first, so that the top takes the
# routed partition's views
.PHONY: layouts
layouts:
	$(MAKE) --no-print-directory agg_partition-final agg_partition-views
	$(MAKE) --no-print-directory agg_combiner-views
	$(MAKE) --no-print-directory agg_combiner-final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory layouts-1ghz

.PHONY: layouts-1ghz signoff-1ghz
# The grade is held to the late change's released outline, pins and macros.
layouts-1ghz:
	$(MAKE) --no-print-directory $(ECO_PARTITION)/final/agg_partition.def
	$(MAKE) --no-print-directory agg_partition_1ghz-final agg_partition_1ghz-views
	$(MAKE) --no-print-directory agg_combiner_1ghz-views
	$(MAKE) --no-print-directory agg_combiner_1ghz-final
	$(MAKE) --no-print-directory metal

run_steps = @passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff steps: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff: layouts
	$(call run_steps,$(SIGNOFF_STEPS))

# the 1 GHz grade alone
signoff-1ghz: layouts-1ghz
	$(call run_steps,$(GRADE_SIGNOFF_STEPS))

# continuous integration
# Every step runs, whatever the one before it gave, and the count closes the run.
CI_STEPS := bench bench-1ghz bench-metal agg_partition-place agg_partition-placed-check agg_partition-check \
  agg_partition-equivalence agg_partition-early agg_partition-abstract agg_combiner-synth \
  agg_combiner-early-synth reset-xcheck agg_partition-scan-shift agg_partition-vt-share

# CI synthesizes the top against the placed partition's views, so that it
# need not route the partition
CI_VIEWS := TOP_PARTITION_VIEWS=build/agg_partition/views/placed

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step $(CI_VIEWS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
