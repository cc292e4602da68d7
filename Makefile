# ============================================================================
# Makefile  Build of bce_top from RTL to placed layout
# ============================================================================

SHELL   := /bin/bash
BUILD   ?= build
RTL_DIR ?= rtl
RTL_FILES ?= $(RTL_DIR)/bce_pkg.sv $(filter-out $(RTL_DIR)/bce_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

include tools/tools.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/views.mk
include scripts/bce4.mk
include scripts/bce4_survivors.mk

export BCE_BUILD     := $(BUILD)
export BCE_RTL_FILES := $(RTL_FILES)
export QT_QPA_PLATFORM := offscreen

# A derivative level names its own settings file, which the stages read
# after the release settings.
LEVEL_SETTINGS ?=
export BCE_LEVEL_SETTINGS := $(LEVEL_SETTINGS)

# Timer settings that a level's route and repair stages and the flow side
# of its slack table source, none in the release (tools/tools.mk)
TIMER_SETTINGS ?=
export BCE_TIMER_SETTINGS := $(TIMER_SETTINGS)

FLOW_COMMON  := flow/settings.tcl flow/libraries.tcl flow/kit.tcl flow/wires.tcl flow/rc_corners.mk flow/spef_corner.py flow/spares.tcl \
                $(LEVEL_SETTINGS)
CONSTRAINTS  := constraints/bce_func.sdc constraints/bce_shift.sdc constraints/bce_flow.sdc

.PHONY: all synth floorplan pins scan pdn place cts route eco finish gds views timing image check-floorplan test-check-floorplan \
        lec signoff-early signoff model-test cases check-cases sim signoff-function ci picture clean FORCE
all: place

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates: each
# stamp holds the checksums of its inputs and is rewritten only when they differ.
# $(call stamp,STAMP_FILE,INPUTS,EXTRA_TEXT)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(1) changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(BUILD)/synth/inputs.sha256: $(RTL_FILES) FORCE
	$(call stamp,$@,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/libraries.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(BUILD)/synth/bce_top.v: $(BUILD)/synth/inputs.sha256
	$(call SYNTH,$(BUILD)/synth,constraints/bce_func.sdc,$(RTL_FILES))

synth: $(BUILD)/synth/bce_top.v

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call layout_stage,STAGE,PREVIOUS_OUTPUT,EXTRA_INPUTS)
define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) FORCE
	$$(call stamp,$$@,$(2) flow/$(1).tcl $(FLOW_COMMON) $(3),$$(PNR_VERSION))

$(BUILD)/$(1)/bce_top.odb: $(BUILD)/$(1)/inputs.sha256
	$$(call PNR,$(BUILD)/$(1),flow/$(1).tcl)

$(1): $(BUILD)/$(1)/bce_top.odb
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/bce_top.v,$(CONSTRAINTS) flow/constraints.tcl))
$(eval $(call layout_stage,pins,$(BUILD)/floorplan/bce_top.odb,views/1.1/bce_top.lef))
$(eval $(call layout_stage,scan,$(BUILD)/pins/bce_top.odb,))
$(eval $(call layout_stage,pdn,$(BUILD)/scan/bce_top.odb,))
$(eval $(call layout_stage,place,$(BUILD)/pdn/bce_top.odb,$(CONSTRAINTS) flow/constraints.tcl flow/stitch.tcl $(RTL_FILES)))
$(eval $(call layout_stage,cts,$(BUILD)/place/bce_top.odb,$(CONSTRAINTS) flow/constraints.tcl flow/corners.tcl flow/clocks.tcl tools/tools.mk))
$(eval $(call layout_stage,route,$(BUILD)/cts/bce_top.odb,$(CONSTRAINTS) flow/constraints.tcl flow/corners.tcl flow/clocks.tcl flow/routed.tcl tools/tools.mk $(TIMER_SETTINGS)))
$(eval $(call layout_stage,eco,$(BUILD)/route/bce_top.odb,$(CONSTRAINTS) flow/constraints.tcl flow/corners.tcl flow/clocks.tcl flow/routed.tcl $(TIMER_SETTINGS)))
$(eval $(call layout_stage,finish,$(BUILD)/eco/bce_top.odb,flow/merge_gds.py))

# The finishing stage streams the GDS beside the DEF of the repair stage on
# the routed block, where sign-off reads both.
gds: finish

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each mode's constraints are written as plain SDC from the final layout with
# every corner loaded. Each corner's timing view is then written in a session
# of its own from the function-mode file; the slow one writes the LEF abstract
# too. The netlist, parasitics and GDS are the final stages' own.
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift

# The parasitics that the views are written from and handed with, one SPEF
# for each corner, named with % for the corner. The release rules extract
# them from the final layout (scripts/checks.mk).
VIEW_SPEF       ?= $(BUILD)/extract/bce_top_%.spef
VIEW_SPEF_FILES ?= $(foreach corner,$(VIEW_CORNERS),$(BUILD)/extract/bce_top_$(corner).spef)
VIEW_SPEF_ALL   := $(sort $(foreach corner,$(VIEW_CORNERS),$(subst %,$(corner),$(VIEW_SPEF))))

$(BUILD)/views/bce_top_%.sdc: $(BUILD)/finish/bce_top.odb $(VIEW_SPEF_ALL) flow/handoff_sdc.tcl flow/kit.tcl constraints/bce_%.sdc
	@mkdir -p $(BUILD)/views/$*
	BCE_MODE=$* BCE_VIEW_SPEF=$(VIEW_SPEF) $(call PNR,$(BUILD)/views/$*,flow/handoff_sdc.tcl)
	@grep "^handoff_sdc:" $(BUILD)/views/$*/log.txt

$(BUILD)/views/bce_top_%.lib: $(BUILD)/finish/bce_top.odb $(VIEW_SPEF) $(BUILD)/views/bce_top_func.sdc flow/views.tcl flow/settings.tcl flow/kit.tcl
	@mkdir -p $(BUILD)/views/$*
	BCE_CORNER=$* BCE_VIEW_SPEF=$(VIEW_SPEF) $(call PNR,$(BUILD)/views/$*,flow/views.tcl)
	@grep "^views:" $(BUILD)/views/$*/log.txt

views: $(foreach mode,$(VIEW_MODES),$(BUILD)/views/bce_top_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/bce_top_$(corner).lib)
	cp $(BUILD)/finish/bce_top.v $(VIEW_SPEF_FILES) $(BUILD)/eco/bce_top.gds $(BUILD)/views/
	@ls $(BUILD)/views/bce_top.* $(BUILD)/views/bce_top_*.sdc

# ----------------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------------
$(BUILD)/place/timing_%.rpt: $(BUILD)/place/bce_top.odb flow/report.tcl constraints/bce_%.sdc
	@mkdir -p $(BUILD)/place/report_$*
	BCE_MODE=$* $(call PNR,$(BUILD)/place/report_$*,flow/report.tcl)
	@grep "^Timing" $(BUILD)/place/report_$*/log.txt

timing: $(BUILD)/place/timing_func.rpt $(BUILD)/place/timing_shift.rpt

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------
$(BUILD)/place/bce_top.png: $(BUILD)/place/bce_top.odb flow/image.tcl
	BCE_DEF=$(BUILD)/place/bce_top.def BCE_IMAGE=$@ openroad -exit flow/image.tcl > $(BUILD)/place/image.log 2>&1

image: $(BUILD)/place/bce_top.png

# The README's small picture, reduced from the placed picture
doc/bce_placed.png: $(BUILD)/place/bce_top.png
	convert $< -resize 480x -colors 32 $@

# The routed picture, from the final layout
$(BUILD)/eco/bce_top.png: $(BUILD)/eco/bce_top.odb flow/image.tcl
	BCE_DEF=$(BUILD)/eco/bce_top.def BCE_IMAGE=$@ openroad -exit flow/image.tcl > $(BUILD)/eco/image.log 2>&1

doc/bce_routed.png: $(BUILD)/eco/bce_top.png
	convert $< -resize 480x -colors 32 $@

picture: doc/bce_placed.png doc/bce_routed.png

place: image timing

check-floorplan: $(BUILD)/place/bce_top.odb
	python3 scripts/check_floorplan.py $(BUILD)/place/bce_top.def --pending signoff/pending

# The checker must reject a layout with a lag line turned R90, and the
# release's placed layout, whose utilization is over the target band, once
# signoff/pending no longer lists the miss.
test-check-floorplan: $(BUILD)/place/bce_top.odb
	@if python3 scripts/check_floorplan.py tests/cases/rotated_macro.def > $(BUILD)/rotated_macro.log 2>&1; then \
	    echo "check_floorplan passed a rotated SRAM"; exit 1; fi
	@grep -q "^FAIL  orientation .* placed E$$" $(BUILD)/rotated_macro.log || \
	    { cat $(BUILD)/rotated_macro.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan rejects the rotated SRAM, as it should"
	grep -v "^utilization " signoff/pending > $(BUILD)/pending_bad
	@if python3 scripts/check_floorplan.py $(BUILD)/place/bce_top.def --pending $(BUILD)/pending_bad > $(BUILD)/unlisted_miss.log 2>&1; then \
	    echo "check_floorplan passed an unlisted utilization miss"; exit 1; fi
	@grep -q "^FAIL  utilization " $(BUILD)/unlisted_miss.log || \
	    { cat $(BUILD)/unlisted_miss.log; echo "check_floorplan failed for another reason"; exit 1; }
	@echo "check_floorplan rejects the utilization miss without its open item, as it should"

# ----------------------------------------------------------------------------
# Released layout, byte for byte
# ----------------------------------------------------------------------------
# The layout stages are shared with bce4, and the release must come out of
# them as released, so that a later metal fix starts from its layout.
# RELEASE_LAYOUT_SUMS holds the checksums of its floorplan, placed and final
# DEF, final netlist and GDS, written by make release-layout-sums on the
# build of run r23.
RELEASE_LAYOUT_SUMS  := tests/cases/release_layout.sha256
RELEASE_LAYOUT_FILES := floorplan/bce_top.def place/bce_top.def eco/bce_top.def finish/bce_top.v eco/bce_top.gds

.PHONY: check-release-layout test-check-release-layout release-layout-sums
check-release-layout: $(BUILD)/finish/bce_top.odb
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/$(RELEASE_LAYOUT_SUMS)

release-layout-sums: $(BUILD)/finish/bce_top.odb
	cd $(BUILD) && sha256sum $(RELEASE_LAYOUT_FILES) > $(CURDIR)/$(RELEASE_LAYOUT_SUMS)

# A floorplan DEF with one SRAM moved by a site must fail the check.
test-check-release-layout:
	rm -rf $(BUILD)/layout_bad
	@for file in $(RELEASE_LAYOUT_FILES); do mkdir -p $(BUILD)/layout_bad/$$(dirname $$file); cp $(BUILD)/$$file $(BUILD)/layout_bad/$$file; done
	sed -i 's/^\(    - u_cyclic.gen_lag\\\[1\\\].*FIXED ( \)418560 /\1419040 /' $(BUILD)/layout_bad/floorplan/bce_top.def
	@! cmp -s $(BUILD)/floorplan/bce_top.def $(BUILD)/layout_bad/floorplan/bce_top.def || { echo "the SRAM was not moved"; false; }
	@if (cd $(BUILD)/layout_bad && sha256sum --strict -c $(CURDIR)/$(RELEASE_LAYOUT_SUMS)) > $(BUILD)/layout_bad.log 2>&1; then \
	    echo "release layout check passed a moved SRAM"; exit 1; fi
	@grep -q "^floorplan/bce_top.def: FAILED$$" $(BUILD)/layout_bad.log || \
	    { cat $(BUILD)/layout_bad.log; echo "release layout check failed for another reason"; exit 1; }
	@echo "release layout check rejects the moved SRAM, as it should"

lec: $(BUILD)/place/bce_top.odb
	$(call LEC,$(realpath $(BUILD))/lec,$(BUILD)/place/bce_top.v,$(RTL_FILES),$(BUILD)/synth/hints)

signoff-early: $(BUILD)/place/bce_top.odb
	signoff run signoff/bce.toml --early $(BUILD)/place/bce_top.def --out $(BUILD)/signoff-early

# ----------------------------------------------------------------------------
# Model, cases and testbench
# ----------------------------------------------------------------------------
TEST_RUNS := workload idle partial reset_core reset_axi stall lags config scorer axi_errors ties long

# The design's bench holds at most twelve runs, which the runs above take.
# The coalescing runs and the scorer's replacement run are a second bench in
# the sign-off configuration, and run here with the others.
COALESCE_RUNS := coalesce coalesce_reset irq_register irq_level irq_timer irq_edges irq_resets irq_traffic
EXTRA_RUNS    := $(COALESCE_RUNS) scorer_replaced
SIM_RUNS      ?= $(TEST_RUNS) $(EXTRA_RUNS)

model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# The committed cases must be what the model writes today.
check-cases:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	@for file in $(BUILD)/cases/*; do \
	    cmp -s $$file tests/cases/$$(basename $$file) || { echo "tests/cases/$$(basename $$file) is stale"; exit 1; }; \
	done
	@echo "tests/cases equal the model's output"

# Every run in the team simulator, four-state
sim:
	@mkdir -p $(BUILD)/sim
	@for run in $(SIM_RUNS); do \
	    $(call SIM,tb/bce_tb.f,bce_tb,1) +test=$$run > $(BUILD)/sim/$$run.log 2>&1; \
	    tail -1 $(BUILD)/sim/$$run.log | grep -q "^BENCH PASS" || { echo "$$run: FAIL"; exit 1; }; \
	    echo "$$run: PASS"; \
	done

# The runs that the planted faults must fail
.PHONY: sim-scorer sim-coalescing
sim-scorer:
	$(MAKE) --no-print-directory sim SIM_RUNS=scorer_replaced

sim-coalescing:
	$(MAKE) --no-print-directory sim SIM_RUNS="$(COALESCE_RUNS)"

signoff-function:
	signoff run signoff/bce.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function -j $(THREADS)

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------
# Every committed .rst renders, warnings counted as errors.
.PHONY: check-docs test-check-docs
check-docs:
	@scripts/check_docs.sh

# A table with a column one character too narrow must fail, and so must a
# title with a short overline, which is only a warning.
DOCS_BAD := $(BUILD)/docs_bad

test-check-docs:
	rm -rf $(DOCS_BAD) && mkdir -p $(DOCS_BAD)
	sed 's/^\(=========  ========  =========  \)=/\1 /' runs/r01_lag_count.rst > $(DOCS_BAD)/narrow_table.rst
	sed '5s/^=//;7s/^=//' runs/r03_first_placement.rst > $(DOCS_BAD)/short_overline.rst
	@! cmp -s runs/r01_lag_count.rst $(DOCS_BAD)/narrow_table.rst || { echo "the table was not narrowed"; false; }
	@! cmp -s runs/r03_first_placement.rst $(DOCS_BAD)/short_overline.rst || { echo "the overline was not shortened"; false; }
	@if scripts/check_docs.sh $(DOCS_BAD)/narrow_table.rst $(DOCS_BAD)/short_overline.rst > $(DOCS_BAD).log 2>&1; then \
	    echo "document check passed a broken table"; exit 1; fi
	@grep -q "^$(DOCS_BAD)/narrow_table.rst:[0-9]*: (ERROR/3) Malformed table.$$" $(DOCS_BAD).log && \
	    grep -q "^$(DOCS_BAD)/short_overline.rst:5: (WARNING/2) Title overline too short.$$" $(DOCS_BAD).log && \
	    grep -q "^check_docs: FAIL, 2 of 2 documents$$" $(DOCS_BAD).log || \
	    { cat $(DOCS_BAD).log; echo "document check failed for another reason"; exit 1; }
	@echo "document check rejects the narrow table and the short overline, as it should"

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
ci: check-docs test-check-docs model-test check-cases sim prove-timer test-prove-timer signoff-function \
    place check-floorplan test-check-floorplan lec signoff-early bce4-ci check-bce4-layout test-check-bce4-layout

# ----------------------------------------------------------------------------
# Full rebuild and sign-off
# ----------------------------------------------------------------------------
# Outside CI. The build folder is emptied first. The release and bce4 are
# rebuilt to GDS side by side on a fixed thread count, and both layouts must
# match their checksums. The views of each level come before the sign-off
# runs, which compare them with the released ones in views/ and views/bce4/.
# The two sign-off runs go side by side, then each level's own checks. Each
# step stops the target when it fails.
SIGNOFF_THREADS := 8
SIGNOFF_JOBS    := 5
SIGNOFF_FLAGS   ?=

.PHONY: signoff-release signoff-build-release signoff-build-bce4 signoff-checks-release signoff-checks-bce4

signoff:
	rm -rf $(BUILD)/*
	$(MAKE) --no-print-directory -j 2 signoff-build-release signoff-build-bce4
	$(MAKE) --no-print-directory check-release-layout
	$(MAKE) --no-print-directory check-bce4-layout
	$(MAKE) --no-print-directory -j 2 signoff-release bce4-signoff
	$(MAKE) --no-print-directory -j 2 signoff-checks-release signoff-checks-bce4
	@echo "release GDS, DEF:   $(BUILD)/eco/bce_top.gds, $(BUILD)/eco/bce_top.def"
	@echo "bce4 GDS, DEF:      $(BUILD)/bce4/eco/bce_top.gds, $(BUILD)/bce4/eco/bce_top.def"
	@echo "sign-off reports:   $(BUILD)/signoff, $(BUILD)/signoff_bce4"
	@echo "own checks:         $(BUILD)/checks, $(BUILD)/bce4/checks"
	@echo "hand-off views:     $(BUILD)/views, $(BUILD)/bce4/views"

signoff-build-release:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) finish
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) views

signoff-build-bce4:
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) bce4
	$(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) bce4-views

# The release's gate runs and its failing case read bce4's final netlist, and
# bce4's failing case the release's.
signoff-checks-release:
	$(MAKE) --no-print-directory THREADS=4 own-checks
	$(MAKE) --no-print-directory THREADS=4 gate-runs test-gate-runs
	$(MAKE) --no-print-directory THREADS=4 check-views check-handoff-sdc

signoff-checks-bce4:
	$(MAKE) --no-print-directory THREADS=4 bce4-own-checks
	$(MAKE) --no-print-directory THREADS=4 bce4-power
	$(MAKE) --no-print-directory THREADS=4 bce4-gate-runs test-bce4-gate-runs
	$(MAKE) --no-print-directory THREADS=4 bce4-check-views
	$(MAKE) --no-print-directory THREADS=4 bce4-check-pins bce4-check-floorplan bce4-route-regions
	$(MAKE) --no-print-directory THREADS=4 bce4-slack-table

# The runs write their figures into one record file, each under its own
# name. They end at about the same time, so --record is given to one level
# at a time: BCE4_SIGNOFF_FLAGS=--record records bce4 alone.
signoff-release:
	signoff run signoff/bce.toml --out $(BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1; \
	    status=$$?; tail -3 $(BUILD)/signoff.log; exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pins $(BUILD)/scan $(BUILD)/pdn $(BUILD)/place \
	    $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/finish

FORCE:
