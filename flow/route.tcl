# ============================================================================
# route.tcl  Global and detailed routing, repair and fill
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/wires.tcl
source flow/corners.tcl
source flow/constraints.tcl
source flow/clocks.tcl
source flow/routed.tcl
set build $::env(BCE_BUILD)

read_db $build/cts/bce_top.odb
set ::clock_tree_built 1
read_constraints constraints/bce_flow.sdc
set_propagated_clock [all_clocks]
set_stage_wires {slow fast}
if {$::env(BCE_TIMER_SETTINGS) ne ""} { source $::env(BCE_TIMER_SETTINGS) }
set_dont_use $repair_dont_use
file mkdir $build/route
file delete $build/route/bce_top.gds

proc report_slack {label} {
    foreach scene {slow fast} {
        puts [format "route: %s, %s setup %.3f ns (TNS %.3f), hold %.3f ns" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Metal2 carries most pin access, so the router is kept well clear of filling
# it, and Metal3 less so.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $build/route/congestion.rpt
if {$route_guides} { write_guides $build/route/global.guide }
estimate_parasitics -global_routing
report_slack "global route"

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# The clock wires are now known, and the large clk_core tree comes out later
# than at placement, so clk_axi is balanced to it again.
global_route -start_incremental
balance_clk_axi -global_routing
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "repaired"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
route_detail $build/route/drc.rpt

# ----------------------------------------------------------------------------
# Fill and reports on extracted wires
# ----------------------------------------------------------------------------
write_routed $build/route
extract_wires $build/route/bce_top.spef
report_slack "extracted"
report_routed $build/route

write_clock_figures $build/route/clocks.rpt
puts [read [open $build/route/clocks.rpt]]
