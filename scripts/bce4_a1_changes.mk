# ============================================================================
# bce4_a1_changes.mk  Metal-only change list of bce4_a1, proved
# ============================================================================

.PHONY: bce4-a1-src bce4-a1-synth bce4-a1-changes bce4-a1-changes-lec test-bce4-a1-changes-faults

BCE4_A1         := $(BUILD)/bce4_a1
BCE4_A1_SRC     := $(BCE4_A1)/src
BCE4_A1_PATCH   ?= eco/a1.patch
BCE4_A1_RTL     := $(patsubst $(RTL_DIR)/%,$(BCE4_A1_SRC)/rtl/%,$(RTL_FILES))
BCE4_A1_CHANGES := eco/a1_changes.txt
BCE4_A1_FAULTS  := $(sort $(wildcard tests/faults/bce4_a1/changes/*.sed))

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# bce4's sources with the A1 patch. A hunk that needs fuzz or fails stops
# the build.
$(BCE4_A1_SRC)/inputs.sha256: $(BCE4_SRC)/applied FORCE
	$(call stamp,$@,$(shell find $(addprefix $(BCE4_SRC)/,$(ECO11_TREE)) -type f | sort) $(BCE4_A1_PATCH),)

$(BCE4_A1_SRC)/applied: $(BCE4_A1_SRC)/inputs.sha256
	rm -rf $(addprefix $(BCE4_A1_SRC)/,$(ECO11_TREE)) $@
	cp -r $(addprefix $(BCE4_SRC)/,$(ECO11_TREE)) $(BCE4_A1_SRC)/
	cd $(BCE4_A1_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(abspath $(BCE4_A1_PATCH)) > patch.log
	@cat $(BCE4_A1_SRC)/patch.log
	touch $@

$(BCE4_A1_RTL): $(BCE4_A1_SRC)/applied

bce4-a1-src: $(BCE4_A1_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis for the equivalence hints
# ----------------------------------------------------------------------------
$(BCE4_A1)/synth/inputs.sha256: $(BCE4_A1_SRC)/applied FORCE
	$(call stamp,$@,$(BCE4_A1_RTL) $(CONSTRAINTS) tools/synth.tcl flow/libraries.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(BCE4_A1)/synth/bce_top.v: $(BCE4_A1)/synth/inputs.sha256
	$(call SYNTH,$(BCE4_A1)/synth,constraints/bce_func.sdc,$(BCE4_A1_RTL))

bce4-a1-synth: $(BCE4_A1)/synth/bce_top.v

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
# Each fault edits the change list and must end as not equivalent. An
# undecided check does not count as a detection.
$(BCE4_A1)/faults/%/bce_top.v: tests/faults/bce4_a1/changes/%.sed $(BCE4_A1_CHANGES) scripts/a1_netlist.py
	@mkdir -p $(dir $@)
	sed -f $< $(BCE4_A1_CHANGES) > $(dir $@)a1_changes.txt
	@if cmp -s $(dir $@)a1_changes.txt $(BCE4_A1_CHANGES); then echo "fault $*: the edit changes nothing"; false; fi
	$(call A1_NETLIST,$(dir $@)a1_changes.txt,$@) > $(dir $@)summary.txt || { cat $(dir $@)summary.txt; false; }

# A pattern rule, which make does not search for a phony target
.SECONDARY: $(patsubst tests/faults/bce4_a1/changes/%.sed,$(BCE4_A1)/faults/%/bce_top.v,$(BCE4_A1_FAULTS))
bce4-a1-fault-lec-%: $(BCE4_A1)/faults/%/bce_top.v $(BCE4_A1)/synth/bce_top.v
	$(call LEC,$(abspath $(BCE4_A1))/faults/$*/lec,$<,$(BCE4_A1_RTL),$(BCE4_A1)/synth/hints)

test-bce4-a1-changes-faults: $(BCE4_A1)/synth/bce_top.v
	@test -n "$(BCE4_A1_FAULTS)" || { echo "no faults under tests/faults/bce4_a1/changes"; false; }
	@mkdir -p $(BCE4_A1)/faults
	@for fault in $(notdir $(basename $(BCE4_A1_FAULTS))); do \
	    if $(MAKE) --no-print-directory bce4-a1-fault-lec-$$fault > $(BCE4_A1)/faults/$$fault.log 2>&1; then \
	        echo "fault $$fault: equivalent, not detected"; exit 1; fi; \
	    if ! grep -q "Verdict: NOT-EQUIVALENT" $(BCE4_A1)/faults/$$fault/lec/lec.log 2>/dev/null; then \
	        tail -5 $(BCE4_A1)/faults/$$fault.log; echo "fault $$fault: no verdict of not equivalent"; exit 1; fi; \
	    echo "fault $$fault: not equivalent, detected"; \
	done
