SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_THREADS ?= 6
comma := ,

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR)
# SYNTH_BLOCK_LIBS and SYNTH_BLOCK_LEFS in the environment add hardened blocks.
synthesize = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4)

# the stock flow, placed and routed by the router
FLOW_TOOLS := OPENROAD_EXE=$(PNR) NUM_CORES=$(TOOL_THREADS) ROUTER_SETTINGS=$(abspath tools/router.tcl)

# $(call pnr_script,SCRIPT)
pnr_script = $(PNR) -threads $(TOOL_THREADS) -exit $(1)

# equivalence of a placed netlist with the RTL
# The scan outputs come off both sides and scan_en is held low, so that the
# stitched chains are out of the comparison. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,DIR,LIBS)
define equivalence
rm -rf $(5) && mkdir -p $(5)/ref $(5)/net
$(SYNTH) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) --remove-port scan_out \
  --findings $(5)/ref/findings.txt -o $(5)/ref/ref.v -f $(2)
sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
  $(3) > $(5)/net/net.v
cp -r $(4) $(5)/net/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
  "  - ['net/net.v', 'ref/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(6),'$(lib)'))]" \
  "ignored_cells: ['TAPCELL_ASAP7_75t_L']" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['core_clk']" \
  "constants: {scan_en: 0}" \
  "hints: ['net/stages']" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  "threads: $(TOOL_THREADS)" \
  "budget_wall_s: 3600" > $(5)/job.yaml
cd $$(realpath $(5)) && $(EQUIV) --config job.yaml > result.txt 2>&1; \
  status=$$?; tail -5 result.txt; exit $$status
endef
