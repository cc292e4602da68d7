# ============================================================================
# views.mk  Check of the hand-off views against the routed block
# ============================================================================

.PHONY: check-views test-check-views

VIEWS         ?= $(BUILD)/views
VIEWS_CHECKS  ?= $(BUILD)/checks/views
VIEWS_CORNERS := slow typ fast
VIEWS_LEF     ?= $(VIEWS)/bce_top.lef
VIEWS_LIBERTY ?= $(VIEWS)
VIEWS_LOG     ?= $(VIEWS_CHECKS)/check.log
# The handed parasitics, with % for the corner where each has its own
VIEWS_SPEF    ?= $(VIEWS)/bce_top_%.spef

# $(call views_session,TOOL,STEP,LOG,EXTRA_ENVIRONMENT)
views_session = BCE_VIEWS=$(VIEWS) BCE_VIEWS_OUT=$(VIEWS_CHECKS) BCE_VIEWS_STEP=$(2) $(4) \
    $(1) -no_splash -threads 1 -exit scripts/check_views.tcl > $(3) 2>&1

# ----------------------------------------------------------------------------
# Constraints of both sessions
# ----------------------------------------------------------------------------
# The hand-off function-mode file without its driving cells, and with the
# port delays counted from the clock ports, since the model session has no
# register pin to refer them to.
$(VIEWS_CHECKS)/ports.sdc: $(VIEWS)/bce_top_func.sdc
	@mkdir -p $(VIEWS_CHECKS)
	sed -e '/^ *set_driving_cell /d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' $< > $@
	@! grep -q "reference_pin\|set_driving_cell" $@ || { echo "views: $@ still holds a reference pin or driving cell"; false; }

# ----------------------------------------------------------------------------
# Flat timing of the routed block, one corner a session
# ----------------------------------------------------------------------------
$(VIEWS_CHECKS)/flat_%.txt: $(VIEWS)/bce_top.v $(VIEWS_SPEF) $(VIEWS_CHECKS)/ports.sdc scripts/check_views.tcl flow/kit.tcl
	@mkdir -p $(VIEWS_CHECKS)
	$(call views_session,sta,flat,$(VIEWS_CHECKS)/flat_$*.log,BCE_CORNER=$* BCE_VIEWS_SPEF=$(subst %,$*,$(VIEWS_SPEF))) || { tail -5 $(VIEWS_CHECKS)/flat_$*.log; false; }
	@test -s $@ || { echo "views: no flat timing at $*"; false; }

# ----------------------------------------------------------------------------
# Views as the chip top reads them
# ----------------------------------------------------------------------------
check-views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/flat_$(corner).txt)
	@$(call views_session,openroad,check,$(VIEWS_LOG),BCE_VIEWS_LEF=$(VIEWS_LEF) BCE_VIEWS_LIBERTY=$(VIEWS_LIBERTY)); \
	    status=$$?; grep "^views: \|^FIGURE\|^Error" $(VIEWS_LOG); exit $$status

# A typical model without the setup arc of adc_valid, and an abstract with
# adc_valid on the east edge, must each fail with their own finding.
test-check-views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECKS)/flat_$(corner).txt)
	@mkdir -p $(VIEWS_CHECKS)/bad_liberty $(VIEWS_CHECKS)/bad_lef
	cp $(VIEWS)/bce_top_slow.lib $(VIEWS)/bce_top_fast.lib $(VIEWS_CHECKS)/bad_liberty/
	awk -f tests/cases/views_drop_setup.awk $(VIEWS)/bce_top_typ.lib > $(VIEWS_CHECKS)/bad_liberty/bce_top_typ.lib
	sed -f tests/cases/views_pin_east.sed $(VIEWS_LEF) > $(VIEWS_CHECKS)/bad_lef/bce_top.lef
	@! cmp -s $(VIEWS)/bce_top_typ.lib $(VIEWS_CHECKS)/bad_liberty/bce_top_typ.lib || { echo "views_drop_setup.awk changed nothing"; false; }
	@! cmp -s $(VIEWS_LEF) $(VIEWS_CHECKS)/bad_lef/bce_top.lef || { echo "views_pin_east.sed changed nothing"; false; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views VIEWS_LIBERTY=$(VIEWS_CHECKS)/bad_liberty \
	    VIEWS_LOG=$(VIEWS_CHECKS)/bad_liberty_check.log \
	    > $(VIEWS_CHECKS)/bad_liberty.log 2>&1; then \
	    echo "views check passed a model without a setup arc"; exit 1; fi
	@grep -q "FAIL  liberty typ: no setup arc from clk_core to adc_valid" $(VIEWS_CHECKS)/bad_liberty.log || \
	    { cat $(VIEWS_CHECKS)/bad_liberty.log; echo "views check failed the model for another reason"; exit 1; }
	@echo "views check rejects the model without the setup arc of adc_valid, as it should"
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views VIEWS_LEF=$(VIEWS_CHECKS)/bad_lef/bce_top.lef \
	    VIEWS_LOG=$(VIEWS_CHECKS)/bad_lef_check.log \
	    > $(VIEWS_CHECKS)/bad_lef.log 2>&1; then \
	    echo "views check passed a pin on the wrong edge"; exit 1; fi
	@grep -q "FAIL  edge: adc_valid lies on the east edge, not the west edge" $(VIEWS_CHECKS)/bad_lef.log || \
	    { cat $(VIEWS_CHECKS)/bad_lef.log; echo "views check failed the abstract for another reason"; exit 1; }
	@echo "views check rejects adc_valid on the east edge, as it should"
	sed -f tests/cases/views_gate_area.sed $(VIEWS_LEF) > $(VIEWS_CHECKS)/bad_lef/bce_top_gate_area.lef
	@! cmp -s $(VIEWS_LEF) $(VIEWS_CHECKS)/bad_lef/bce_top_gate_area.lef || { echo "views_gate_area.sed changed nothing"; false; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-views \
	    VIEWS_LEF=$(VIEWS_CHECKS)/bad_lef/bce_top_gate_area.lef VIEWS_LOG=$(VIEWS_CHECKS)/bad_gate_area_check.log \
	    > $(VIEWS_CHECKS)/bad_gate_area.log 2>&1; then \
	    echo "views check passed a gate area that no cell has"; exit 1; fi
	@grep -q "FAIL  antenna: adc_valid ANTENNAGATEAREA 9.9990 um2" $(VIEWS_CHECKS)/bad_gate_area.log || \
	    { cat $(VIEWS_CHECKS)/bad_gate_area.log; echo "views check failed the gate area for another reason"; exit 1; }
	@echo "views check rejects the wrong gate area of adc_valid, as it should"
