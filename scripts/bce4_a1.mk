# ============================================================================
# bce4_a1.mk  Metal fix bce4_a1 on the released bce4 layout
# ============================================================================

include scripts/bce4_a1_bench.mk

.PHONY: bce4-a1 bce4-a1-change bce4-a1-synth bce4-a1-extract bce4-a1-views bce4-a1-own-checks \
        bce4-a1-check-views bce4-a1-spares bce4-a1-signoff bce4-a1-trial

BCE4_A1_CHANGE  := $(BCE4_A1)/change
BCE4_A1_CHANGES := eco/a1_changes.txt
BCE4_A1_SIGNOFF := $(BUILD)/signoff_bce4_a1

# The kit views that the change script reads, as the layout stages find them
A1_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
A1_LEFS     := $(A1_PLATFORM)/lef/sg13g2_tech.lef $(A1_PLATFORM)/lef/sg13g2_stdcell.lef \
               $(foreach sram,$(SRAMS),$(firstword $(wildcard $(A1_PLATFORM)/lef/$(sram).lef) \
                                                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef))
A1_FLOW     := flow/a1_eco.py flow/a1_route.tcl flow/settings.tcl flow/kit.tcl

include scripts/bce4_a1_changes.mk

# ----------------------------------------------------------------------------
# The change on the released layout
# ----------------------------------------------------------------------------
# The fix starts only from a bce4 layout that passes its checksums. The
# change list's pins are moved and their old wiring cut, the branches are
# routed in a session of their own among the held wiring, and their wiring
# is spliced into the released DEF.
# $(call a1_change,WORK_DIR,CHANGE_LIST)
define a1_change
	rm -rf $(1)/route && mkdir -p $(1)/route
	python3 flow/a1_eco.py prepare --def $(BCE4)/eco/bce_top.def --changes $(2) \
	    $(addprefix --lef ,$(A1_LEFS)) --out $(1) > $(1)/prepare.log 2>&1 || { cat $(1)/prepare.log; false; }
	@cat $(1)/prepare.log
	BCE_A1_WORK=$(1) $(call PNR,$(1)/route,flow/a1_route.tcl)
	@grep "Violations left\|DRT-9910\|DRT-9828" $(1)/route/log.txt || true
	python3 flow/a1_eco.py splice $(addprefix --lef ,$(A1_LEFS)) --out $(1) > $(1)/splice.log 2>&1 || { cat $(1)/splice.log; false; }
	@cat $(1)/splice.log
endef

$(BCE4_A1_CHANGE)/inputs.sha256: FORCE
	$(call stamp,$@,$(BCE4_LAYOUT_SUMS) $(BCE4_A1_CHANGES) $(A1_FLOW),$(PNR_VERSION))

$(BCE4_A1_CHANGE)/final.def: $(BCE4_A1_CHANGE)/inputs.sha256
	$(MAKE) --no-print-directory check-bce4-layout
	$(call a1_change,$(BCE4_A1_CHANGE),$(BCE4_A1_CHANGES))

bce4-a1-change: $(BCE4_A1_CHANGE)/final.def

# ----------------------------------------------------------------------------
# Checks, database, netlist and GDS
# ----------------------------------------------------------------------------
$(BCE4_A1)/finish/inputs.sha256: $(BCE4_A1_CHANGE)/final.def FORCE
	$(call stamp,$@,$(BCE4_A1_CHANGE)/final.def flow/a1_finish.tcl flow/merge_gds.py flow/settings.tcl flow/libraries.tcl flow/kit.tcl,$(PNR_VERSION))

$(BCE4_A1)/finish/bce_top.odb: $(BCE4_A1)/finish/inputs.sha256
	BCE_BUILD=$(BCE4_A1) BCE_A1_WORK=$(BCE4_A1_CHANGE) $(call PNR,$(BCE4_A1)/finish,flow/a1_finish.tcl)
	@grep "^a1_finish:\|ANT-000[12]" $(BCE4_A1)/finish/log.txt

$(BCE4_A1)/eco/bce_top.odb $(BCE4_A1)/eco/bce_top.def $(BCE4_A1)/eco/bce_top.v $(BCE4_A1)/eco/bce_top.gds \
$(BCE4_A1)/finish/bce_top.v: $(BCE4_A1)/finish/bce_top.odb

bce4-a1: $(BCE4_A1)/finish/bce_top.odb

# ----------------------------------------------------------------------------
# The level
# ----------------------------------------------------------------------------
# The release rules run under BCE4_A1 on the A1 sources, and take the final
# layout as given.
BCE4_A1_CORNER_SPEF = $(foreach corner,$(EXTRACT_CORNERS),$(BCE4_A1)/extract/bce_top_$(corner).spef)
BCE4_A1_LEVEL = $(MAKE) --no-print-directory BUILD=$(BCE4_A1) RTL_DIR=$(BCE4_A1_SRC)/rtl \
    -o $(BCE4_A1)/finish/bce_top.odb -o $(BCE4_A1)/eco/bce_top.odb \
    LEVEL_SETTINGS=flow/bce4.tcl TIMER_SETTINGS=$(PNR_SIGNOFF_TIMING) GATE_SIM_LIST=$(BCE4_A1_SRC)/gate_sim.f \
    POWER_BENCH=$(BCE4_A1_SRC)/tb/bce_tb.sv POWER_PLUSARGS=+cases=$(BCE4_A1_SRC)/tests/cases \
    SIGNOFF_REPORT=$(BCE4_A1_SIGNOFF)/report.json SIGNOFF_NAME=bce4_a1 \
    VIEW_SPEF=$(BCE4_A1)/extract/bce_top_%.spef VIEW_SPEF_FILES="$(BCE4_A1_CORNER_SPEF)" \
    HANDOFF_SPEF=$(BCE4_A1)/views/bce_top_%.spef VIEWS_SPEF=$(BCE4_A1)/views/bce_top_%.spef \
    POWER_SPEF=$(BCE4_A1)/extract/bce_top_typ.spef

# The A1 RTL synthesized again, for the equivalence of the final netlist
bce4-a1-synth: $(BCE4_A1_SRC)/applied
	$(BCE4_A1_LEVEL) synth

bce4-a1-extract: $(BCE4_A1)/finish/bce_top.odb
	$(BCE4_A1_LEVEL) extract

bce4-a1-views: bce4-a1-extract
	$(BCE4_A1_LEVEL) views
	$(MAKE) --no-print-directory bce4-a1-spares

bce4-a1-own-checks: bce4-a1-extract $(BCE4_A1_SRC)/gate_sim.f
	$(BCE4_A1_LEVEL) own-checks

bce4-a1-check-views: $(BCE4_A1)/finish/bce_top.odb
	$(BCE4_A1_LEVEL) check-views check-handoff-sdc

# The spare list after the fix, each used spare marked with its nets
bce4-a1-spares: $(BCE4_A1)/finish/bce_top.odb
	@mkdir -p $(BCE4_A1)/views
	python3 scripts/spares.py $(BCE4_A1)/eco/bce_top.def --expect $$(sed -n 's/^set spare_groups *\([0-9]*\)$$/\1/p' flow/bce4.tcl) \
	    --changes $(BCE4_A1_CHANGES) > $(BCE4_A1)/views/bce_top_spares.txt || { tail -3 $(BCE4_A1)/views/bce_top_spares.txt; false; }
	@grep "^FIGURE spares_\(total\|used\)\|^spares:" $(BCE4_A1)/views/bce_top_spares.txt

# ----------------------------------------------------------------------------
# Netlist runs
# ----------------------------------------------------------------------------
# bce4's twenty runs and the TRACK runs on the final netlist
BCE4_A1_GATES := $(BCE4_A1)/checks/gates

.PHONY: bce4-a1-gate-runs
bce4-a1-gate-runs: $(BCE4_A1)/finish/bce_top.v $(BCE4_A1_SRC)/gate_sim.f $(CHECKS)/cells.v
	@mkdir -p $(BCE4_A1_GATES)
	@status=0; for run in $(BCE4_A1_RUNS); do \
	    log=$(BCE4_A1_GATES)/finish_$$run.log; \
	    $(call SIM,$(BCE4_A1_SRC)/gate_sim.f,bce_tb,1) $(BCE4_A1_SRC)/tb/bce_tb.sv $(BCE4_A1)/finish/bce_top.v $(CHECKS)/cells.v \
	        +test=$$run +cases=$(BCE4_A1_SRC)/tests/cases > $$log 2>&1; \
	    if tail -1 $$log | grep -q "^BENCH PASS"; then echo "finish $$run: PASS"; else echo "finish $$run: FAIL"; status=1; fi; \
	done; exit $$status
	@echo "gate runs: PASS, $(words $(BCE4_A1_RUNS)) runs on the final netlist of bce4_a1"

# ----------------------------------------------------------------------------
# Clock and hold of the moved flops
# ----------------------------------------------------------------------------
# Fast corner, both modes: before routing on bce4's extraction, where the
# new and changed nets have no wires, and after routing on A1's own. The
# moved flops are the spare flops of the change list that take a new clock;
# bits 3..0 of IRQ_STATUS and IRQ_ENABLE are the reference.
BCE4_A1_TIMING := $(BCE4_A1)/checks/timing
BCE4_A1_MOVED   = $(shell sed -n 's/^cell \(spare_[0-9]*_flop_[0-9]*\) .*CLK=.*/\1/p' $(BCE4_A1_CHANGES))
BCE4_A1_REFERENCE := $(foreach name,irq_status irq_enable,$(foreach bit,0 1 2 3,u_regs.$(name)\[$(bit)\]$$_DFFE_PN0P_))

.PHONY: bce4-a1-timing
bce4-a1-timing: $(BCE4_A1)/finish/bce_top.v
	@test -n "$(BCE4_A1_MOVED)" || { echo "a1_timing: the change list moves no spare flop"; false; }
	@mkdir -p $(BCE4_A1_TIMING)
	@for stage in before:$(BCE4)/extract after:$(BCE4_A1)/extract; do \
	    name=$${stage%%:*}; spef=$${stage##*:}/bce_top_fast.spef; \
	    for mode in func shift; do \
	        BCE_MODE=$$mode BCE_A1_FLOPS="$(BCE4_A1_MOVED)" BCE_A1_REFERENCE='$(BCE4_A1_REFERENCE)' \
	        BCE_OUT=$(BCE4_A1_TIMING)/$${name}_$$mode.txt BCE_NETLIST=$(BCE4_A1)/finish/bce_top.v BCE_SPEF=$$spef \
	        BCE_CORNER=fast BCE_TIMER_SETTINGS= sta -no_splash -exit -threads $(THREADS) scripts/a1_timing.tcl \
	            > $(BCE4_A1_TIMING)/$${name}_$$mode.log 2>&1 || { tail -5 $(BCE4_A1_TIMING)/$${name}_$$mode.log; exit 1; }; \
	        echo "$$name routing:"; grep "^a1_timing" $(BCE4_A1_TIMING)/$${name}_$$mode.txt; \
	    done; \
	done

# ----------------------------------------------------------------------------
# Masks against bce4
# ----------------------------------------------------------------------------
.PHONY: bce4-a1-masks
bce4-a1-masks: $(BCE4_A1)/finish/bce_top.odb
	$(PYTHON_EXE) scripts/mask_diff.py $(BCE4)/eco/bce_top.gds $(BCE4_A1)/eco/bce_top.gds --top bce_top \
	    --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $(BCE4_A1)/masks.txt
	@grep -v " 0$$" $(BCE4_A1)/masks.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
BCE4_A1_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

bce4-a1-signoff:
	signoff run signoff/bce4_a1.toml --out $(BCE4_A1_SIGNOFF) -j $(SIGNOFF_JOBS) $(BCE4_A1_SIGNOFF_FLAGS) > $(BUILD)/signoff_bce4_a1.log 2>&1; \
	    status=$$?; tail -3 $(BUILD)/signoff_bce4_a1.log; exit $$status

# ----------------------------------------------------------------------------
# Trial of the method
# ----------------------------------------------------------------------------
# One spare inverter takes a dummy load on u_regs.irq_status[0], in a scratch
# build, and sign-off's frozen check judges the result against bce4.
BCE4_A1_TRIAL := $(BUILD)/bce4_a1_trial

bce4-a1-trial: bce4
	$(MAKE) --no-print-directory check-bce4-layout
	rm -rf $(BCE4_A1_TRIAL) && mkdir -p $(BCE4_A1_TRIAL)/change
	$(call a1_change,$(BCE4_A1_TRIAL)/change,tests/cases/a1_trial_changes.txt)
	BCE_BUILD=$(BCE4_A1_TRIAL) BCE_A1_WORK=$(BCE4_A1_TRIAL)/change $(call PNR,$(BCE4_A1_TRIAL)/change,flow/a1_finish.tcl)
	sed -e 's|"build/bce4_a1/eco/|"$(BCE4_A1_TRIAL)/eco/|' -e 's|^name *= "bce4_a1"|name    = "bce4_a1_trial"|' \
	    signoff/bce4_a1.toml > $(BCE4_A1_TRIAL)/trial.toml
	signoff run $(BCE4_A1_TRIAL)/trial.toml --only frozen -v --out $(BCE4_A1_TRIAL)/signoff > $(BCE4_A1_TRIAL)/frozen.log 2>&1; \
	    status=$$?; grep "^PASS\|^FAIL\|pass \|fail \|^figures\|^SIGNOFF" $(BCE4_A1_TRIAL)/frozen.log; exit $$status

# A tap on Metal5 must stop the change, and so must a branch left without
# its wiring when it is spliced.
.PHONY: test-bce4-a1-change
test-bce4-a1-change:
	@test -f $(BCE4_A1_TRIAL)/change/routed.def || { echo "make bce4-a1-trial first"; false; }
	rm -rf $(BCE4_A1_TRIAL)/bad && mkdir -p $(BCE4_A1_TRIAL)/bad/metal5 $(BCE4_A1_TRIAL)/bad/open
	sed 's/^tap \(.*\) Metal3 /tap \1 Metal5 /' tests/cases/a1_trial_changes.txt > $(BCE4_A1_TRIAL)/bad/metal5/changes.txt
	@! cmp -s tests/cases/a1_trial_changes.txt $(BCE4_A1_TRIAL)/bad/metal5/changes.txt || { echo "the tap was not moved"; false; }
	@if python3 flow/a1_eco.py prepare --def $(BCE4)/eco/bce_top.def --changes $(BCE4_A1_TRIAL)/bad/metal5/changes.txt \
	    $(addprefix --lef ,$(A1_LEFS)) --out $(BCE4_A1_TRIAL)/bad/metal5 > $(BCE4_A1_TRIAL)/bad/metal5.log 2>&1; then \
	    echo "the change took a tap on Metal5"; exit 1; fi
	@grep -q "tap of .* on Metal5, not on Metal2 Metal3 Metal4" $(BCE4_A1_TRIAL)/bad/metal5.log || \
	    { cat $(BCE4_A1_TRIAL)/bad/metal5.log; echo "the change failed for another reason"; exit 1; }
	cp $(BCE4_A1_TRIAL)/change/patched.def $(BCE4_A1_TRIAL)/change/branches.json $(BCE4_A1_TRIAL)/bad/open/
	awk '/^    - a1_branch_0 /{print "    - a1_branch_0 ( PIN a1_branch_0 ) + USE SIGNAL ;"; skip=1; next} \
	     skip && /;$$/{skip=0; next} !skip' $(BCE4_A1_TRIAL)/change/routed.def > $(BCE4_A1_TRIAL)/bad/open/routed.def
	@! cmp -s $(BCE4_A1_TRIAL)/change/routed.def $(BCE4_A1_TRIAL)/bad/open/routed.def || { echo "the branch kept its wiring"; false; }
	@if python3 flow/a1_eco.py splice $(addprefix --lef ,$(A1_LEFS)) --out $(BCE4_A1_TRIAL)/bad/open \
	    > $(BCE4_A1_TRIAL)/bad/open.log 2>&1; then echo "the splice took a branch without wiring"; exit 1; fi
	@grep -q "branch a1_branch_0 of .* has no wiring" $(BCE4_A1_TRIAL)/bad/open.log || \
	    { cat $(BCE4_A1_TRIAL)/bad/open.log; echo "the splice failed for another reason"; exit 1; }
	@echo "the change rejects a tap on Metal5 and a branch without wiring, as it should"

# ----------------------------------------------------------------------------
# Picture of bce4_a1
# ----------------------------------------------------------------------------
$(BCE4_A1)/eco/bce_top.png: $(BCE4_A1)/eco/bce_top.odb flow/image.tcl
	BCE_DEF=$(BCE4_A1)/eco/bce_top.def BCE_IMAGE=$@ openroad -exit flow/image.tcl > $(BCE4_A1)/eco/image.log 2>&1

doc/bce4_a1_routed.png: $(BCE4_A1)/eco/bce_top.png
	convert $< -resize 480x -colors 32 $@
