# ============================================================================
# eco11_route.tcl  Incremental route, fill and extraction of the ECO
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/constraints.tcl
source flow/clocks.tcl
source flow/eco11_common.tcl
set build $::env(BCE_BUILD)
set stage $build/eco11/route

read_db $build/eco11/insert/bce_top.odb
set ::clock_tree_built 1
read_constraints constraints/bce_flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use
file mkdir $stage
file delete $stage/bce_top.gds

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route of the changed nets
# ----------------------------------------------------------------------------
# The insertion stage lists every net whose pins changed or moved. Their old
# wires go, and the incremental route lays only them.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set channel [open $build/eco11/insert/changed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel
set rerouted 0
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco11_route: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $stage/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------
proc route_detail {report} {
    detailed_route -output_drc $report \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] \
        -verbose 1
}
route_detail $stage/drc.rpt
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement -verbose
    route_detail $stage/drc.rpt
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------
# The new holdoff counter is a 24-bit ripple carry, which missed setup by up
# to 0.14 ns on extracted wires after meeting it on estimates. Release cells
# stay locked and held, and so do the release nets that kept their pins.
set channel [open $build/eco11/insert/new_cells.txt]
set new_cells {}
foreach name [split [string trim [read $channel]] \n] { dict set new_cells $name 1 }
close $channel
set changed_nets {}
foreach name $changed { dict set changed_nets $name 1 }

set held_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]]} continue
    lappend held_cells [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $changed_nets [$net getName]]} continue
    if {[string match eco11_* [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set layers [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]
source $::env(PNR_ROUTED_REPAIR)
repair_on_extraction $rules 0.05 {-skip_cell_moves} \
    [list -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin] $layers

foreach entry $held_cells {
    lassign $entry inst status touch
    $inst setPlacementStatus $status
    $inst setDoNotTouch $touch
}
foreach net $held_nets { $net setDoNotTouch 0 }
route_detail $stage/drc.rpt
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement -verbose
    route_detail $stage/drc.rpt
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

set channel [open $stage/drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} [read $channel]]]
close $channel
puts "eco11_route: $violations router violations"

write_db  $stage/bce_top.odb
write_def $stage/bce_top.def
write_verilog $stage/bce_top.v

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $stage/bce_top.spef
read_spef  $stage/bce_top.spef
report_slack eco11_route "extracted"
puts "eco11_route: [count_violators] slew and fanout violators"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $stage/paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -scene fast >> $stage/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
check_antennas
report_design_area

set channel [open $build/eco11/insert/scan_links.txt]
set worst ""
foreach name [split [string trim [read $channel]] \n] {
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -scene fast] 0]
    set slack [expr {[$path slack] * 1e9}]
    puts [format "eco11_route: scan link into %s, fast hold %.3f ns" $name $slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
close $channel
puts [format "eco11_route: new scan links, worst fast hold %.3f ns" $worst]

write_clock_figures $stage/clocks.rpt
puts [read [open $stage/clocks.rpt]]
