# ============================================================================
# bce4_survivors.mk  White-box checks against bce4's surviving mutants
# ============================================================================

include tools/bce4_survivors.mk

.PHONY: bce4-survivors

# The mutant check's survivors, release 1.0's 17, 18, 22, 105 and 106
BCE4_SURVIVORS      := 17 18 22 106 107
BCE4_SURVIVOR_DIR   := $(BCE4)/survivors
BCE4_SURVIVOR_EDITS := tests/survivors/bce4

# Runs of each survivor
# Release 1.0 saw 22 fail in every run with a burst and 105 and 106 in all
# twelve, so three of them stand for the rest here.
BCE4_SURVIVOR_RUNS_17  := reset_core
BCE4_SURVIVOR_RUNS_18  := reset_core lags
BCE4_SURVIVOR_RUNS_22  := workload reset_axi axi_errors
BCE4_SURVIVOR_RUNS_106 := idle axi_errors scorer
BCE4_SURVIVOR_RUNS_107 := idle reset_core stall

# Checks that each run must report
BCE4_SURVIVOR_CHECKS_17  := u_sweep_reset_check.reset_value u_assoc_checks.unit_idle
BCE4_SURVIVOR_CHECKS_18  := u_candidate_reset_check.reset_value
BCE4_SURVIVOR_CHECKS_22  := u_record_checks.pending_words
BCE4_SURVIVOR_CHECKS_106 := u_regs_checks.dropped_in_access
BCE4_SURVIVOR_CHECKS_107 := u_record_checks.unit_idle

# Messages of tb/bce_checks.sv
BCE4_WHITE_BOX_u_sweep_reset_check.reset_value     := 1 inside a core reset
BCE4_WHITE_BOX_u_candidate_reset_check.reset_value := [0-9a-f]* inside a core reset
BCE4_WHITE_BOX_u_assoc_checks.unit_idle            := association clock enabled while the unit is idle
BCE4_WHITE_BOX_u_record_checks.pending_words       := pending words [0-9a-f]*, unwritten [0-9a-f]*
BCE4_WHITE_BOX_u_regs_checks.dropped_in_access     := table access marked dropped with none running
BCE4_WHITE_BOX_u_record_checks.unit_idle           := record clock enabled while the unit is idle

# ----------------------------------------------------------------------------
# One survivor
# ----------------------------------------------------------------------------
# Each run must fail on the mutated copy with every check named, and pass on
# the unmutated copy, which is run once for all survivors.
# $(call bce4_survivor,NUMBER)
define bce4_survivor
dir=$(BCE4_SURVIVOR_DIR)/$(1); edit="$(wildcard $(BCE4_SURVIVOR_EDITS)/$(1)_*.patch)"; why=; \
mkdir -p $$dir && cp -r $(BCE4_SRC)/rtl $$dir/; \
sed "s|^$(BCE4_SRC)/rtl/|$$dir/rtl/|" $(BCE4_SRC)/bce_tb.f > $$dir/bce_tb.f; \
if [ ! -f "$$edit" ]; then why="no single edit $(BCE4_SURVIVOR_EDITS)/$(1)_*.patch"; \
elif ! patch -d $$dir -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$edit > $$dir/patch.log 2>&1; then \
    why="$$edit does not apply"; \
elif diff -rq $(BCE4_SRC)/rtl $$dir/rtl > /dev/null; then why="$$edit changes nothing"; \
elif ! grep -q "^$$dir/rtl/bce_top.sv$$" $$dir/bce_tb.f; then why="$$dir/bce_tb.f names another RTL"; \
fi; \
for run in $(BCE4_SURVIVOR_RUNS_$(1)); do \
    [ -z "$$why" ] || break; \
    control=$(BCE4_SURVIVOR_DIR)/control/$$run.log; \
    [ -f $$control ] || \
        $(call SIM_ZERO_START,$(BCE4_SRC)/bce_tb.f,bce_tb,1) +test=$$run +cases=$(BCE4_CASES) > $$control 2>&1; \
    $(call SIM_ZERO_START,$$dir/bce_tb.f,bce_tb,1) +test=$$run +cases=$(BCE4_CASES) > $$dir/$$run.log 2>&1; \
    if ! tail -1 $$control | grep -q "^BENCH PASS"; then why="$$run fails on the unmutated copy"; \
    elif ! tail -1 $$dir/$$run.log | grep -q "^BENCH FAIL"; then why="$$run does not end in BENCH FAIL"; \
    fi; \
    $(foreach check,$(BCE4_SURVIVOR_CHECKS_$(1)),[ -n "$$why" ] || \
        grep -q "white-box bce_tb\.dut\.[a-z_]*\.$(check): $(BCE4_WHITE_BOX_$(check))$$" $$dir/$$run.log || \
        why="$$run fails, but not in $(check)";) \
done; \
if [ -z "$$why" ]; then \
    echo "survivor $(1): caught by $(subst $(eval) ,$(comma) ,$(BCE4_SURVIVOR_CHECKS_$(1))) in $(subst $(eval) ,$(comma) ,$(BCE4_SURVIVOR_RUNS_$(1)))"; \
else echo "survivor $(1): FAIL, $$why"; status=1; fi;
endef

# ----------------------------------------------------------------------------
# All survivors
# ----------------------------------------------------------------------------
bce4-survivors: $(BCE4_SRC)/bce_tb.f
	@rm -rf $(BCE4_SURVIVOR_DIR) && mkdir -p $(BCE4_SURVIVOR_DIR)/control
	@status=0; \
	$(foreach number,$(BCE4_SURVIVORS),$(call bce4_survivor,$(number))) \
	exit $$status
