# ============================================================================
# cts.tcl  Clock trees, reset and scan enable trees, repair
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/wires.tcl
source flow/corners.tcl
source flow/constraints.tcl
source flow/clocks.tcl
set build $::env(BCE_BUILD)

read_db $build/place/bce_top.odb
read_constraints constraints/bce_flow.sdc
set_stage_wires {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the outside sees one
# known load and driver. Repair leaves these in place.
buffer_ports -inputs -outputs

# ----------------------------------------------------------------------------
# Reset and scan enable trees
# ----------------------------------------------------------------------------
# Placement repair buffers these nets into long irregular chains. Each is
# stripped of its buffers and inverters back to its driver and rebuilt as a
# balanced tree: sinks are split by location into at most eight groups a
# level, and each group gets a buffer at its centre. Sinks that took the net
# inverted get a tree of their own behind one inverter.
proc root_net {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/(\w+)$} $name -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} { error "cts: no pin $name" }
        return [[$inst findITerm $pin] getNet]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "cts: no port $name" }
    return [$bterm getNet]
}

# Returns the sinks as {iterm inverted}, disconnected, with the repeaters
# between them and the root removed.
proc strip_repeaters {root} {
    set sinks     {}
    set repeaters {}
    set nets      [list [list $root 0]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        lassign [lindex $nets $i] net inverted
        if {$i > 0 && [llength [$net getBTerms]]} { error "cts: [$net getName] below [$root getName] reaches a port" }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
                lappend repeaters $inst
                set output [expr {$kind eq "buf" ? "X" : "Y"}]
                lappend nets [list [[$inst findITerm $output] getNet] [expr {$inverted ^ ($kind eq "inv")}]]
            } else {
                lappend sinks [list $iterm $inverted]
            }
        }
    }
    foreach sink $sinks { [lindex $sink 0] disconnect }
    foreach inst $repeaters { odb::dbInst_destroy $inst }
    foreach entry [lrange $nets 1 end] { odb::dbNet_destroy [lindex $entry 0] }
    puts [format "cts: %s has %d sinks behind %d buffers and inverters" [$root getName] [llength $sinks] [llength $repeaters]]
    return $sinks
}

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

proc centre {points} {
    set count [expr {double([llength $points])}]
    list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count)}] \
         [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count)}]
}

proc add_repeater {master_name location input name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    lappend ::tree_cells $name
    set output [odb::dbNet_create $block ${name}_net]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { [$inst findITerm [$mterm getName]] connect $output }
    }
    return $output
}

# Splits the sinks along the wider side of their box, in proportion to the
# group counts on either side of the cut.
proc split_groups {sinks count} {
    if {$count == 1} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $sinks]
    set first  [expr {$count / 2}]
    set cut    [expr {round(double([llength $sorted]) * $first / $count)}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [split_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

# Wires longer than the span get repeaters at even steps on the way.
proc grow_tree {net from sinks prefix {limit 0}} {
    global tree_fanout tree_leaf_buffer tree_branch_buffer tree_span tree_count
    if {!$limit} { set limit $tree_fanout }
    if {[llength $sinks] <= $limit} {
        foreach sink $sinks { [lindex $sink 2] connect $net }
        return
    }
    set capacity 1
    while {$capacity * $limit < [llength $sinks]} { set capacity [expr {$capacity * $tree_fanout}] }
    set count [expr {([llength $sinks] + $capacity - 1) / $capacity}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach group [split_groups $sinks $count] {
        set to [centre $group]
        set length [expr {(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) / double($dbu)}]
        set steps [expr {int($length / $tree_span) + 1}]
        set input $net
        for {set step 1} {$step < $steps} {incr step} {
            set at [lmap start $from end $to { expr {round($start + ($end - $start) * double($step) / $steps)} }]
            set input [add_repeater $tree_branch_buffer $at $input "${prefix}_[incr tree_count]"]
        }
        set master [expr {[llength $group] <= $tree_fanout ? $tree_leaf_buffer : $tree_branch_buffer}]
        set branch [add_repeater $master $to $input "${prefix}_[incr tree_count]"]
        grow_tree $branch $to $group $prefix
    }
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [lrange [sink_point $iterm] 0 1] }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each root drives one trunk buffer beside it, and the trees grow from there.
# Sinks that take the net inverted, and the test enables of the clock gates,
# get subtrees of their own off the trunk: the gates see the clock about a
# nanosecond before the registers, so their enables take the short way.
set tree_count 0
set tree_cells {}
set tree_nets  {}
foreach root_name $tree_roots {
    set root [root_net $root_name]
    set prefix [string map {. _ / _} [regsub {/\w+$} $root_name ""]]_tree
    set classes {upright {} gates {} inverted {}}
    foreach sink [strip_repeaters $root] {
        lassign $sink iterm flip
        if {$flip} {
            set class inverted
        } elseif {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
            set class gates
        } else {
            set class upright
        }
        dict lappend classes $class [sink_point $iterm]
    }
    set start [driver_point $root]
    set first [llength $tree_cells]
    set trunk [add_repeater $tree_trunk_buffer $start $root "${prefix}_[incr tree_count]"]
    set budget $tree_fanout
    foreach class {gates inverted} master [list $tree_branch_buffer $tree_inverter] {
        if {![llength [dict get $classes $class]]} continue
        set branch [add_repeater $master $start $trunk "${prefix}_[incr tree_count]"]
        grow_tree $branch $start [dict get $classes $class] $prefix
        incr budget -1
    }
    grow_tree $trunk $start [dict get $classes upright] $prefix $budget
    if {$root_name ni $tree_open_nets} {
        lappend tree_nets [$root getName] {*}[lmap cell [lrange $tree_cells $first end] { string cat $cell _net }]
    }
    puts [format "cts: %s rebuilt with %d sinks upright, %d at clock gates and %d inverted" $root_name \
        [llength [dict get $classes upright]] [llength [dict get $classes gates]] [llength [dict get $classes inverted]]]
}
puts "cts: $tree_count buffers and inverters in the reset and scan enable trees"
global_connect

# Repair would take the trees apart again and string buffers along the reset
# nets against crosstalk, which no limit asks for. The scan enable nets stay
# open to hold repair, which pads the branches into the clk_axi flops.
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# A level that sets cts_unit_gates_together gathers its unit clock gates, the
# gates on the root clock net that drive other gates, at their common centre
# before the tree is built. The tree builder places clock gates itself, so
# they are held with set_dont_touch.
proc gated_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::clock_gate_cell} { return 1 }
    }
    return 0
}

if {[info exists cts_unit_gates_together] && $cts_unit_gates_together} {
    set unit_gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[gated_net [[$inst findITerm CLK] getNet]]} continue
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
                lappend unit_gates $inst
                break
            }
        }
    }
    set point [centre [lmap inst $unit_gates { sink_point [$inst findITerm CLK] }]]
    foreach inst $unit_gates { $inst setLocation {*}$point }
    detailed_placement
    set_dont_touch [get_cells [lmap inst $unit_gates { $inst getName }]]
    puts [format "cts: %d unit clock gates gathered at %.1f, %.1f um" [llength $unit_gates] \
        {*}[lmap value $point { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }]]
}

set tool_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span \
    {*}$tool_options
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# clk_axi against clk_core
# ----------------------------------------------------------------------------
balance_clk_axi -placement
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins ahead of their capture registers
# ----------------------------------------------------------------------------
# The read data leave an SRAM over 6 ns after its clock at the slow corner,
# so there its clock pin must see the clock ahead of the registers that
# capture the data. The tree balances the pin against all registers, and
# behind their gates some capture registers come out earlier. A pin that
# leads them by less than the margin is fed from further up the tree: from
# the input of its own leaf buffer first, then through a new buffer at the pin
# from one level higher each time. At the fast corner the read path has
# nanoseconds to spare, and the lead there is only reported.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc remove_unloaded {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} return
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

proc feed_from_above {pin_name levels} {
    set iterm [[[ord::get_db_block] findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
    set net [$iterm getNet]
    set above $net
    for {set level 0} {$level < $levels} {incr level} {
        set driver [driver_of $above]
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return 0 }
        set above [[$driver findITerm A] getNet]
    }
    if {[llength [$above getITerms]] > $::cts_cluster_size} { return 0 }
    $iterm disconnect
    if {$levels == 1} {
        $iterm connect $above
    } else {
        set location [lrange [$iterm getAvgXY] 1 2]
        set name [string map {\\ {} [ _ ] _ . _ / _} $pin_name]_feed$levels
        set output [add_repeater $::sram_feed_buffer $location $above $name]
        $iterm connect $output
    }
    remove_unloaded $net
    return 1
}

dict for {sram_pin capture_pins} [sram_captures] {
    set levels 0
    while {1} {
        estimate_parasitics -placement
        set lead [sram_lead $sram_pin $capture_pins slow]
        if {$lead >= $sram_lead_margin || $levels == 3 || ![feed_from_above $sram_pin [incr levels]]} break
    }
    puts [format "cts: %s fed from %d levels up, leads its capture registers by %+.3f ns" \
        [string map {\\ {}} $sram_pin] $levels $lead]
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which the
# constraints only find once the tree exists.
set ::clock_tree_built 1
read_constraints constraints/bce_flow.sdc
estimate_parasitics -placement

file mkdir $build/cts
foreach scene {slow fast} {
    puts [format "cts: before repair, %s setup %.3f ns, hold %.3f ns" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
foreach scene {slow fast} {
    puts [format "cts: %s setup %.3f ns (TNS %.3f), hold %.3f ns" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > $build/cts/paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -scene fast >> $build/cts/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts/electrical.rpt
report_design_area

write_db  $build/cts/bce_top.odb
write_def $build/cts/bce_top.def

write_clock_figures $build/cts/clocks.rpt
puts [read [open $build/cts/clocks.rpt]]
