# ============================================================================
# bce4.mk  Four-lag derivative bce4, built through the release flow
# ============================================================================

.PHONY: bce4 bce4-src bce4-synth bce4-place bce4-route bce4-views bce4-lec bce4-check-floorplan \
        bce4-model-test bce4-sim bce4-signoff-function bce4-signoff-early bce4-ci

BCE4        := $(BUILD)/bce4
BCE4_SRC    := $(BCE4)/src
BCE4_LAGS   := 4
BCE4_RTL    := $(patsubst $(RTL_DIR)/%,$(BCE4_SRC)/rtl/%,$(RTL_FILES))
BCE4_SIGNOFF := $(BUILD)/signoff_bce4

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The release sources with NUM_LAGS set in the package of the copy, and the
# TRACK interrupt of eco/a1.patch. The copy's model reads the lag count from
# that package and writes the four-lag cases, which the patch then edits.
SOURCE_TREE := rtl tb model tests design.json
BCE4_PATCH  := eco/a1.patch

$(BCE4_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(shell find $(SOURCE_TREE) -type f | sort) $(BCE4_PATCH) scripts/eco11_design.py,NUM_LAGS $(BCE4_LAGS))

$(BCE4_SRC)/applied: $(BCE4_SRC)/inputs.sha256
	rm -rf $(addprefix $(BCE4_SRC)/,$(SOURCE_TREE)) $@
	cp -r $(SOURCE_TREE) $(BCE4_SRC)/
	sed -i 's/^\(  parameter int NUM_LAGS *= \)3;$$/\1$(BCE4_LAGS);/' $(BCE4_SRC)/rtl/bce_pkg.sv
	@grep -q "^  parameter int NUM_LAGS *= $(BCE4_LAGS);$$" $(BCE4_SRC)/rtl/bce_pkg.sv || \
	    { echo "bce4: NUM_LAGS was not set in the package copy"; false; }
	python3 $(BCE4_SRC)/model/gen_cases.py --out $(BCE4_SRC)/tests/cases > $(BCE4_SRC)/cases.log
	cd $(BCE4_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(BCE4_PATCH) > patch.log
	@! find $(BCE4_SRC) -name '*.rej' -o -name '*.orig' | grep . || { echo "bce4: the patch left rejects"; false; }
	python3 scripts/eco11_design.py $(BCE4_SRC)
	touch $@

$(BCE4_RTL): $(BCE4_SRC)/applied

bce4-src: $(BCE4_SRC)/applied

# The source lists of the bench and of its netlist runs, with paths into the copy
$(BCE4_SRC)/%.f: $(BCE4_SRC)/applied
	sed -e 's|^rtl/|$(BCE4_SRC)/rtl/|' -e 's|^tb/|$(BCE4_SRC)/tb/|' $(BCE4_SRC)/tb/$*.f > $@

# ----------------------------------------------------------------------------
# The level
# ----------------------------------------------------------------------------
# The release rules run under BCE4 on the copy's RTL. BCE_LEVEL_SETTINGS
# names the settings that the derivative's layout stages take in place of
# the release's, and joins the inputs of every stage.
# The views and the checks take the parasitics of each corner, which the
# release rules extract from the final layout (scripts/checks.mk).
BCE4_CORNER_SPEF = $(foreach corner,$(EXTRACT_CORNERS),$(BCE4)/extract/bce_top_$(corner).spef)
BCE4_LEVEL = $(MAKE) --no-print-directory BUILD=$(BCE4) RTL_DIR=$(BCE4_SRC)/rtl \
    LEVEL_SETTINGS=flow/bce4.tcl TIMER_SETTINGS=$(PNR_SIGNOFF_TIMING) GATE_SIM_LIST=$(BCE4_SRC)/gate_sim.f \
    POWER_BENCH=$(BCE4_SRC)/tb/bce_tb.sv POWER_PLUSARGS=+cases=$(BCE4_SRC)/tests/cases \
    SIGNOFF_REPORT=$(BCE4_SIGNOFF)/report.json SIGNOFF_NAME=bce4 \
    VIEW_SPEF=$(BCE4)/extract/bce_top_%.spef VIEW_SPEF_FILES="$(BCE4_CORNER_SPEF)" \
    HANDOFF_SPEF=$(BCE4)/views/bce_top_%.spef VIEWS_SPEF=$(BCE4)/views/bce_top_%.spef \
    POWER_SPEF=$(BCE4)/extract/bce_top_typ.spef

bce4-synth: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) synth

bce4-place: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) place

bce4-route: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) route

bce4: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) finish

bce4-lec: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) lec

bce4-check-floorplan: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) check-floorplan
include scripts/bce4_bench.mk

# ----------------------------------------------------------------------------
# Hand-off views and checks
# ----------------------------------------------------------------------------
.PHONY: bce4-extract bce4-own-checks bce4-check-views bce4-spares bce4-slack-table bce4-wire-table bce4-signoff

bce4-extract: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) extract

# The views, with the list of spare cells for a later metal-only fix
bce4-views: bce4-extract
	$(BCE4_LEVEL) views
	$(MAKE) --no-print-directory bce4-spares

bce4-spares: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) finish
	@mkdir -p $(BCE4)/views
	python3 scripts/spares.py $(BCE4)/eco/bce_top.def --expect $$(sed -n 's/^set spare_groups *\([0-9]*\)$$/\1/p' flow/bce4.tcl) \
	    > $(BCE4)/views/bce_top_spares.txt || { tail -3 $(BCE4)/views/bce_top_spares.txt; false; }
	@grep "^FIGURE spares_total\|^spares:" $(BCE4)/views/bce_top_spares.txt

bce4-own-checks: bce4-extract $(BCE4_SRC)/gate_sim.f
	$(BCE4_LEVEL) own-checks

bce4-check-views: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) check-views check-handoff-sdc

# The views check's own failing cases, on bce4's views
.PHONY: test-bce4-check-views
test-bce4-check-views: $(BCE4_SRC)/applied
	$(BCE4_LEVEL) test-check-views

# ----------------------------------------------------------------------------
# Flow against sign-off
# ----------------------------------------------------------------------------
# The final netlist is timed endpoint by endpoint in the layout tool on the
# flow's own parasitics of the corner, and in the timer on sign-off's, at
# slow-corner setup and fast-corner hold (scripts/slack_table.tcl, .py).
BCE4_SLACK := $(BCE4)/checks/slack

bce4-slack-table: $(BCE4_SRC)/applied
	@mkdir -p $(BCE4_SLACK)
	@for pair in slow:setup fast:hold; do \
	    corner=$${pair%%:*}; check=$${pair##*:}; \
	    signoff_spef=$$(ls $(BCE4_SIGNOFF)/parasitics/$${corner}_*.spef) || exit 1; \
	    mkdir -p $(BCE4_SLACK)/flow_$$check; \
	    BCE_NETLIST=$(BCE4)/eco/bce_top.v BCE_SPEF=$(BCE4)/eco/bce_top_$$corner.spef BCE_CORNER=$$corner BCE_CHECK=$$check \
	        BCE_OUT=$(BCE4_SLACK)/flow_$$check.txt BCE_TIMER_SETTINGS=$(PNR_SIGNOFF_TIMING) $(call PNR,$(BCE4_SLACK)/flow_$$check,scripts/slack_table.tcl) || exit 1; \
	    BCE_NETLIST=$(BCE4_SIGNOFF)/layout/final.v BCE_SPEF=$$signoff_spef BCE_CORNER=$$corner BCE_CHECK=$$check \
	        BCE_OUT=$(BCE4_SLACK)/signoff_$$check.txt sta -no_splash -exit -threads $(THREADS) scripts/slack_table.tcl \
	        > $(BCE4_SLACK)/signoff_$$check.log 2>&1 || { tail -5 $(BCE4_SLACK)/signoff_$$check.log; exit 1; }; \
	    python3 scripts/slack_table.py $$check $(BCE4_SLACK)/flow_$$check.txt $(BCE4_SLACK)/signoff_$$check.txt \
	        | tee $(BCE4_SLACK)/$$check.txt || exit 1; \
	done

# The slow-corner capacitance that the slack table times, net by net
bce4-wire-table: $(BCE4_SRC)/applied
	@mkdir -p $(BCE4_SLACK)
	@signoff_spef=$$(ls $(BCE4_SIGNOFF)/parasitics/slow_*.spef) || exit 1; \
	    python3 scripts/wire_table.py $(BCE4)/eco/bce_top_slow.spef $$signoff_spef > $(BCE4_SLACK)/wires.txt; \
	    status=$$?; cat $(BCE4_SLACK)/wires.txt; exit $$status

# ----------------------------------------------------------------------------
# Released layout, byte for byte
# ----------------------------------------------------------------------------
# A later metal fix of bce4 starts from its released layout. BCE4_LAYOUT_SUMS
# holds the checksums of its floorplan, placed and final DEF, final netlist
# and GDS, written by make bce4-layout-sums on the build of run r23.
BCE4_LAYOUT_SUMS  := tests/cases/bce4_layout.sha256
BCE4_LAYOUT_FILES := floorplan/bce_top.def place/bce_top.def eco/bce_top.def finish/bce_top.v eco/bce_top.gds

.PHONY: check-bce4-layout test-check-bce4-layout bce4-layout-sums
check-bce4-layout: bce4
	cd $(BCE4) && sha256sum --strict -c $(CURDIR)/$(BCE4_LAYOUT_SUMS)

bce4-layout-sums: bce4
	cd $(BCE4) && sha256sum $(BCE4_LAYOUT_FILES) > $(CURDIR)/$(BCE4_LAYOUT_SUMS)

# A final DEF with one spare cell moved by a site must fail the check.
BCE4_LAYOUT_BAD := $(BUILD)/bce4_layout_bad

test-check-bce4-layout: bce4
	rm -rf $(BCE4_LAYOUT_BAD)
	@for file in $(BCE4_LAYOUT_FILES); do mkdir -p $(BCE4_LAYOUT_BAD)/$$(dirname $$file); cp $(BCE4)/$$file $(BCE4_LAYOUT_BAD)/$$file; done
	sed -i 's/^\(    - spare_00_nand2_2_0 sg13g2_nand2_2 + FIXED ( \)926880 /\1927360 /' $(BCE4_LAYOUT_BAD)/eco/bce_top.def
	@! cmp -s $(BCE4)/eco/bce_top.def $(BCE4_LAYOUT_BAD)/eco/bce_top.def || { echo "the spare cell was not moved"; false; }
	@if (cd $(BCE4_LAYOUT_BAD) && sha256sum --strict -c $(CURDIR)/$(BCE4_LAYOUT_SUMS)) > $(BCE4_LAYOUT_BAD).log 2>&1; then \
	    echo "bce4 layout check passed a moved cell"; exit 1; fi
	@grep -q "^eco/bce_top.def: FAILED$$" $(BCE4_LAYOUT_BAD).log || \
	    { cat $(BCE4_LAYOUT_BAD).log; echo "bce4 layout check failed for another reason"; exit 1; }
	@echo "bce4 layout check rejects the moved spare cell, as it should"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
BCE4_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

bce4-signoff:
	signoff run signoff/bce4.toml --out $(BCE4_SIGNOFF) -j $(SIGNOFF_JOBS) $(BCE4_SIGNOFF_FLAGS) > $(BUILD)/signoff_bce4.log 2>&1; \
	    status=$$?; tail -3 $(BUILD)/signoff_bce4.log; exit $$status

# ----------------------------------------------------------------------------
# Pin edges and order against the release
# ----------------------------------------------------------------------------
.PHONY: bce4-check-pins test-bce4-check-pins
bce4-check-pins:
	@mkdir -p $(BCE4)/checks
	python3 scripts/pin_order.py $(BCE4)/views/bce_top.lef views/bce_top.lef > $(BCE4)/checks/pins.txt; \
	    status=$$?; grep "^FIGURE\|^pin_order" $(BCE4)/checks/pins.txt; exit $$status

# An abstract with adc_valid on the east edge must fail.
test-bce4-check-pins:
	@mkdir -p $(BCE4)/checks
	sed -f tests/cases/views_pin_east.sed $(BCE4)/views/bce_top.lef > $(BCE4)/checks/pin_east.lef
	@if python3 scripts/pin_order.py $(BCE4)/checks/pin_east.lef views/bce_top.lef > $(BCE4)/checks/pin_east.txt; then \
	    echo "pin order check passed adc_valid on the east edge"; exit 1; fi
	@grep -q "^pin_order: FAIL east edge differs from the reference: adc_valid not on it there$$" $(BCE4)/checks/pin_east.txt || \
	    { tail -3 $(BCE4)/checks/pin_east.txt; echo "pin order check failed for another reason"; exit 1; }
	@echo "pin order check rejects adc_valid on the east edge, as it should"

# ----------------------------------------------------------------------------
# Picture of bce4
# ----------------------------------------------------------------------------
$(BCE4)/eco/bce_top.png: $(BCE4)/eco/bce_top.odb flow/image.tcl
	BCE_DEF=$(BCE4)/eco/bce_top.def BCE_IMAGE=$@ openroad -exit flow/image.tcl > $(BCE4)/eco/image.log 2>&1

doc/bce4_routed.png: $(BCE4)/eco/bce_top.png
	convert $< -resize 480x -colors 32 $@
include scripts/bce4_route.mk
