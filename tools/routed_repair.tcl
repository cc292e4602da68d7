# ============================================================================
# routed_repair.tcl  Repair on extracted wires of a routed block
# ============================================================================

# laypnr extracts, repairs, places and routes again for a few rounds, and
# keeps the best round.
proc repair_on_extraction {rules hold_margin repair_args design_args route_args} {
    repair_routed_timing -rounds 3 -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] -repair_args $repair_args \
        -design_args $design_args -route_args $route_args
}
