# ============================================================================
# bce4_bench.mk  Testbench, early sign-off and power runs of bce4
# ============================================================================

.PHONY: bce4-signoff-bench bce4-check-cases bce4-sim-coalescing bce4-sim-track bce4-sim-scorer bce4-faults bce4-gate-runs bce4-gate-logs test-bce4-gate-runs bce4-power test-bce4-power

# The release's runs on the four-lag cases of the copy, and the directed
# runs of the TRACK bit
TRACK_RUNS  := track_register track_edges track_irq track_drop track_coalesce track_reset
BCE4_RUNS    = $(TEST_RUNS) $(EXTRA_RUNS) $(TRACK_RUNS)
BCE4_CASES  := $(BCE4_SRC)/tests/cases
BCE4_CHECKS := $(BCE4)/checks

# ----------------------------------------------------------------------------
# Model and simulator runs on the copy's RTL
# ----------------------------------------------------------------------------
bce4-model-test: $(BCE4_SRC)/applied
	python3 $(BCE4_SRC)/model/test_model.py

# Every run is tried, and the call fails after the last if any failed.
# $(call bce4_runs,FILE_LIST,LOG_DIR,RUNS)
bce4_runs = mkdir -p $(2); status=0; for run in $(3); do \
        log=$(2)/$$run.log; \
        $(call SIM,$(1),bce_tb,1) +test=$$run +cases=$(BCE4_CASES) > $$log 2>&1; \
        if tail -1 $$log | grep -q "^BENCH PASS"; then echo "$$run: PASS"; grep "^FIGURE" $$log; \
        else echo "$$run: FAIL"; status=1; fi; \
    done; exit $$status

bce4-sim: $(BCE4_SRC)/bce_tb.f
	@$(call bce4_runs,$(BCE4_SRC)/bce_tb.f,$(BCE4)/sim,$(BCE4_RUNS))

bce4-check-cases: $(BCE4_SRC)/applied
	rm -rf $(BCE4)/cases
	python3 $(BCE4_SRC)/model/gen_cases.py --out $(BCE4)/cases > $(BCE4)/cases.log
	@for file in $(BCE4)/cases/*; do \
	    cmp -s $$file $(BCE4_CASES)/$$(basename $$file) || { echo "bce4 case $$(basename $$file) is stale"; exit 1; }; \
	done
	@echo "the copy's cases equal its model's output, $$(ls $(BCE4)/cases | wc -l) files"

# The runs that the planted faults must fail
bce4-sim-coalescing:
	$(MAKE) --no-print-directory bce4-sim BCE4_RUNS="$(COALESCE_RUNS)"

bce4-sim-track:
	$(MAKE) --no-print-directory bce4-sim BCE4_RUNS="$(TRACK_RUNS)"

bce4-sim-scorer:
	$(MAKE) --no-print-directory bce4-sim BCE4_RUNS=scorer_replaced

# ----------------------------------------------------------------------------
# Faults of the TRACK bit
# ----------------------------------------------------------------------------
# Each patch is applied to a copy of the copy's RTL and bench of its own, and
# every run is tried on it. The unpatched copy must pass all runs first, and
# each fault must fail at least one. The failing runs of each fault are
# written to faults.txt.
BCE4_FAULTS := $(sort $(wildcard tests/faults/track/*.patch))

bce4-faults: $(BCE4_SRC)/bce_tb.f
	@test -n "$(BCE4_FAULTS)" || { echo "bce4: no fault patches"; false; }
	@( $(call bce4_runs,$(BCE4_SRC)/bce_tb.f,$(BCE4)/faults/control,$(BCE4_RUNS)) ) > $(BCE4)/faults_control.log 2>&1 || \
	    { cat $(BCE4)/faults_control.log; echo "control: the unpatched copy fails"; false; }
	@echo "control: $$(grep -c ': PASS$$' $(BCE4)/faults_control.log) of $(words $(BCE4_RUNS)) runs pass on the unpatched copy"
	@rm -f $(BCE4)/faults.txt; status=0; \
	for fault in $(BCE4_FAULTS); do \
	    name=$$(basename $$fault .patch); folder=$(BCE4)/faults/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    cp -r $(BCE4_SRC)/rtl $(BCE4_SRC)/tb $$folder/; \
	    patch -p4 -d $$folder --batch --forward --fuzz=0 --no-backup-if-mismatch < $$fault > $$folder/patch.log || \
	        { cat $$folder/patch.log; status=1; continue; }; \
	    sed -e "s|^rtl/|$$folder/rtl/|" -e "s|^tb/|$$folder/tb/|" $$folder/tb/bce_tb.f > $$folder/bce_tb.f; \
	    ( $(call bce4_runs,$$folder/bce_tb.f,$$folder/sim,$(TRACK_RUNS) $(TEST_RUNS) $(EXTRA_RUNS)) ) > $$folder/runs.log 2>&1; \
	    failed=$$(sed -n 's/: FAIL$$//p' $$folder/runs.log | tr '\n' ' '); \
	    if [ -z "$$failed" ]; then echo "$$name: SURVIVED"; status=1; \
	    else echo "$$name: caught by $$failed"; fi; \
	    echo "$$name: $${failed:-none}" >> $(BCE4)/faults.txt; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Sign-off without the layout
# ----------------------------------------------------------------------------
bce4-signoff-function: $(BCE4_SRC)/applied
	signoff run signoff/bce4.toml --only lock,design,bench,coverage,mutants --out $(BCE4)/signoff-function -j $(THREADS)

# The early check runs on the placed layout, as the release's does.
bce4-signoff-early: bce4-place
	signoff run signoff/bce4.toml --early $(BCE4)/place/bce_top.def --out $(BCE4)/signoff-early

# The landing checks: coverage and mutants of the four-lag RTL come from
# bce4's full sign-off, so CI runs the sign-off's bench alone, and the flow
# through placement with its netlist proved equal to the RTL.
bce4-signoff-bench: $(BCE4_SRC)/applied
	signoff run signoff/bce4.toml --only lock,design,bench --out $(BCE4)/signoff-bench -j $(THREADS)

bce4-ci: bce4-model-test bce4-check-cases bce4-sim bce4-faults bce4-signoff-bench bce4-check-floorplan bce4-lec bce4-signoff-early

# ----------------------------------------------------------------------------
# Netlist runs
# ----------------------------------------------------------------------------
# Every run of BCE4_RUNS on the netlist of each stage in BCE4_GATE_STAGES. The final
# netlist is written by the layout run; make bce4-gate-runs
# BCE4_GATE_STAGES="synth place" tries the rules before it exists. A stage
# without a netlist stops the target, and a new netlist reruns its logs.
BCE4_GATE_STAGES ?= synth finish
BCE4_GATES       := $(BCE4_CHECKS)/gates
BCE4_GATE_LOGS    = $(foreach stage,$(BCE4_GATE_STAGES),$(foreach run,$(BCE4_RUNS),$(BCE4_GATES)/$(stage)_$(run).log))

# The release runs are listed after this file is read, so the logs are made
# in a sub-make that is given the whole list.
bce4-gate-runs:
	@$(MAKE) --no-print-directory bce4-gate-logs BCE4_RUNS="$(BCE4_RUNS)"
	@status=0; for log in $(BCE4_GATE_LOGS); do \
	    tail -1 $$log | grep -q "^BENCH PASS" || { echo "$$log: FAIL"; status=1; }; \
	done; exit $$status
	@grep -h "^FIGURE samples_per_cycle" /dev/null $(filter %_workload.log,$(BCE4_GATE_LOGS))
	@echo "gate runs: PASS, $(words $(BCE4_RUNS)) runs on the netlists of $(BCE4_GATE_STAGES)"

bce4-gate-logs: $(BCE4_GATE_LOGS)

# $(call bce4_gate_stage,STAGE)
define bce4_gate_stage
$(BCE4_GATES)/$(1)_%.log: $(BCE4)/$(1)/bce_top.v $(BCE4_SRC)/gate_sim.f $(CHECKS)/cells.v
	@mkdir -p $(BCE4_GATES)
	$$(call SIM,$(BCE4_SRC)/gate_sim.f,bce_tb,1) $(BCE4_SRC)/tb/bce_tb.sv $(BCE4)/$(1)/bce_top.v $(CHECKS)/cells.v \
	    +test=$$* +cases=$(BCE4_CASES) > $$@ 2>&1 || true
	@echo "$(1) $$*: $$$$(tail -1 $$@)"
endef
$(foreach stage,$(sort $(BCE4_GATE_STAGES)),$(eval $(call bce4_gate_stage,$(stage))))

# The release's final netlist has three lags, and the four-lag lags run must
# find its records wrong.
test-bce4-gate-runs: $(BCE4_SRC)/gate_sim.f $(CHECKS)/cells.v
	@mkdir -p $(BCE4_GATES)
	$(call SIM,$(BCE4_SRC)/gate_sim.f,bce_tb,1) $(BCE4_SRC)/tb/bce_tb.sv $(BUILD)/finish/bce_top.v $(CHECKS)/cells.v \
	    +test=lags +cases=$(BCE4_CASES) > $(BCE4_GATES)/three_lags_lags.log 2>&1 || true
	@! tail -1 $(BCE4_GATES)/three_lags_lags.log | grep -q "^BENCH PASS" || \
	    { echo "gate runs passed the release's three-lag netlist"; exit 1; }
	@grep -q "record [0-9]* (rec line [0-9]*) word [0-9]*: expected" $(BCE4_GATES)/three_lags_lags.log || \
	    { tail -5 $(BCE4_GATES)/three_lags_lags.log; echo "gate runs failed for another reason"; exit 1; }
	@echo "gate runs reject the release's three-lag netlist, as they should"

# ----------------------------------------------------------------------------
# Power with coalescing
# ----------------------------------------------------------------------------
# The release's power runs go through the own check's rules in the sub-make, and
# the partial run once more with IRQ_COALESCE at LEVEL 8 and HOLDOFF 3, so
# that the holdoff timer's clock shows. The second pass keeps its own copy
# of the netlist and layout, and both copies must be equal. Both passes write
# under bce4's own power folder, with their own cell models, so that the own
# checks' power runs of any level can go at the same time. The final layout
# is the default, with the typical parasitics that make bce4-extract writes.
# For an estimate before it exists, give the placed netlist and DEF with
# BCE4_POWER_SPEF empty, and the parasitics are estimated from the placement.
BCE4_POWER_NETLIST ?= $(BCE4)/finish/bce_top.v
BCE4_POWER_DEF     ?= $(BCE4)/eco/bce_top.def
BCE4_POWER_SPEF    ?= $(BCE4)/extract/bce_top_typ.spef
BCE4_POWER         := $(BCE4)/power
BCE4_COALESCED     := $(BCE4_POWER)/coalesced
BCE4_COALESCE_ARGS := +coalesce_level=8 +coalesce_holdoff=3

# The layout stages are not remade from here.
BCE4_POWER_LEVEL = $(BCE4_LEVEL) -o $(BCE4)/finish/bce_top.odb -o $(BCE4)/eco/bce_top.odb \
    POWER_NETLIST=$(BCE4_POWER_NETLIST) POWER_DEF=$(BCE4_POWER_DEF) CHECKS=$(BCE4_POWER)

# The copies are dated when they are made, so a copy of another netlist or
# layout than the one given is removed with its runs first.
$(BCE4_POWER)/activity.txt: $(BCE4_SRC)/applied $(BCE4_SRC)/gate_sim.f FORCE
	@test -z "$(BCE4_POWER_SPEF)" -o -f "$(BCE4_POWER_SPEF)" || { echo "power: no parasitics $(BCE4_POWER_SPEF)"; false; }
	@for folder in $(BCE4_POWER) $(BCE4_COALESCED); do \
	    cmp -s $(BCE4_POWER_NETLIST) $$folder/bce_top.v && cmp -s $(BCE4_POWER_DEF) $$folder/bce_top.def || rm -rf $$folder; \
	done
	$(BCE4_POWER_LEVEL) POWER_DIR=$(BCE4_POWER) $(foreach run,workload idle partial,$(BCE4_POWER)/$(run).vcd)
	$(BCE4_POWER_LEVEL) POWER_DIR=$(BCE4_COALESCED) POWER_PLUSARGS="+cases=$(BCE4_CASES) $(BCE4_COALESCE_ARGS)" \
	    $(BCE4_COALESCED)/partial.vcd
	@cmp -s $(BCE4_POWER)/bce_top.v $(BCE4_COALESCED)/bce_top.v && \
	    cmp -s $(BCE4_POWER)/bce_top.def $(BCE4_COALESCED)/bce_top.def || \
	    { echo "power: the coalescing run was simulated on another netlist or layout"; false; }
	@grep -h "^power_tb: \|^FIGURE power_window" $(foreach run,workload idle partial,$(BCE4_POWER)/$(run).log) \
	    $(BCE4_COALESCED)/partial.log
	@echo "workload $(BCE4_POWER)/workload.vcd idle $(BCE4_POWER)/idle.vcd" \
	    "partial $(BCE4_POWER)/partial.vcd partial_coalesced $(BCE4_COALESCED)/partial.vcd" > $@

# $(call bce4_power_ratio,ACTIVITY,LOG)
bce4_power_ratio = BCE_POWER_DEF=$(BCE4_POWER)/bce_top.def BCE_SPEF=$(BCE4_POWER_SPEF) BCE_POWER_ACTIVITY="$(1)" \
    openroad -exit -no_splash -threads $(THREADS) scripts/power_ratio.tcl > $(2) 2>&1; \
    status=$$?; grep "^power: \|^FIGURE\|^Error" $(2); exit $$status

bce4-power: $(BCE4_POWER)/activity.txt
	@$(call bce4_power_ratio,$$(cat $<),$(BCE4_POWER)/ratio.log)

# The workload's own activity, offered as the coalescing run, must miss the
# partial limit.
test-bce4-power: $(BCE4_POWER)/activity.txt
	@activity="$$(sed 's| partial_coalesced .*| partial_coalesced $(BCE4_POWER)/workload.vcd|' $<)"; \
	if ( $(call bce4_power_ratio,$$activity,$(BCE4_POWER)/ratio_bad.log) ) > /dev/null; then \
	    echo "power check passed the workload as the coalescing run"; exit 1; fi
	@grep -q "FAIL: partial_coalesced at 100.0% of the workload" $(BCE4_POWER)/ratio_bad.log || \
	    { tail -5 $(BCE4_POWER)/ratio_bad.log; echo "power check failed for another reason"; exit 1; }
	@echo "power check rejects the workload as the coalescing run, as it should"
