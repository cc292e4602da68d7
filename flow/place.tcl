# ============================================================================
# place.tcl  Global placement, scan stitching, repair, legalization
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/wires.tcl
source flow/constraints.tcl
set build $::env(BCE_BUILD)

read_db $build/pdn/bce_top.odb
read_constraints constraints/bce_flow.sdc
set_stage_wires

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

# Spare flops join the chains, so they come before the stitch.
if {$spare_groups} {
    source flow/spares.tcl
    add_spare_flops
}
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
# Constant nets
# A constant net is not timed, so nothing holds its slew: a tie cell behind a
# chain of buffers and inverters, 500 um from its loads, reached 1.3 ns at
# sign-off. Each buffer or inverter on a tie net is replaced by a tie of the
# value it gives, and each load then gets a tie of its own.
proc tie_value {inst} {
    switch -- [[$inst getMaster] getName] {
        sg13g2_tiehi { return 1 }
        sg13g2_tielo { return 0 }
    }
    return ""
}

proc collapse_tie_chains {} {
    set block [ord::get_db_block]
    set replaced 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
            set input  [$inst findITerm A]
            set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
            set value ""
            foreach iterm [[$input getNet] getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set value [tie_value [$iterm getInst]] }
            }
            if {$value eq ""} continue
            if {$kind eq "inv"} { set value [expr {!$value}] }
            set net      [$output getNet]
            set location [$inst getLocation]
            set name     [$inst getName]
            odb::dbInst_destroy $inst
            set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_tie]
            $tie setLocation {*}$location
            $tie setPlacementStatus PLACED
            [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
            incr replaced
            set changed 1
        }
    }
    foreach inst [$block getInsts] {
        if {[tie_value $inst] eq ""} continue
        set output [$inst findITerm [expr {[tie_value $inst] ? "L_HI" : "L_LO"}]]
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
    puts "place: $replaced buffers and inverters on tie nets replaced by ties"
}
collapse_tie_chains
global_connect

repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO

if {$spare_groups} {
    add_spare_gates
    global_connect
}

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
