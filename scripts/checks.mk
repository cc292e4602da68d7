# ============================================================================
# checks.mk  The project's own sign-off checks
# ============================================================================

.PHONY: check-scan-shift test-check-scan-shift check-reset test-check-reset \
        check-clock-tree test-check-clock-tree check-power test-check-power check-gated-share test-check-gated-share \
        own-checks test-own-checks \
        prove-assoc test-prove-assoc

CHECKS := $(BUILD)/checks

# Netlists and layouts under check: the final netlist, and the final layout
# with the wires that the repair stage on the routed block extracted. The
# clock tree is timed on the parasitics of each corner instead (see below).
SCAN_NETLIST   ?= $(BUILD)/finish/bce_top.v
RESET_NETLISTS ?= $(BUILD)/synth/bce_top.v $(BUILD)/finish/bce_top.v
CLOCK_DEF      ?= $(BUILD)/eco/bce_top.def
CLOCK_SPEF     ?= $(BUILD)/extract/bce_top_%.spef
POWER_NETLIST  ?= $(BUILD)/finish/bce_top.v
POWER_DEF      ?= $(BUILD)/eco/bce_top.def
POWER_SPEF     ?= $(BUILD)/eco/bce_top.spef
POWER_DIR      ?= $(CHECKS)/power

# The stages write these beside their databases.
$(BUILD)/finish/bce_top.v: $(BUILD)/finish/bce_top.odb
$(BUILD)/eco/bce_top.def $(BUILD)/eco/bce_top.spef: $(BUILD)/eco/bce_top.odb

CORNERS        := slow typ fast
POWER_RUNS     := workload idle partial
POWER_IDLE_RUN ?= idle
POWER_BENCH    ?= tb/bce_tb.sv
POWER_PLUSARGS ?=

# Typical views, for the cell models and the pin directions of the chain trace
TYPICAL_LIB    := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYPICAL_SRAMS  := $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist, \
                      $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(sram)_typ_1p20V_25C.lib) \
                                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib))

# ----------------------------------------------------------------------------
# Parasitics of each corner
# ----------------------------------------------------------------------------
# The layout stages extract with the platform's cut resistances, a tenth of
# the technology LEF's, so the final layout is extracted again with the LEF's
# and the kit's rules (flow/extract.tcl). Each corner scales the capacitance
# of that nominal extraction as sign-off does, with resistance as extracted
# (flow/spef_corner.py). A level that runs these rules with its own BUILD gets
# its own extraction.
include flow/rc_corners.mk

EXTRACT         := $(BUILD)/extract
EXTRACT_CORNERS := slow typ fast
EXTRACT_SPEF    := $(foreach corner,$(EXTRACT_CORNERS),$(EXTRACT)/bce_top_$(corner).spef)

.PHONY: extract
extract: $(EXTRACT_SPEF)

$(EXTRACT)/inputs.sha256: $(BUILD)/eco/bce_top.odb FORCE
	$(call stamp,$@,$(BUILD)/eco/bce_top.odb flow/extract.tcl flow/wires.tcl flow/kit.tcl,$(PNR_VERSION))

# The session reads the database and writes only the SPEF.
$(EXTRACT)/bce_top.spef: $(EXTRACT)/inputs.sha256
	rm -f $(EXTRACT)/bce_top*.spef
	BCE_BUILD=$(BUILD) BCE_STAGE=$(EXTRACT) $(call PNR,$(EXTRACT),flow/extract.tcl)
	@grep "^extract:" $(EXTRACT)/log.txt

$(EXTRACT)/corners.sha256: $(EXTRACT)/bce_top.spef FORCE
	$(call stamp,$@,$(EXTRACT)/bce_top.spef flow/spef_corner.py flow/rc_corners.mk,)

$(EXTRACT)/bce_top_%.spef: $(EXTRACT)/corners.sha256
	python3 flow/spef_corner.py --corner $* --factor $(RC_FACTOR_$*) $(EXTRACT)/bce_top.spef $@

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(CHECKS)/cells.v: $(TYPICAL_LIB)
	@mkdir -p $(CHECKS)
	$(call CELL_MODELS,$<,$@)

# $(call netlist_sim,TOP,SOURCES AND PLUSARGS,LOG)
GATE_SIM_LIST ?= tb/gate_sim.f
netlist_sim = $(call SIM,$(GATE_SIM_LIST),$(1),1) $(2) $(CHECKS)/cells.v > $(3) 2>&1

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
check-scan-shift: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/scan
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(addprefix --lib ,$(TYPICAL_LIB) $(TYPICAL_SRAMS)) \
	    --plusargs $(CHECKS)/scan/chains.txt | tee $(CHECKS)/scan/chains.log
	$(call netlist_sim,scan_tb,tb/scan_tb.sv $(SCAN_NETLIST) $$(cat $(CHECKS)/scan/chains.txt),$(CHECKS)/scan/sim.log) || true
	@grep "^FIGURE" $(CHECKS)/scan/sim.log
	@tail -1 $(CHECKS)/scan/sim.log | grep -q "^SCAN PASS" || \
	    { grep -A1 "ERROR" $(CHECKS)/scan/sim.log; echo "scan shift: FAIL"; false; }
	@echo "scan shift: PASS on $(SCAN_NETLIST)"

# A clock gate whose test enable is tied low stops its flops during shift,
# which the chain trace cannot see.
test-check-scan-shift:
	@mkdir -p $(CHECKS)/scan_bad
	sed -f tests/cases/scan_gate_off.sed $(SCAN_NETLIST) > $(CHECKS)/scan_bad/bce_top.v
	@! cmp -s $(SCAN_NETLIST) $(CHECKS)/scan_bad/bce_top.v || { echo "scan_gate_off.sed changed nothing"; false; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-shift SCAN_NETLIST=$(CHECKS)/scan_bad/bce_top.v \
	    CHECKS=$(CHECKS)/scan_bad > $(CHECKS)/scan_bad.log 2>&1; then \
	    echo "scan shift passed a stopped clock gate"; exit 1; fi
	@grep -q "pattern never came out\|pattern came out after" $(CHECKS)/scan_bad.log || \
	    { cat $(CHECKS)/scan_bad.log; echo "scan shift failed for another reason"; exit 1; }
	@echo "scan shift rejects the stopped clock gate, as it should"

# ----------------------------------------------------------------------------
# Known control outputs after reset, in four states
# ----------------------------------------------------------------------------
# Each netlist is named in the figures by its stage folder.
check-reset: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/reset
	@status=0; for netlist in $(RESET_NETLISTS); do \
	    stage=$$(basename $$(dirname $$netlist)); \
	    log=$(CHECKS)/reset/$$stage.log; \
	    $(call netlist_sim,reset_tb,tb/reset_tb.sv $$netlist +label=$$stage,$$log); \
	    grep "^FIGURE" $$log; \
	    if tail -1 $$log | grep -q "^RESET PASS"; then echo "reset: PASS on $$netlist"; \
	    else grep "ERROR" $$log; echo "reset: FAIL on $$netlist"; status=1; fi; \
	done; exit $$status

# The record valid flop without its reset stays X from the all-X start.
test-check-reset:
	@mkdir -p $(CHECKS)/reset_bad
	sed -f tests/cases/reset_valid_free.sed $(BUILD)/synth/bce_top.v > $(CHECKS)/reset_bad/bce_top.v
	@! cmp -s $(BUILD)/synth/bce_top.v $(CHECKS)/reset_bad/bce_top.v || { echo "reset_valid_free.sed changed nothing"; false; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-reset RESET_NETLISTS=$(CHECKS)/reset_bad/bce_top.v \
	    CHECKS=$(CHECKS)/reset_bad > $(CHECKS)/reset_bad.log 2>&1; then \
	    echo "reset check passed a flop without reset"; exit 1; fi
	@grep -q "rec_valid is X or Z after reset" $(CHECKS)/reset_bad.log || \
	    { cat $(CHECKS)/reset_bad.log; echo "reset check failed for another reason"; exit 1; }
	@echo "reset check rejects the record valid flop without reset, as it should"

# ----------------------------------------------------------------------------
# Clock insertion delay and skew per domain
# ----------------------------------------------------------------------------
check-clock-tree: $(foreach corner,$(CORNERS),$(subst %,$(corner),$(CLOCK_SPEF)))
	@mkdir -p $(CHECKS)/clock
	@test -f $(CLOCK_DEF) || { echo "clock tree: no layout $(CLOCK_DEF)"; false; }
	@status=0; for corner in $(CORNERS); do \
	    BCE_CLOCK_DEF=$(CLOCK_DEF) BCE_CORNER=$$corner BCE_SPEF=$(CLOCK_SPEF) \
	        openroad -exit -no_splash -threads $(THREADS) scripts/clock_tree.tcl > $(CHECKS)/clock/$$corner.log 2>&1 || status=1; \
	    grep "^clock_tree: \|^FIGURE\|^Error" $(CHECKS)/clock/$$corner.log; \
	done; exit $$status

# The placed layout has no tree yet, and the check must say so.
test-check-clock-tree:
	@mkdir -p $(CHECKS)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-tree CLOCK_DEF=$(BUILD)/place/bce_top.def CLOCK_SPEF= CORNERS=slow \
	    CHECKS=$(CHECKS)/clock_bad > $(CHECKS)/clock_bad.log 2>&1; then \
	    echo "clock tree check passed a layout without a tree"; exit 1; fi
	@grep -q "no tree: clk_core" $(CHECKS)/clock_bad.log || \
	    { cat $(CHECKS)/clock_bad.log; echo "clock tree check failed for another reason"; exit 1; }
	@echo "clock tree check rejects the placed layout, as it should"

# ----------------------------------------------------------------------------
# Power ratios
# ----------------------------------------------------------------------------
# The netlist and layout are copied first, so that the activity and the power
# come from one build while the flow may be writing the next.
$(POWER_DIR)/bce_top.v: $(POWER_NETLIST) $(POWER_DEF)
	@mkdir -p $(POWER_DIR)
	cp $(POWER_DEF) $(POWER_DIR)/bce_top.def
	cp $(POWER_NETLIST) $@

$(POWER_DIR)/%.vcd: $(POWER_DIR)/bce_top.v $(CHECKS)/cells.v $(POWER_BENCH) tb/power_tb.sv
	$(call netlist_sim,power_tb,$(POWER_BENCH) tb/power_tb.sv $< +test=$* +dump=$@ $(POWER_PLUSARGS),$(POWER_DIR)/$*.log) || true
	@tail -1 $(POWER_DIR)/$*.log | grep -q "^FIGURE power_window" && \
	    grep -q "^BENCH PASS" $(POWER_DIR)/$*.log || { tail -5 $(POWER_DIR)/$*.log; rm -f $@; false; }

check-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd)
	@grep -h "^FIGURE power_window" $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).log)
	@BCE_POWER_DEF=$(POWER_DIR)/bce_top.def BCE_SPEF=$(POWER_SPEF) \
	BCE_POWER_ACTIVITY="workload $(POWER_DIR)/workload.vcd idle $(POWER_DIR)/$(POWER_IDLE_RUN).vcd \
	                    partial $(POWER_DIR)/partial.vcd" \
	    openroad -exit -no_splash -threads $(THREADS) scripts/power_ratio.tcl > $(POWER_DIR)/ratio_$(POWER_IDLE_RUN).log 2>&1; \
	    status=$$?; grep "^power: \|^FIGURE\|^Error" $(POWER_DIR)/ratio_$(POWER_IDLE_RUN).log; exit $$status

# The workload's own activity, offered as the idle run, must miss the idle limit.
test-check-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run).vcd)
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-power POWER_IDLE_RUN=workload > $(CHECKS)/power_bad.log 2>&1; then \
	    echo "power check passed the workload as idle"; exit 1; fi
	@grep -q "FAIL: idle at 100.0% of the workload" $(CHECKS)/power_bad.log || \
	    { cat $(CHECKS)/power_bad.log; echo "power check failed for another reason"; exit 1; }
	@echo "power check rejects the workload as idle, as it should"

# ----------------------------------------------------------------------------
# Sweep order of the association unit, by proof
# ----------------------------------------------------------------------------
# The framer task proves the close spacing that the sweep task assumes.
FORMAL      := $(BUILD)/formal
ASSOC_SBY   ?= tb/formal/assoc_sweep.sby
ASSOC_TASKS := framer sweep

# $(call prove,NAME,DIR,SBY[,TASK]) runs a proof into DIR with its log in
# DIR.log, lists the failed assertions and prints "NAME PASS in N s" or
# "NAME FAIL (verdict)". Only a pass with its DONE line returns true.
prove = sby -f -d $(2) $(3) $(4) > $(2).log 2>&1; code=$$?; \
    grep "summary:   failed assertion" $(2).log; \
    if [ $$code -eq 0 ] && grep -q "DONE (PASS, rc=0)" $(2).log; then \
        echo "$(1) PASS in $$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\))$$/\1/p' $(2).log) s"; \
    else echo "$(1) FAIL ($$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' $(2).log || echo 'no verdict'))"; false; fi

prove-assoc:
	@mkdir -p $(FORMAL)
	@status=0; for task in $(ASSOC_TASKS); do \
	    { $(call prove,prove-assoc: $$task,$(FORMAL)/assoc_$$task,$(ASSOC_SBY),$$task); } || status=1; \
	done; exit $$status

# A readout that starts two cycles after the close gives freq_done while the
# sweep is still in its pipeline, and a finish window of 20 samples lets
# closes come 22 cycles apart.
test-prove-assoc:
	@mkdir -p $(FORMAL)/bad
	sed -f tests/cases/freq_early_scan.sed rtl/bce_freq.sv > $(FORMAL)/bad/bce_freq.sv
	sed -f tests/cases/framer_short_window.sed rtl/bce_energy.sv > $(FORMAL)/bad/bce_energy.sv
	@! cmp -s rtl/bce_freq.sv $(FORMAL)/bad/bce_freq.sv || { echo "freq_early_scan.sed changed nothing"; false; }
	@! cmp -s rtl/bce_energy.sv $(FORMAL)/bad/bce_energy.sv || { echo "framer_short_window.sed changed nothing"; false; }
	sed -e 's|^rtl/bce_freq.sv$$|$(FORMAL)/bad/bce_freq.sv|' -e 's|^rtl/bce_energy.sv$$|$(FORMAL)/bad/bce_energy.sv|' \
	    $(ASSOC_SBY) > $(FORMAL)/bad/assoc_sweep.sby
	@test $$(diff $(ASSOC_SBY) $(FORMAL)/bad/assoc_sweep.sby | grep -c '^>') -eq 2 || { echo "the proof does not read both units"; false; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory prove-assoc ASSOC_SBY=$(FORMAL)/bad/assoc_sweep.sby \
	    FORMAL=$(FORMAL)/bad > $(FORMAL)/bad.log 2>&1; then \
	    echo "sweep proof passed an early readout and a short window"; exit 1; fi
	@grep -q "failed assertion .*u_assoc.sweep_done_before_score" $(FORMAL)/bad/assoc_sweep.log && \
	    grep -q "failed assertion .*close_gap" $(FORMAL)/bad/assoc_framer.log || \
	    { cat $(FORMAL)/bad.log; echo "sweep proof failed for another reason"; exit 1; }
	@echo "sweep proof rejects the early readout and the short window, as it should"

# ----------------------------------------------------------------------------
# Coalescing holdoff timer, by proof
# ----------------------------------------------------------------------------
# The register unit with the properties of tb/formal/coalesce_timer_props.sv
# bound into it: the split timer equals a plain 24-bit one, its carry is 1
# exactly at 255, and it stays at 0 while no record is counted. TIMER_REGS
# names the unit's source.
TIMER_SBY  := tb/formal/coalesce_timer.sby
TIMER_REGS ?= rtl/bce_regs.sv

.PHONY: prove-timer test-prove-timer
prove-timer:
	@mkdir -p $(FORMAL)
	sed 's|^rtl/bce_regs.sv$$|$(TIMER_REGS)|' $(TIMER_SBY) > $(FORMAL)/coalesce_timer.sby
	@$(call prove,prove-timer: $(TIMER_REGS),$(FORMAL)/timer,$(FORMAL)/coalesce_timer.sby)

# A carry taken at 253 and a timer that runs without a counted record must
# each fail their own property. The timer fault fails from reset (a trace of
# 4 steps); the carry fault fails the induction step, since a trace from
# reset would need 253 cycles, beyond the proof's depth.
test-prove-timer:
	@mkdir -p $(FORMAL)/timer_bad
	@for fault in carry_early:carry_at_255 timer_free:timer_idle_without_records; do \
	    name=$${fault%%:*}; property=$${fault##*:}; \
	    mkdir -p $(FORMAL)/timer_bad/$$name; \
	    sed -f tests/cases/$$name.sed rtl/bce_regs.sv > $(FORMAL)/timer_bad/$$name/bce_regs.sv; \
	    ! cmp -s rtl/bce_regs.sv $(FORMAL)/timer_bad/$$name/bce_regs.sv || { echo "$$name.sed changed nothing"; exit 1; }; \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory prove-timer \
	        TIMER_REGS=$(CURDIR)/$(FORMAL)/timer_bad/$$name/bce_regs.sv FORMAL=$(FORMAL)/timer_bad/$$name > $(FORMAL)/timer_bad/$$name.log 2>&1; then \
	        echo "timer proof passed $$name"; exit 1; fi; \
	    grep -q "failed assertion .*u_timer_props.$$property" $(FORMAL)/timer_bad/$$name.log || \
	        { cat $(FORMAL)/timer_bad/$$name.log; echo "timer proof failed $$name for another reason"; exit 1; }; \
	    echo "timer proof rejects $$name at $$property, as it should"; \
	done

# ----------------------------------------------------------------------------
# Share of flops behind clock gates
# ----------------------------------------------------------------------------
GATED_NETLIST ?= $(BUILD)/finish/bce_top.v

check-gated-share:
	@mkdir -p $(CHECKS)/gated
	python3 scripts/gated_share.py $(GATED_NETLIST) > $(CHECKS)/gated/share.log; \
	    status=$$?; grep "^FIGURE\|^gated_share" $(CHECKS)/gated/share.log; exit $$status

# With the clock gates renamed to a cell that gates nothing, or with every
# gate's enable tied high, the share must fall below the target.
test-check-gated-share:
	@mkdir -p $(CHECKS)/gated_bad
	sed 's/^\( *\)sg13g2_slgcp_1 /\1sg13g2_gate_removed /' $(GATED_NETLIST) > $(CHECKS)/gated_bad/bce_top.v
	@if python3 scripts/gated_share.py $(CHECKS)/gated_bad/bce_top.v > $(CHECKS)/gated_bad.log 2>&1; then \
	    echo "gated share passed a netlist without clock gates"; exit 1; fi
	@grep -q "^gated_share: FAIL" $(CHECKS)/gated_bad.log || \
	    { cat $(CHECKS)/gated_bad.log; echo "gated share failed for another reason"; exit 1; }
	@echo "gated share rejects the netlist without clock gates, as it should"
	sed -f tests/cases/gated_tied_open.sed $(GATED_NETLIST) > $(CHECKS)/gated_bad/tied_open.v
	@if python3 scripts/gated_share.py $(CHECKS)/gated_bad/tied_open.v > $(CHECKS)/gated_tied_open.log 2>&1; then \
	    echo "gated share passed a netlist with every clock gate tied open"; exit 1; fi
	@grep -q "^gated_share: FAIL, 0.0% of flops behind clock gates" $(CHECKS)/gated_tied_open.log || \
	    { cat $(CHECKS)/gated_tied_open.log; echo "gated share failed for another reason"; exit 1; }
	@echo "gated share rejects the clock gates tied open, as it should"

# ----------------------------------------------------------------------------
# Second bench on the netlists
# ----------------------------------------------------------------------------
# Sign-off simulates the second bench's runs on the RTL alone, so they are
# run here on the synthesized and the final netlist.
GATES     := $(CHECKS)/gates
GATE_LOGS := $(foreach stage,synth finish,$(foreach run,$(EXTRA_RUNS),$(GATES)/$(stage)_$(run).log))

.PHONY: gate-runs test-gate-runs
gate-runs: $(GATE_LOGS)
	@status=0; for log in $(GATE_LOGS); do \
	    tail -1 $$log | grep -q "^BENCH PASS" || { echo "$$log: FAIL"; status=1; }; \
	done; exit $$status
	@echo "gate runs: PASS, $(words $(EXTRA_RUNS)) runs on the synthesized and the final netlist"

$(GATES)/%.log: $(CHECKS)/cells.v FORCE
	@mkdir -p $(GATES)
	@stage=$$(echo $* | cut -d_ -f1); run=$$(echo $* | cut -d_ -f2-); \
	test -f $(BUILD)/$$stage/bce_top.v || { echo "gate runs: no netlist $(BUILD)/$$stage/bce_top.v"; exit 1; }; \
	$(call netlist_sim,bce_tb,tb/bce_tb.sv $(BUILD)/$$stage/bce_top.v +test=$$run,$@) || true
	@echo "$*: $$(tail -1 $@)"

# bce4's final netlist has four lags, and the coalescing run must find the
# records of the three-lag cases wrong there.
test-gate-runs: $(CHECKS)/cells.v
	@mkdir -p $(GATES)
	@test -f $(BUILD)/bce4/finish/bce_top.v || { echo "gate runs: no four-lag netlist $(BUILD)/bce4/finish/bce_top.v"; exit 1; }
	$(call netlist_sim,bce_tb,tb/bce_tb.sv $(BUILD)/bce4/finish/bce_top.v +test=coalesce,$(GATES)/four_lags_coalesce.log) || true
	@! tail -1 $(GATES)/four_lags_coalesce.log | grep -q "^BENCH PASS" || \
	    { echo "gate runs passed bce4's four-lag netlist"; exit 1; }
	@grep -q "record [0-9]* (rec line [0-9]*) word [0-9]*: expected" $(GATES)/four_lags_coalesce.log || \
	    { tail -5 $(GATES)/four_lags_coalesce.log; echo "gate runs failed for another reason"; exit 1; }
	@echo "gate runs reject bce4's four-lag netlist, as they should"

# ----------------------------------------------------------------------------
# All own checks and their bad inputs
# ----------------------------------------------------------------------------
own-checks: check-scan-shift check-reset check-clock-tree check-power check-gated-share

test-own-checks: test-check-scan-shift test-check-reset test-check-clock-tree test-check-power test-check-gated-share
