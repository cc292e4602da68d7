# ============================================================================
# eco.tcl  Repair on the extracted wires of the routed block
# ============================================================================
# Repair before detailed routing works on estimated wires. Nets that the
# router then lays long, such as a scan hop between units, can come out over
# the slew limit. This stage times the routed block on the routing stage's
# extraction, repairs what fails there, and routes again only the nets whose
# pins were added, resized or moved.

source flow/settings.tcl
source flow/libraries.tcl
source flow/wires.tcl
source flow/corners.tcl
source flow/constraints.tcl
source flow/clocks.tcl
source flow/routed.tcl
set build $::env(BCE_BUILD)

read_db $build/route/bce_top.odb
set ::clock_tree_built 1
read_constraints constraints/bce_flow.sdc
set_propagated_clock [all_clocks]
set_stage_wires {slow fast}
if {$::env(BCE_TIMER_SETTINGS) ne ""} { source $::env(BCE_TIMER_SETTINGS) }
set_dont_use $repair_dont_use
file mkdir $build/eco
file delete $build/eco/bce_top.gds

# Sign-off's fast-corner hold came within 15 ps of this extraction's on the
# routed block, so the last hold repair keeps a smaller margin than the
# repair on estimated wires.
set eco_hold_margin 0.05

proc report_slack {label} {
    foreach scene {slow fast} {
        puts [format "eco: %s, %s setup %.3f ns (TNS %.3f), hold %.3f ns" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

proc count_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_fanout -violators }
    llength [regexp -all -inline {VIOLATED} $text]
}

# Each net as the sorted list of its pins with their cells' masters, places
# and orientations. A net whose list changes gets routed again.
proc net_signatures {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Timing on the extracted wires
# ----------------------------------------------------------------------------
read_wires $build/route/bce_top.spef
report_slack "before repair"
puts "eco: [count_violators] slew and fanout violators before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [net_signatures]
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# The clock trims of flow/clocks.tcl, on the extracted tree. The port budgets
# follow the registers' mean clock arrival, so the constraints are read again.
trim_clk_axi
trim_sram_leads
read_constraints constraints/bce_flow.sdc
set_propagated_clock [all_clocks]
report_slack "after the clock trims"

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

proc destroy_changed_wires {before} {
    set block [ord::get_db_block]
    set rerouted 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"
}
destroy_changed_wires $before
global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route, antennas, fill, the written database and its reports
# ----------------------------------------------------------------------------
# The first round and each further round end alike: the changed nets are
# routed in detail, antennas repaired, the rows filled, the database written,
# and the wires extracted and reported under the round's label.
proc finish_round {slack_label violators_label} {
    set build $::build
    route_detail $build/eco/drc.rpt
    if {[check_antennas]} {
        repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
        check_placement -verbose
        route_detail $build/eco/drc.rpt
    }

    write_routed $build/eco
    extract_wires $build/eco/bce_top.spef
    report_slack $slack_label
    puts "eco: [count_violators] slew and fanout violators $violators_label"
    report_routed $build/eco
}
finish_round "extracted" "after repair"

# ----------------------------------------------------------------------------
# Further rounds
# ----------------------------------------------------------------------------
# A buffer that repair adds can leave a net that the router then lays around
# an SRAM, long enough to miss its slew limit on the new extraction. While
# such nets remain, up to two more rounds repair and route them again, and
# the results are written anew.
set round 0
while {[count_violators] && $round < 2} {
    incr round
    set before [net_signatures]
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    detailed_placement
    check_placement -verbose
    destroy_changed_wires $before
    global_route -end_incremental -congestion_report_file $build/eco/congestion.rpt
    finish_round "round $round" "after round $round"
}

write_clock_figures $build/eco/clocks.rpt
puts [read [open $build/eco/clocks.rpt]]
