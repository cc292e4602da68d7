# ============================================================================
# eco11.mk  Release 1.1 as an ECO on the release 1.0 layout
# ============================================================================

include tools/eco11.mk

.PHONY: eco11 eco11-src eco11-synth eco11-insert eco11-route eco11-lec eco11-figures

ECO11       := $(BUILD)/eco11
ECO11_SRC   := $(ECO11)/src
ECO11_PATCH := eco/eco11.patch
ECO11_TREE  := rtl tb model tests design.json
ECO11_RTL   := $(patsubst $(RTL_DIR)/%,$(ECO11_SRC)/rtl/%,$(RTL_FILES))
ECO11_FLOW   = $(FLOW_COMMON) flow/corners.tcl flow/constraints.tcl flow/clocks.tcl flow/eco11_common.tcl $(CONSTRAINTS)

eco11: $(ECO11)/finish/bce_top.odb

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# A hunk that needs fuzz or fails stops the build.
$(ECO11_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(shell find $(ECO11_TREE) -type f | sort) $(ECO11_PATCH) scripts/eco11_design.py,)

$(ECO11_SRC)/applied: $(ECO11_SRC)/inputs.sha256
	rm -rf $(addprefix $(ECO11_SRC)/,$(ECO11_TREE)) $@
	cp -r $(ECO11_TREE) $(ECO11_SRC)/
	cd $(ECO11_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(ECO11_PATCH) > patch.log
	@cat $(ECO11_SRC)/patch.log
	python3 scripts/eco11_design.py $(ECO11_SRC)
	touch $@

$(ECO11_RTL): $(ECO11_SRC)/applied

eco11-src: $(ECO11_SRC)/applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL and of the local change
# ----------------------------------------------------------------------------
$(ECO11)/synth/inputs.sha256: $(ECO11_SRC)/applied FORCE
	$(call stamp,$@,$(ECO11_RTL) $(CONSTRAINTS) tools/synth.tcl flow/libraries.tcl flow/kit.tcl,$(SYNTH_VERSION))

$(ECO11)/synth/bce_top.v: $(ECO11)/synth/inputs.sha256
	$(call SYNTH,$(ECO11)/synth,constraints/bce_func.sdc,$(ECO11_RTL))

$(ECO11)/delta/inputs.sha256: FORCE
	$(call stamp,$@,flow/eco11_delta.sv tools/eco11.mk,$(SYNTH_VERSION))

$(ECO11)/delta/eco11_delta.v: $(ECO11)/delta/inputs.sha256
	$(call SYNTH_PART,$(ECO11)/delta,eco11_delta,flow/eco11_delta.sv)

eco11-synth: $(ECO11)/synth/bce_top.v $(ECO11)/delta/eco11_delta.v

# ----------------------------------------------------------------------------
# Cones and delta as a patch of the layout
# ----------------------------------------------------------------------------
$(ECO11)/cones/inputs.sha256: $(ECO11)/synth/bce_top.v $(ECO11)/delta/eco11_delta.v $(BUILD)/eco/bce_top.odb FORCE
	$(call stamp,$@,$(ECO11)/synth/bce_top.v $(ECO11)/delta/eco11_delta.v $(BUILD)/eco/bce_top.v flow/eco11_cones.py,)

$(ECO11)/cones/patch.tcl: $(ECO11)/cones/inputs.sha256
	python3 flow/eco11_cones.py --new $(ECO11)/synth/bce_top.v --old $(BUILD)/eco/bce_top.v \
	    --delta $(ECO11)/delta/eco11_delta.v $(addprefix --lib ,$(SLOW_LIBS)) \
	    --patch $@ --report $(ECO11)/cones/report.txt > $(ECO11)/cones/log.txt 2>&1 || { cat $(ECO11)/cones/log.txt; false; }
	@grep -v "^cells" $(ECO11)/cones/report.txt

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
$(ECO11)/insert/inputs.sha256: $(ECO11)/cones/patch.tcl FORCE
	$(call stamp,$@,$(ECO11)/cones/patch.tcl $(BUILD)/eco/bce_top.odb $(BUILD)/eco/bce_top.spef \
	    flow/eco11_insert.tcl $(ECO11_FLOW),$(PNR_VERSION))

$(ECO11)/insert/bce_top.odb: $(ECO11)/insert/inputs.sha256
	ECO11_PATCH=$(ECO11)/cones/patch.tcl $(call PNR,$(ECO11)/insert,flow/eco11_insert.tcl)
	@grep "^eco11_insert:" $(ECO11)/insert/log.txt | grep -v "scan link"

$(ECO11)/route/inputs.sha256: $(ECO11)/insert/bce_top.odb FORCE
	$(call stamp,$@,$(ECO11)/insert/bce_top.odb flow/eco11_route.tcl tools/routed_repair.tcl $(ECO11_FLOW),$(PNR_VERSION))

$(ECO11)/route/bce_top.odb: $(ECO11)/route/inputs.sha256
	$(call PNR,$(ECO11)/route,flow/eco11_route.tcl)
	@grep "^eco11_route:" $(ECO11)/route/log.txt | grep -v "scan link into"

$(ECO11)/finish/inputs.sha256: $(ECO11)/route/bce_top.odb FORCE
	$(call stamp,$@,$(ECO11)/route/bce_top.odb flow/eco11_finish.tcl flow/merge_gds.py $(FLOW_COMMON),$(PNR_VERSION))

$(ECO11)/finish/bce_top.odb: $(ECO11)/finish/inputs.sha256
	$(call PNR,$(ECO11)/finish,flow/eco11_finish.tcl)
	@grep "^eco11_finish:" $(ECO11)/finish/log.txt

eco11-insert: $(ECO11)/insert/bce_top.odb
eco11-route: $(ECO11)/route/bce_top.odb

# The stages write these beside their databases.
$(ECO11)/route/bce_top.def $(ECO11)/route/bce_top.v $(ECO11)/route/bce_top.spef: $(ECO11)/route/bce_top.odb
$(ECO11)/finish/bce_top.v: $(ECO11)/finish/bce_top.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Equivalence of the final netlist with the patched RTL
eco11-lec: $(ECO11)/finish/bce_top.odb
	$(call LEC,$(abspath $(ECO11))/lec,$(ECO11)/finish/bce_top.v,$(ECO11_RTL),$(ECO11)/synth/hints)

# Cells added, removed, resized and moved, rerouted nets, and the chains
eco11-figures: $(ECO11)/finish/bce_top.odb
	python3 flow/eco11_compare.py --before $(BUILD)/eco/bce_top.def --after $(ECO11)/route/bce_top.def \
	    --removed $(ECO11)/insert/removed_cells.txt | tee $(ECO11)/figures.txt
	python3 scripts/scan_chains.py $(BUILD)/finish/bce_top.v $(addprefix --lib ,$(SLOW_LIBS)) > $(ECO11)/chains_before.txt
	python3 scripts/scan_chains.py $(ECO11)/finish/bce_top.v $(addprefix --lib ,$(SLOW_LIBS)) > $(ECO11)/chains_after.txt
	@paste -d '|' $(ECO11)/chains_before.txt $(ECO11)/chains_after.txt

# ----------------------------------------------------------------------------
# Hand-off views and own checks
# ----------------------------------------------------------------------------
# The rules of release 1.0 for views and own checks read the final layout
# from BUILD/eco and BUILD/finish. The ECO level's results are linked into
# the same layout under $(ECO11), and those rules run there on the patched
# bench and cases, with the ECO level's sign-off report.
ECO11_FINAL := odb def spef v gds
ECO11_LINKS := $(foreach kind,$(ECO11_FINAL),$(ECO11)/route/bce_top.$(kind))

# Hard links keep the route stage's time, which is older than the finishing
# stage's database, so the links are remade only when the content of the
# linked files changes. The stamp then takes the links' time, so that it is
# not newer than them on the next call.
$(ECO11)/eco/links.sha256: $(ECO11)/finish/bce_top.odb FORCE
	$(call stamp,$@,$(ECO11_LINKS),)

$(ECO11)/eco/bce_top.odb: $(ECO11)/eco/links.sha256
	rm -f $(foreach kind,$(ECO11_FINAL),$(ECO11)/eco/bce_top.$(kind))
	for kind in $(ECO11_FINAL); do ln -f $(ECO11)/route/bce_top.$$kind $(ECO11)/eco/bce_top.$$kind; done
	touch -r $@ $<

ECO11_SIGNOFF := $(BUILD)/signoff_eco11

# Parasitics of each corner for the views of release 1.1, extracted by the
# release rules in the level. The hand-off SPEF of each corner takes the
# factor of sign-off's corner, so that the chip top times the block on the
# wires of its sign-off. The level's stamp decides whether to extract again.
ECO11_CORNER_SPEF := $(foreach corner,$(EXTRACT_CORNERS),$(ECO11)/extract/bce_top_$(corner).spef)

$(ECO11_CORNER_SPEF) &: $(ECO11)/eco/bce_top.odb FORCE
	$(ECO11_LEVEL) extract

.PHONY: eco11-extract
eco11-extract: $(ECO11_CORNER_SPEF)

ECO11_LEVEL = $(MAKE) --no-print-directory BUILD=$(ECO11) RTL_DIR=$(ECO11_SRC)/rtl \
    -o $(ECO11)/finish/bce_top.odb -o $(ECO11)/eco/bce_top.odb GATE_SIM_LIST=$(ECO11_SRC)/gate_sim.f \
    POWER_BENCH=$(ECO11_SRC)/tb/bce_tb.sv POWER_PLUSARGS=+cases=$(ECO11_SRC)/tests/cases \
    SIGNOFF_REPORT=$(ECO11_SIGNOFF)/report.json SIGNOFF_NAME=bce_eco11 \
    VIEW_SPEF=$(ECO11)/extract/bce_top_%.spef VIEW_SPEF_FILES="$(ECO11_CORNER_SPEF)" \
    HANDOFF_SPEF=$(ECO11)/views/bce_top_%.spef VIEWS_SPEF=$(ECO11)/views/bce_top_%.spef

# The source lists of the patched bench (bce_tb.f) and of its netlist runs
# (gate_sim.f, which names the package for the bench's ID version), with
# paths into the patched copy
$(ECO11_SRC)/%.f: $(ECO11_SRC)/applied
	sed -e 's|^rtl/|$(ECO11_SRC)/rtl/|' -e 's|^tb/|$(ECO11_SRC)/tb/|' $(ECO11_SRC)/tb/$*.f > $@

.PHONY: eco11-views eco11-own-checks eco11-check-views

# The sub-make takes the linked layout as given, so a new layout clears the
# views and checks written from the old one.
$(ECO11)/views/bce_top.lef: $(ECO11)/eco/bce_top.odb $(ECO11_CORNER_SPEF) flow/views.tcl flow/handoff_sdc.tcl flow/kit.tcl \
                            $(CONSTRAINTS)
	rm -rf $(ECO11)/views
	$(ECO11_LEVEL) views

eco11-views: $(ECO11)/views/bce_top.lef

eco11-own-checks: $(ECO11)/eco/bce_top.odb $(ECO11_SRC)/gate_sim.f
	rm -rf $(ECO11)/checks
	$(ECO11_LEVEL) own-checks
	$(MAKE) --no-print-directory -j 4 eco11-gate-runs
	$(MAKE) --no-print-directory test-eco11-gate-runs

# The design's bench may hold twelve runs, which release 1.0's runs take, so
# sign-off simulates the coalescing runs on the RTL alone. They are run here
# on the synthesized and the final netlist.
ECO11_NEW_RUNS := coalesce coalesce_reset irq_register irq_level irq_timer irq_edges irq_resets irq_traffic
ECO11_GATES    := $(ECO11)/checks/gates
ECO11_GATE_LOGS := $(foreach stage,synth finish,$(foreach run,$(ECO11_NEW_RUNS),$(ECO11_GATES)/$(stage)_$(run).log))

.PHONY: eco11-gate-runs
eco11-gate-runs: $(ECO11_GATE_LOGS)
	@for log in $(ECO11_GATE_LOGS); do \
	    tail -1 $$log | grep -q "^BENCH PASS" || { echo "$$log: FAIL"; exit 1; }; \
	done
	@echo "gate runs: PASS, $(words $(ECO11_NEW_RUNS)) runs on the synthesized and the final netlist"

$(ECO11_GATES)/%.log: $(ECO11_SRC)/gate_sim.f $(CHECKS)/cells.v
	@mkdir -p $(ECO11_GATES)
	stage=$$(echo $* | cut -d_ -f1); run=$$(echo $* | cut -d_ -f2-); \
	$(call SIM,$(ECO11_SRC)/gate_sim.f,bce_tb,1) $(ECO11_SRC)/tb/bce_tb.sv $(ECO11)/$$stage/bce_top.v $(CHECKS)/cells.v \
	    +test=$$run +cases=$(ECO11_SRC)/tests/cases > $@ 2>&1 || true
	@tail -1 $@

eco11-check-views: $(ECO11)/eco/bce_top.odb
	$(ECO11_LEVEL) check-views check-handoff-sdc

# ----------------------------------------------------------------------------
# Model, cases, testbench and early sign-off of release 1.1
# ----------------------------------------------------------------------------
ECO11_RUNS  = $(TEST_RUNS) $(ECO11_NEW_RUNS)

.PHONY: eco11-model-test eco11-check-cases eco11-sim eco11-signoff-function eco11-signoff-early eco11-ci

eco11-model-test: $(ECO11_SRC)/applied
	python3 $(ECO11_SRC)/model/test_model.py

eco11-check-cases: $(ECO11_SRC)/applied
	rm -rf $(ECO11)/cases
	python3 $(ECO11_SRC)/model/gen_cases.py --out $(ECO11)/cases > /dev/null
	@for file in $(ECO11)/cases/*; do \
	    cmp -s $$file $(ECO11_SRC)/tests/cases/$$(basename $$file) || { echo "patched case $$(basename $$file) is stale"; exit 1; }; \
	done
	@echo "the patched cases equal the patched model's output"

eco11-sim: $(ECO11_SRC)/bce_tb.f
	@mkdir -p $(ECO11)/sim
	@for run in $(ECO11_RUNS); do \
	    $(call SIM,$(ECO11_SRC)/bce_tb.f,bce_tb,1) +test=$$run +cases=$(ECO11_SRC)/tests/cases > $(ECO11)/sim/$$run.log 2>&1; \
	    tail -1 $(ECO11)/sim/$$run.log | grep -q "^BENCH PASS" || { echo "$$run: FAIL"; exit 1; }; \
	    echo "$$run: PASS"; \
	done

# The coalescing runs alone, which the faults of the new logic must fail
.PHONY: eco11-sim-coalescing
eco11-sim-coalescing:
	$(MAKE) --no-print-directory eco11-sim ECO11_RUNS="$(ECO11_NEW_RUNS)"

eco11-signoff-function: $(ECO11_SRC)/applied
	signoff run signoff/bce_eco11.toml --only lock,design,bench,coverage,mutants --out $(ECO11)/signoff-function -j $(THREADS)

eco11-signoff-early: $(ECO11)/synth/bce_top.v
	signoff run signoff/bce_eco11.toml --early $(ECO11)/synth/bce_top.v --out $(ECO11)/signoff-early

eco11-ci: eco11-model-test eco11-check-cases eco11-sim eco11-signoff-function eco11-signoff-early \
          eco11-prove-timer test-eco11-prove-timer

# ----------------------------------------------------------------------------
# Holdoff timer of release 1.1, by proof
# ----------------------------------------------------------------------------
# The register unit of the patched copy, with the properties of
# eco/formal/coalesce_timer_props.sv bound into it: the split timer equals a
# plain 24-bit one, its carry is 1 exactly at 255, and it stays at 0 while no
# record is counted. TIMER_REGS names the unit's source.
ECO11_FORMAL := $(ECO11)/formal
TIMER_REGS   ?= $(ECO11_SRC)/rtl/bce_regs.sv

.PHONY: eco11-prove-timer test-eco11-prove-timer
eco11-prove-timer: $(ECO11_SRC)/applied
	@mkdir -p $(ECO11_FORMAL)
	sed -e 's|^ECO11_SRC/rtl/bce_regs.sv$$|$(abspath $(TIMER_REGS))|' -e 's|^ECO11_SRC/|$(abspath $(ECO11_SRC))/|' \
	    -e 's|^eco/|$(CURDIR)/eco/|' eco/formal/coalesce_timer.sby > $(ECO11_FORMAL)/coalesce_timer.sby
	@$(call prove,eco11-prove-timer: $(TIMER_REGS),$(ECO11_FORMAL)/timer,$(ECO11_FORMAL)/coalesce_timer.sby)

# A carry taken at 253 and a timer that runs without a counted record must
# each fail their own property. The timer fault fails from reset (a trace of
# 4 steps); the carry fault fails the induction step, since a trace from
# reset would need 253 cycles, beyond the proof's depth.
test-eco11-prove-timer: $(ECO11_SRC)/applied
	@mkdir -p $(ECO11_FORMAL)/bad
	@for fault in carry_early:carry_at_255 timer_free:timer_idle_without_records; do \
	    name=$${fault%%:*}; property=$${fault##*:}; \
	    mkdir -p $(ECO11_FORMAL)/bad/$$name/src; \
	    sed -f eco/formal/$$name.sed $(TIMER_REGS) > $(ECO11_FORMAL)/bad/$$name/src/bce_regs.sv; \
	    ! cmp -s $(TIMER_REGS) $(ECO11_FORMAL)/bad/$$name/src/bce_regs.sv || { echo "$$name.sed changed nothing"; exit 1; }; \
	    if $(MAKE) --no-print-directory eco11-prove-timer TIMER_REGS=$(ECO11_FORMAL)/bad/$$name/src/bce_regs.sv \
	        ECO11_FORMAL=$(ECO11_FORMAL)/bad/$$name > $(ECO11_FORMAL)/bad/$$name.log 2>&1; then \
	        echo "timer proof passed $$name"; exit 1; fi; \
	    grep -q "failed assertion .*u_timer_props.$$property" $(ECO11_FORMAL)/bad/$$name.log || \
	        { cat $(ECO11_FORMAL)/bad/$$name.log; echo "timer proof failed $$name for another reason"; exit 1; }; \
	    echo "timer proof rejects $$name at $$property, as it should"; \
	done

# Release 1.0's final netlist has no coalescing, and the runs must say so.
.PHONY: test-eco11-gate-runs
test-eco11-gate-runs: $(ECO11_SRC)/gate_sim.f $(CHECKS)/cells.v
	@mkdir -p $(ECO11_GATES)
	$(call SIM,$(ECO11_SRC)/gate_sim.f,bce_tb,1) $(ECO11_SRC)/tb/bce_tb.sv $(BUILD)/finish/bce_top.v $(CHECKS)/cells.v \
	    +test=irq_level > $(ECO11_GATES)/release_irq_level.log 2>&1 || true
	@! tail -1 $(ECO11_GATES)/release_irq_level.log | grep -q "^BENCH PASS" || \
	    { echo "gate runs passed release 1.0's netlist"; exit 1; }
	@grep -q "LEVEL 4, HOLDOFF 0: access of 048: bresp 2, expected 0" $(ECO11_GATES)/release_irq_level.log || \
	    { tail -5 $(ECO11_GATES)/release_irq_level.log; echo "gate runs failed for another reason"; exit 1; }
	@echo "gate runs reject release 1.0's netlist, as they should"

# ----------------------------------------------------------------------------
# Picture of release 1.1
# ----------------------------------------------------------------------------
$(ECO11)/eco/bce_top.png: $(ECO11)/eco/bce_top.odb flow/image.tcl
	BCE_DEF=$(ECO11)/eco/bce_top.def BCE_IMAGE=$@ openroad -exit flow/image.tcl > $(ECO11)/eco/image.log 2>&1

doc/bce_eco11_routed.png: $(ECO11)/eco/bce_top.png
	convert $< -resize 480x -colors 32 $@
