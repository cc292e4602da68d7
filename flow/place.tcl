# ============================================================================
# place.tcl  Global placement, scan stitching, repair, legalization
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/constraints.tcl
set build $::env(BCE_BUILD)

read_db $build/pdn/bce_top.odb
read_constraints constraints/bce_flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Hold cells are kept for hold repair after the tree, and the plain latch gate
# has no test enable.
set_dont_use {
    sg13g2_dlygate*  sg13g2_lgcp_1  sg13g2_sighold  sg13g2_antennanp
    sg13g2_dlh*  sg13g2_dll*  sg13g2_ebufn_*  sg13g2_einvn_*
    sg13g2_fill_*  sg13g2_decap_*  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

source flow/stitch.tcl

# Every endpoint is timed once the scan inputs are wired.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "place: the constraints leave endpoints or registers untimed"
}

# The chains change the netlist, so the design is placed again with them.
global_placement -timing_driven -density $place_density -incremental

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
# A constant net is not timed, so nothing holds its slew: one tie cell far
# from its loads reached 1.3 ns at sign-off. Each load gets a tie of its own.
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
file mkdir $build/place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/place/paths.rpt
report_worst_slack -max
report_wns
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place/electrical.rpt

write_db  $build/place/bce_top.odb
write_def $build/place/bce_top.def
write_verilog $build/place/bce_top.v
