# ============================================================================
# bce4_route.mk  Global route of bce4 by lag block region
# ============================================================================

.PHONY: bce4-route-regions test-bce4-route-regions

# ----------------------------------------------------------------------------
# Regions at global route
# ----------------------------------------------------------------------------
# The route stage of bce4 keeps the guides of its first global route
# (route_guides in flow/bce4.tcl). The regions come from the placed lag lines.
BCE4_ROUTE_CHECKS  = $(BCE4)/checks/route
BCE4_ROUTE_REGIONS = python3 scripts/route_regions.py $(BCE4)/place/bce_top.def --lags 4 \
    --settings flow/settings.tcl --settings flow/bce4.tcl

bce4-route-regions: bce4-route
	@mkdir -p $(BCE4_ROUTE_CHECKS)
	$(BCE4_ROUTE_REGIONS) $(BCE4)/route/congestion.rpt --guides $(BCE4)/route/global.guide \
	    > $(BCE4_ROUTE_CHECKS)/regions.txt; \
	    status=$$?; grep "^FIGURE\|^route_regions" $(BCE4_ROUTE_CHECKS)/regions.txt; exit $$status

# A congestion report with a line that cannot be read must fail.
test-bce4-route-regions:
	@mkdir -p $(BCE4_ROUTE_CHECKS)
	sed '3s/ usage:/ usage=/' $(BCE4)/route/congestion.rpt > $(BCE4_ROUTE_CHECKS)/congestion_bad.rpt
	@! cmp -s $(BCE4)/route/congestion.rpt $(BCE4_ROUTE_CHECKS)/congestion_bad.rpt || \
	    { echo "the edit of line 3 changed nothing"; false; }
	@if $(BCE4_ROUTE_REGIONS) $(BCE4_ROUTE_CHECKS)/congestion_bad.rpt > $(BCE4_ROUTE_CHECKS)/congestion_bad.txt 2>&1; then \
	    echo "route regions passed an unreadable congestion report"; exit 1; fi
	@grep -q "^route_regions: FAIL .*congestion_bad.rpt line 3 cannot be read as load: comment: capacity:[0-9]* usage=" \
	    $(BCE4_ROUTE_CHECKS)/congestion_bad.txt || \
	    { tail -3 $(BCE4_ROUTE_CHECKS)/congestion_bad.txt; echo "route regions failed for another reason"; exit 1; }
	@echo "route regions rejects the unreadable congestion line, as it should"
