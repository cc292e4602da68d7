# ============================================================================
# bce4_a1_changes.mk  Metal-only change list of bce4_a1, proved
# ============================================================================

.PHONY: bce4-a1-changes bce4-a1-changes-lec test-bce4-a1-changes-faults

BCE4_A1_RTL     := $(patsubst $(RTL_DIR)/%,$(BCE4_A1_SRC)/rtl/%,$(RTL_FILES))
BCE4_A1_CHANGE_FAULTS  := $(sort $(wildcard tests/faults/bce4_a1/changes/*.sed))

$(BCE4_A1)/synth/bce_top.v: $(BCE4_A1_SRC)/applied
	$(BCE4_A1_LEVEL) synth

# ----------------------------------------------------------------------------
# Changed netlist
# ----------------------------------------------------------------------------
# The change list applied to bce4's final netlist, with the wire lengths of
# every new and tapped net read from bce4's final DEF.
A1_NETLIST = python3 scripts/a1_netlist.py $(BCE4)/eco/bce_top.v $(1) $(addprefix --lib ,$(SLOW_LIBS)) -o $(2)

$(BCE4_A1)/changes/bce_top.v: $(BCE4_A1_CHANGES) scripts/a1_netlist.py $(BCE4)/eco/bce_top.v
	@mkdir -p $(dir $@)
	$(call A1_NETLIST,$<,$@) --def $(BCE4)/eco/bce_top.def > $(BCE4_A1)/changes/summary.txt || \
	    { cat $(BCE4_A1)/changes/summary.txt; false; }
	@cat $(BCE4_A1)/changes/summary.txt

bce4-a1-changes: $(BCE4_A1)/changes/bce_top.v

# ----------------------------------------------------------------------------
# Equivalence with the A1 RTL
# ----------------------------------------------------------------------------
bce4-a1-changes-lec: $(BCE4_A1)/changes/bce_top.v $(BCE4_A1)/synth/bce_top.v
	$(call LEC,$(abspath $(BCE4_A1))/lec,$<,$(BCE4_A1_RTL),$(BCE4_A1)/synth/hints)

# ----------------------------------------------------------------------------
# Planted faults of the change list
# ----------------------------------------------------------------------------
# Each fault edits the change list, and at least one TRACK run must fail on
# the netlist that it gives, while all pass on the netlist of the committed
# list. The equivalence check was tried first: it caught faults 03 and 04,
# and ended undecided on 01 after 23 minutes, since only a whole burst
# through the engine shows the difference. bce4-a1-fault-lec-NAME runs it.
$(BCE4_A1)/faults/%/bce_top.v: tests/faults/bce4_a1/changes/%.sed $(BCE4_A1_CHANGES) scripts/a1_netlist.py
	@mkdir -p $(dir $@)
	sed -f $< $(BCE4_A1_CHANGES) > $(dir $@)a1_changes.txt
	@if cmp -s $(dir $@)a1_changes.txt $(BCE4_A1_CHANGES); then echo "fault $*: the edit changes nothing"; false; fi
	$(call A1_NETLIST,$(dir $@)a1_changes.txt,$@) > $(dir $@)summary.txt || { cat $(dir $@)summary.txt; false; }

.SECONDARY: $(patsubst tests/faults/bce4_a1/changes/%.sed,$(BCE4_A1)/faults/%/bce_top.v,$(BCE4_A1_CHANGE_FAULTS))
bce4-a1-fault-lec-%: $(BCE4_A1)/faults/%/bce_top.v $(BCE4_A1)/synth/bce_top.v
	$(call LEC,$(abspath $(BCE4_A1))/faults/$*/lec,$<,$(BCE4_A1_RTL),$(BCE4_A1)/synth/hints)

# $(call a1_track_runs,NETLIST,LOG_DIR) prints the runs that fail.
a1_track_runs = mkdir -p $(2); for run in $(BCE4_A1_NEW_RUNS); do \
        $(call SIM,$(BCE4_A1_SRC)/gate_sim.f,bce_tb,1) $(BCE4_A1_SRC)/tb/bce_tb.sv $(1) $(CHECKS)/cells.v \
            +test=$$run > $(2)/$$run.log 2>&1; \
        tail -1 $(2)/$$run.log | grep -q "^BENCH PASS" || echo $$run; \
    done

test-bce4-a1-changes-faults: $(BCE4_A1)/changes/bce_top.v $(BCE4_A1_SRC)/gate_sim.f $(CHECKS)/cells.v \
                             $(patsubst tests/faults/bce4_a1/changes/%.sed,$(BCE4_A1)/faults/%/bce_top.v,$(BCE4_A1_CHANGE_FAULTS))
	@test -n "$(BCE4_A1_CHANGE_FAULTS)" || { echo "no faults under tests/faults/bce4_a1/changes"; false; }
	@failed=$$($(call a1_track_runs,$(BCE4_A1)/changes/bce_top.v,$(BCE4_A1)/faults/control)); \
	    test -z "$$failed" || { echo "the committed change list fails $$failed"; exit 1; }
	@for fault in $(notdir $(basename $(BCE4_A1_CHANGE_FAULTS))); do \
	    failed=$$($(call a1_track_runs,$(BCE4_A1)/faults/$$fault/bce_top.v,$(BCE4_A1)/faults/$$fault/runs)); \
	    test -n "$$failed" || { echo "fault $$fault: every TRACK run passes, not detected"; exit 1; }; \
	    echo "fault $$fault: detected by" $$failed; \
	done
	@echo "change list faults: all $(words $(BCE4_A1_CHANGE_FAULTS)) detected, the committed list passes every TRACK run"
