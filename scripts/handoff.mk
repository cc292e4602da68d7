# ============================================================================
# handoff.mk  Hand-off constraints timed against the sign-off slacks
# ============================================================================

.PHONY: check-handoff-sdc test-check-handoff-sdc

# Views as handed to the chip top, and the sign-off they must agree with. The
# full sign-off of make signoff writes its report under build/signoff; the
# record holds the figures of the signed-off run.
HANDOFF_VIEWS   ?= $(BUILD)/views
HANDOFF_SDC_DIR ?= $(HANDOFF_VIEWS)
HANDOFF_MODES   ?= func shift
HANDOFF_CORNERS ?= slow fast
SIGNOFF_REPORT  ?= $(BUILD)/signoff/report.json
SIGNOFF_RECORD  ?= runs/signoff.csv
SIGNOFF_NAME    ?= bce
# The handed parasitics, with % for the corner where each has its own
HANDOFF_SPEF    ?= $(HANDOFF_VIEWS)/bce_top_%.spef

# ----------------------------------------------------------------------------
# Worst slacks of each mode and corner
# ----------------------------------------------------------------------------
# A session passes only with its PASS line and without a warning of the
# timer, which is how an SDC name that matches nothing in the netlist shows.
check-handoff-sdc:
	@mkdir -p $(CHECKS)/handoff
	@status=0; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(CHECKS)/handoff/$${mode}_$$corner.log; \
	    BCE_MODE=$$mode BCE_CORNER=$$corner BCE_HANDOFF_SDC=$(HANDOFF_SDC_DIR)/bce_top_$$mode.sdc \
	    BCE_HANDOFF_NETLIST=$(HANDOFF_VIEWS)/bce_top.v BCE_HANDOFF_SPEF=$(subst %,$$corner,$(HANDOFF_SPEF)) \
	    BCE_SIGNOFF_REPORT=$(SIGNOFF_REPORT) BCE_SIGNOFF_RECORD=$(SIGNOFF_RECORD) BCE_SIGNOFF_NAME=$(SIGNOFF_NAME) \
	        sta -no_splash -exit -threads $(THREADS) scripts/check_handoff_sdc.tcl > $$log 2>&1; \
	    grep "^handoff_sdc: \|^Error\|^Warning" $$log; \
	    grep -q "^handoff_sdc: PASS $$mode $$corner$$" $$log || status=1; \
	    if grep -q "^Warning" $$log; then echo "handoff_sdc: FAIL $$mode $$corner: the timer warned"; status=1; fi; \
	done; done; exit $$status

# The sample inputs arriving 1 ns later must move the slow setup slack out of
# agreement, since the adc_valid paths are within 2 ps of the worst.
test-check-handoff-sdc:
	@mkdir -p $(CHECKS)/handoff_bad
	sed 's/-max 3.6 \[get_ports {adc_i/-max 4.6 [get_ports {adc_i/' $(HANDOFF_SDC_DIR)/bce_top_func.sdc \
	    > $(CHECKS)/handoff_bad/bce_top_func.sdc
	@! cmp -s $(HANDOFF_SDC_DIR)/bce_top_func.sdc $(CHECKS)/handoff_bad/bce_top_func.sdc || \
	    { echo "the sample input delay was not found"; false; }
	@if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-handoff-sdc HANDOFF_SDC_DIR=$(CHECKS)/handoff_bad \
	    HANDOFF_MODES=func HANDOFF_CORNERS=slow CHECKS=$(CHECKS)/handoff_bad > $(CHECKS)/handoff_bad.log 2>&1; then \
	    echo "hand-off check passed late sample inputs"; exit 1; fi
	@grep -q "^handoff_sdc: func slow setup .* differs$$" $(CHECKS)/handoff_bad.log || \
	    { cat $(CHECKS)/handoff_bad.log; echo "hand-off check failed for another reason"; exit 1; }
	@echo "hand-off check rejects the late sample inputs, as it should"
