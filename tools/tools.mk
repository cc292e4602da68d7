# ============================================================================
# tools.mk  Tool command lines for synthesis, layout and checks
# ============================================================================

THREADS ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call SYNTH,OUT_DIR,SDC,RTL_FILES)
SYNTH = BCE_THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(1)/log.txt 2>&1 || { tail -20 $(1)/log.txt; false; }
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call PNR,STAGE_DIR,SCRIPT)
PNR = laypnr -exit -no_splash -threads $(THREADS) -log $(1)/log.txt $(2) > /dev/null 2>&1 || { tail -20 $(1)/log.txt; false; }
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# Timer settings of laypnr's own that follow sign-off's timer, for a level's
# route and repair stages and its slack table (TIMER_SETTINGS).
PNR_SIGNOFF_TIMING := tools/signoff_timing.tcl

# The clock stage adds these options of laypnr's own to its clock tree call.
# Without a skew bound the tree builder spends skew on data paths, which left
# 0.88 ns between the clk_core registers; 0.2 gives about 0.22 ns.
export PNR_CTS_OPTIONS := -max_skew 0.2

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call SIM,FILE_LIST,TOP,SEED)
SIM = poppy sim -f $(1) --top $(2) --seed $(3)

# Cell models without delays, written from Liberty, for netlist simulation.
# The clock gate gets none (UTIL-014) and comes from tb/models.
# $(call CELL_MODELS,LIBERTY,OUT_FILE)
CELL_MODELS = gatesyn models --lib $(1) -o $(2) > $(2).log 2>&1 || { cat $(2).log; false; }

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAMS        := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS    := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach sram,$(SRAMS),$(firstword $(wildcard $(PLATFORM_LIB)/$(sram)_slow_1p08V_125C.lib) \
                                                    $(KIT_SRAM_LIB)/$(sram)_slow_1p08V_125C.lib))

# eqcheck refuses inputs behind a symbolic link or in its own folder, so WORK_DIR
# is a real path with the inputs one folder below. The scan outputs come off
# the reference and off a copy of the netlist, and scan is held off.
# $(call LEC,WORK_DIR,NETLIST,RTL_FILES,HINTS_DIR)
define LEC
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top bce_top $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	    -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(3) > $(1)/ref.log 2>&1
	sed -z -e 's/,\n *scan_out);/);\n wire [7:0] scan_out_cut;/' -e 's/\n output \[7:0\] scan_out;//' \
	    -e 's/scan_out\[/scan_out_cut[/g' $(2) > $(1)/in/net.v
	cp -r $(4) $(1)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'bce_top'"; \
	  echo "verilog_design2_top: 'bce_top'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_axi']"; \
	  echo "control_rule: off"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/hints']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_axi_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > lec.log 2>&1 || { tail -3 lec.log; false; }
	@grep -o "Verdict: [A-Z]*" $(1)/lec.log
endef
comma := ,
