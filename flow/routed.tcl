# ============================================================================
# routed.tcl  Detailed route, writes and reports of a routed stage
# ============================================================================

proc route_detail {report} {
    detailed_route -output_drc $report \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] 1] \
        -verbose 1
}

proc write_routed {dir} {
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose

    write_db  $dir/bce_top.odb
    write_def $dir/bce_top.def
    write_verilog $dir/bce_top.v
}

proc report_routed {dir} {
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
        > $dir/paths.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -scene fast >> $dir/paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
    check_antennas
    report_design_area
}
