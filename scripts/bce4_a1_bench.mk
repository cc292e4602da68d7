# ============================================================================
# bce4_a1_bench.mk  Sources, runs and faults of the metal fix bce4_a1
# ============================================================================

.PHONY: bce4-a1-src bce4-a1-model-test bce4-a1-check-cases bce4-a1-sim bce4-a1-sim-new bce4-a1-faults bce4-a1-ci

BCE4_A1           := $(BUILD)/bce4_a1
BCE4_A1_SRC       := $(BCE4_A1)/src
BCE4_A1_PATCH     := eco/a1.patch
BCE4_A1_FAULT_DIR := tests/faults/bce4_a1

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# bce4's copy with the A1 patch, which carries the cases of the patched model.
# bce4's stamp holds the checksums of everything that its copy is made from.
$(BCE4_A1_SRC)/inputs.sha256: $(BCE4_SRC)/applied FORCE
	$(call stamp,$@,$(BCE4_SRC)/inputs.sha256 $(BCE4_A1_PATCH) scripts/eco11_design.py,)

# The copied design.json names bce4's folder, so its paths are taken back to
# the project's before the rewrite names the new folder.
$(BCE4_A1_SRC)/applied: $(BCE4_A1_SRC)/inputs.sha256
	rm -rf $(addprefix $(BCE4_A1_SRC)/,$(ECO11_TREE)) $@
	cp -r $(addprefix $(BCE4_SRC)/,$(ECO11_TREE)) $(BCE4_A1_SRC)/
	cd $(BCE4_A1_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(BCE4_A1_PATCH) > patch.log
	@! find $(BCE4_A1_SRC) -name '*.rej' -o -name '*.orig' | grep . || { echo "bce4_a1: the patch left rejects"; false; }
	sed -i -e 's| +cases=$(BCE4_SRC)/tests/cases||' -e 's|$(BCE4_SRC)/||g' $(BCE4_A1_SRC)/design.json
	python3 scripts/eco11_design.py $(BCE4_A1_SRC)
	touch $@

bce4-a1-src: $(BCE4_A1_SRC)/applied

$(BCE4_A1_SRC)/%.f: $(BCE4_A1_SRC)/applied
	sed -e 's|^rtl/|$(BCE4_A1_SRC)/rtl/|' -e 's|^tb/|$(BCE4_A1_SRC)/tb/|' $(BCE4_A1_SRC)/tb/$*.f > $@

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------
bce4-a1-model-test: $(BCE4_A1_SRC)/applied
	python3 $(BCE4_A1_SRC)/model/test_model.py

bce4-a1-check-cases: $(BCE4_A1_SRC)/applied
	rm -rf $(BCE4_A1)/cases
	python3 $(BCE4_A1_SRC)/model/gen_cases.py --out $(BCE4_A1)/cases > $(BCE4_A1)/cases.log
	@for file in $(BCE4_A1)/cases/*; do \
	    cmp -s $$file $(BCE4_A1_SRC)/tests/cases/$$(basename $$file) || { echo "patched case $$(basename $$file) is stale"; exit 1; }; \
	done
	@echo "the cases of the A1 patch equal the patched model's output, $$(ls $(BCE4_A1)/cases | wc -l) files"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# bce4's twenty runs and the directed runs of the TRACK bit
BCE4_A1_NEW_RUNS := track_register track_edges track_irq track_drop track_coalesce track_reset
BCE4_A1_RUNS      = $(BCE4_RUNS) $(BCE4_A1_NEW_RUNS)

# Every run is tried, and the call fails after the last if any failed.
# $(call bce4_a1_runs,FILE_LIST,LOG_DIR,RUNS)
bce4_a1_runs = mkdir -p $(2); status=0; for run in $(3); do \
        log=$(2)/$$run.log; \
        $(call SIM,$(1),bce_tb,1) +test=$$run +cases=$(BCE4_A1_SRC)/tests/cases > $$log 2>&1; \
        if tail -1 $$log | grep -q "^BENCH PASS"; then echo "$$run: PASS"; grep "^FIGURE" $$log; \
        else echo "$$run: FAIL"; status=1; fi; \
    done; exit $$status

bce4-a1-sim: $(BCE4_A1_SRC)/bce_tb.f
	@$(call bce4_a1_runs,$(BCE4_A1_SRC)/bce_tb.f,$(BCE4_A1)/sim,$(BCE4_A1_RUNS))

# The new runs alone, which a fault patched into the copy must fail
bce4-a1-sim-new: $(BCE4_A1_SRC)/bce_tb.f
	@$(call bce4_a1_runs,$(BCE4_A1_SRC)/bce_tb.f,$(BCE4_A1)/sim,$(BCE4_A1_NEW_RUNS))

# ----------------------------------------------------------------------------
# Faults of the change
# ----------------------------------------------------------------------------
# Each patch is applied to a copy of the patched RTL and bench of its own,
# and every run is tried on it. The unpatched copy must pass all runs first,
# and each fault must fail at least one. The failing runs of each fault are
# written to faults.txt.
BCE4_A1_FAULTS := $(sort $(wildcard $(BCE4_A1_FAULT_DIR)/*.patch))

bce4-a1-faults: $(BCE4_A1_SRC)/bce_tb.f
	@test -n "$(BCE4_A1_FAULTS)" || { echo "bce4_a1: no fault patches in $(BCE4_A1_FAULT_DIR)"; false; }
	@$(MAKE) --no-print-directory bce4-a1-sim > $(BCE4_A1)/control.log 2>&1 || \
	    { cat $(BCE4_A1)/control.log; echo "control: the unpatched copy fails"; false; }
	@echo "control: $$(grep -c ': PASS$$' $(BCE4_A1)/control.log) of $(words $(BCE4_A1_RUNS)) runs pass on the unpatched copy"
	@rm -f $(BCE4_A1)/faults.txt; status=0; \
	for fault in $(BCE4_A1_FAULTS); do \
	    name=$$(basename $$fault .patch); folder=$(BCE4_A1)/faults/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    cp -r $(BCE4_A1_SRC)/rtl $(BCE4_A1_SRC)/tb $$folder/; \
	    patch -p4 -d $$folder --batch --forward --fuzz=0 --no-backup-if-mismatch < $$fault > $$folder/patch.log || \
	        { cat $$folder/patch.log; status=1; continue; }; \
	    sed -e "s|^rtl/|$$folder/rtl/|" -e "s|^tb/|$$folder/tb/|" $$folder/tb/bce_tb.f > $$folder/bce_tb.f; \
	    ( $(call bce4_a1_runs,$$folder/bce_tb.f,$$folder/sim,$(BCE4_A1_RUNS)) ) > $$folder/runs.log 2>&1; \
	    failed=$$(sed -n 's/: FAIL$$//p' $$folder/runs.log | tr '\n' ' '); \
	    if [ -z "$$failed" ]; then echo "$$name: SURVIVED"; status=1; \
	    else echo "$$name: caught by $$failed"; fi; \
	    echo "$$name: $${failed:-none}" >> $(BCE4_A1)/faults.txt; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
bce4-a1-ci: bce4-a1-model-test bce4-a1-check-cases bce4-a1-sim bce4-a1-faults
