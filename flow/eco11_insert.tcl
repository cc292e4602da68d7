# ============================================================================
# eco11_insert.tcl  Release 1.1 cells into the routed release block
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/corners.tcl
source flow/constraints.tcl
source flow/clocks.tcl
source flow/eco11_common.tcl
set build $::env(BCE_BUILD)
set stage $build/eco11/insert

read_db $build/eco/bce_top.odb
set ::clock_tree_built 1
read_constraints constraints/bce_flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $repair_dont_use
read_spef $build/eco/bce_top.spef
report_slack eco11_insert "release"

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Release state
# ----------------------------------------------------------------------------
set before [net_signatures]
set release_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
    dict set release_cells [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
remove_fillers

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# References to nets of the layout are taken before any rewiring, so that an
# old D input of the delta is the net that the register had in release 1.0.
set patch_lines [split [string trim [read [open $::env(ECO11_PATCH)]]] \n]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco11_insert: no cell $name in layout" }
    return $inst
}

set db_pins {}
foreach line $patch_lines {
    set reference [lrange $line 3 end]
    if {[lindex $reference 0] eq "dbpin"} {
        lassign $reference kind inst_name pin
        dict set db_pins "$inst_name/$pin" [[[find_inst $inst_name] findITerm $pin] getNet]
    }
}

set new_cells {}
set new_flops {}
set new_gates {}
proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] $name] }
    return $net
}

foreach line $patch_lines {
    switch -- [lindex $line 0] {
        flop - gate - cell {
            lassign $line kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco11_insert: no cell master $master_name" }
            # Release cells carry the netlist's escaped brackets, and the
            # extraction names pins by them.
            set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
            lappend new_cells $inst
            if {$kind eq "flop"} { lappend new_flops $inst }
            if {$kind eq "gate"} { lappend new_gates $inst }
        }
    }
}

# Tree references wait for the placement, which picks the branch of the tree.
set tree_loads {}
set rewired {}
foreach line $patch_lines {
    set kind [lindex $line 0]
    if {$kind ni {pin rewire}} continue
    lassign $line kind inst_name pin
    set reference [lrange $line 3 end]
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco11_insert: no pin $inst_name/$pin" }
    if {$kind eq "rewire"} {
        lappend rewired [$iterm getNet]
        $iterm disconnect
    }
    switch -- [lindex $reference 0] {
        new   { $iterm connect [new_net [lindex $reference 1]] }
        dbpin { $iterm connect [dict get $db_pins "[lindex $reference 1]/[lindex $reference 2]"] }
        tree  { dict lappend tree_loads [lrange $reference 1 end] $iterm }
        default { error "eco11_insert: unknown reference $reference" }
    }
}
puts [format "eco11_insert: %d cells, %d flops, %d clock gates, %d pins rewired" \
    [llength $new_cells] [llength $new_flops] [llength $new_gates] [llength $rewired]]

# ----------------------------------------------------------------------------
# Dead cells of the replaced cones
# ----------------------------------------------------------------------------
set swept {}
set nets [lmap net $rewired { $net getName }]
while {[llength $nets]} {
    set net  [$block findNet [lindex $nets 0]]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { set loaded 1 }
    }
    if {$loaded || $driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match sg13g2_slgcp* [$master getName]]} continue
    set others 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
    }
    if {$others} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    # A pin on a held tree net can only leave it while the hold is lifted.
    set held {}
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$input isDoNotTouch]} { $input setDoNotTouch 0; lappend held $input }
    }
    lappend swept "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $held { $input setDoNotTouch 1 }
}
puts "eco11_insert: [llength $swept] dead cells removed"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell goes to the mean of the pins it shares nets with, release
# cells as they stand and new cells as they were placed in the last round.
# The nets of trees are left out, as their branch is picked afterwards.
proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set position {}
set anchors {}
foreach {key iterms} $tree_loads {
    lassign $key kind name pin
    if {$kind ne "pin" || $pin in {GCLK X}} continue
    foreach iterm $iterms {
        dict lappend anchors [[$iterm getInst] getName] [inst_centre [find_inst $name]]
    }
}
for {set round 0} {$round < 30} {incr round} {
    set next {}
    foreach inst $new_cells {
        set points {}
        if {[dict exists $anchors [$inst getName]]} { set points [dict get $anchors [$inst getName]] }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $position [$cell getName]]} {
                    lappend points [dict get $position [$cell getName]]
                } elseif {[dict exists $release_cells [$cell getName]]} {
                    lappend points [inst_centre $cell]
                }
            }
        }
        if {[llength $points]} {
            dict set next [$inst getName] [list \
                [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}] \
                [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]]
        }
    }
    set position $next
}
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} { error "eco11_insert: [$inst getName] has no placed neighbour" }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Tree loads
# ----------------------------------------------------------------------------
# Reset, scan enable, clock and register outputs reach the new pins over the
# branch of their buffer tree nearest to each pin that has a load to spare.
# Where no branch has room, the pins are grouped by place under new buffers,
# which then count as the loads.
set max_fanout 8
set eco_buffers {}

proc tree_nets {root_net} {
    set found [list $root_net]
    for {set i 0} {$i < [llength $found]} {incr i} {
        foreach iterm [[lindex $found $i] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend found $output }
            }
        }
    }
    return $found
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

proc net_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [inst_centre [$iterm getInst]] }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc group_by_place {iterms size} {
    if {[llength $iterms] <= $size} { return [list $iterms] }
    set points [lmap iterm $iterms { inst_centre [$iterm getInst] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points { lindex $point $axis }]]
    set sorted [lmap index $order { lindex $iterms $index }]
    set groups [expr {([llength $sorted] + $size - 1) / $size}]
    set cut [expr {(($groups + 1) / 2) * $size}]
    concat [group_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size] \
           [group_by_place [lrange $sorted $cut end] $size]
}

proc add_buffer {master_name point prefix} {
    set block [ord::get_db_block]
    set name "eco11_${prefix}_[incr ::buffer_count]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm X] connect $net
    lappend ::new_cells $inst
    lappend ::eco_buffers $inst
    return $inst
}

# The reset tree nets are held against repair, and a pin joins one only while
# the hold is lifted.
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}

proc attach_loads {root_net iterms master_name prefix {clock 0}} {
    set candidates [tree_nets $root_net]
    set room {}
    foreach net $candidates { dict set room $net [expr {$::max_fanout - [net_loads $net]}] }
    while {1} {
        set plan {}
        set left {}
        set spare $room
        foreach iterm $iterms {
            set here [inst_centre [$iterm getInst]]
            set best ""
            foreach net $candidates {
                if {[dict get $spare $net] <= 0} continue
                set gap [distance $here [net_point $net]]
                if {$best eq "" || $gap < $best_gap} { lassign [list $net $gap] best best_gap }
            }
            if {$best eq ""} { lappend left $iterm; continue }
            dict incr spare $best -1
            lappend plan $iterm $best
        }
        if {![llength $left]} break
        if {[llength $iterms] <= 1} {
            error "eco11_insert: no branch of [$root_net getName] has a load to spare"
        }
        set buffered {}
        foreach group [group_by_place $iterms $::max_fanout] {
            set points [lmap iterm $group { inst_centre [$iterm getInst] }]
            set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                             [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
            set buffer [add_buffer $master_name $centre $prefix]
            set output [[$buffer findITerm X] getNet]
            if {$clock} { $output setSigType CLOCK }
            foreach iterm $group { $iterm connect $output }
            lappend buffered [$buffer findITerm A]
        }
        set iterms $buffered
    }
    foreach {iterm net} $plan { connect_held $iterm $net }
}

set ::buffer_count 0
foreach {key iterms} $tree_loads {
    lassign $key kind name pin
    if {$kind eq "port"} {
        set root [[$block findBTerm $name] getNet]
        set prefix [string map {[ _ ] {}} $name]
    } else {
        set root [[[find_inst $name] findITerm $pin] getNet]
        set prefix [string map {. _ [ _ ] {} $ _} [regsub {\$.*} $name ""]]
    }
    set clock [expr {[$root getSigType] eq "CLOCK"}]
    set master [expr {$clock || [llength $iterms] > 8 ? $tree_leaf_buffer : "sg13g2_buf_2"}]
    attach_loads $root $iterms $master $prefix $clock
}

# Each new clock gate drives its registers through leaf buffers of at most
# eight registers, so that all new registers see the clock one buffer after
# their gate.
foreach gate $new_gates {
    set gated [[$gate findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    foreach iterm $sinks { $iterm disconnect }
    foreach group [group_by_place $sinks $max_fanout] {
        set points [lmap iterm $group { inst_centre [$iterm getInst] }]
        set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
                         [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        set buffer [add_buffer $tree_leaf_buffer $centre clock]
        [$buffer findITerm A] connect $gated
        set leaf [[$buffer findITerm X] getNet]
        $leaf setSigType CLOCK
        foreach iterm $group { $iterm connect $leaf }
    }
}
puts "eco11_insert: [llength $eco_buffers] buffers added to trees and gated clocks"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The new flops are shared out over the clk_core chains, one flop at a time to
# the shortest, and each chain takes its share as one stretch, cut in where it
# adds the least wire. No stretch goes between two stages of a synchronizer.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next NULL
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set inst [$candidate getInst]
            foreach pin {CLK A} {
                if {[$inst findITerm $pin] ne "NULL"} { set next [$inst findITerm $pin]; break }
            }
        }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set start "scan_in\[$index\]"
    set flops {}
    while {1} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $start] >= 0} break
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { error "eco11_insert: chain $index stops at [$net getName]" }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
            set net [[$inst findITerm SCD] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    lreverse $flops
}

set sync_names {}
foreach file $::env(BCE_RTL_FILES) {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline "\\m$sync_module\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
        lappend sync_names $name
    }
}
proc in_synchronizer {inst} {
    foreach part [split [$inst getName] .] {
        if {$part in $::sync_names} { return 1 }
    }
    return 0
}

set chains {}
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set flops [trace_chain $index]
    set domain [clock_port [[lindex $flops 0] findITerm CLK]]
    dict set chains $index $flops
    puts [format "eco11_insert: chain %d  %5d flops  %s, before" $index [llength $flops] $domain]
    if {$domain eq "clk_core"} { dict set lengths $index [llength $flops] }
}
foreach flop $new_flops {
    if {[clock_port [$flop findITerm CLK]] ne "clk_core"} { error "eco11_insert: [$flop getName] is not on clk_core" }
}

set shares {}
dict for {index length} $lengths { dict set shares $index 0 }
foreach flop $new_flops {
    set shortest ""
    dict for {index length} $lengths {
        set total [expr {$length + [dict get $shares $index]}]
        if {$shortest eq "" || $total < $shortest_total} { lassign [list $index $total] shortest shortest_total }
    }
    dict incr shares $shortest
}

proc mean_x {insts} {
    expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [inst_centre $inst] 0 }]] / double([llength $insts])}
}
set by_stripe [lsort -real -index 1 [lmap index [dict keys $lengths] { list $index [mean_x [dict get $chains $index]] }]]
set by_x [lsort -real -index 1 [lmap flop $new_flops { list $flop [lindex [inst_centre $flop] 0] }]]
set taken 0
set scan_links {}
foreach entry $by_stripe {
    set index [lindex $entry 0]
    set count [dict get $shares $index]
    if {!$count} continue
    set group [lmap item [lrange $by_x $taken [expr {$taken + $count - 1}]] { lindex $item 0 }]
    incr taken $count
    set centre [list [mean_x $group] [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex [inst_centre $flop] 1 }]] / double($count)}]]

    set flops [dict get $chains $index]
    set best ""
    for {set at 1} {$at < [llength $flops]} {incr at} {
        set previous [lindex $flops [expr {$at - 1}]]
        set next [lindex $flops $at]
        if {[in_synchronizer $previous] || [in_synchronizer $next]} continue
        set cost [expr {[distance [inst_centre $previous] $centre] + [distance $centre [inst_centre $next]]
                        - [distance [inst_centre $previous] [inst_centre $next]]}]
        if {$best eq "" || $cost < $best_cost} { lassign [list $at $cost] best best_cost }
    }
    set previous [lindex $flops [expr {$best - 1}]]
    set next [lindex $flops $best]

    set ordered {}
    set here [inst_centre $previous]
    set left $group
    while {[llength $left]} {
        set nearest [lindex [lsort -real -index 1 [lmap flop $left { list $flop [distance $here [inst_centre $flop]] }]] 0 0]
        lappend ordered $nearest
        set here [inst_centre $nearest]
        set left [lsearch -all -inline -not -exact $left $nearest]
    }

    set scan_in [$next findITerm SCD]
    set link [$scan_in getNet]
    $scan_in disconnect
    foreach flop $ordered {
        [$flop findITerm SCD] connect $link
        lappend scan_links [$flop findITerm SCD]
        set link [[$flop findITerm Q] getNet]
    }
    $scan_in connect $link
    lappend scan_links $scan_in
    dict set chains $index [concat [lrange $flops 0 [expr {$best - 1}]] $ordered [lrange $flops $best end]]
    puts [format "eco11_insert: chain %d takes %d flops between %s and %s, %.0f um more wire" $index $count \
        [$previous getName] [$next getName] [expr {$best_cost / $dbu}]]
}
for {set index 0} {$index < $scan_chains} {incr index} {
    puts [format "eco11_insert: chain %d  %5d flops, after" $index [llength [trace_chain $index]]]
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Release cells are locked while the new cells find sites, so none of them
# moves, and get their own status back afterwards.
proc lock_release {} {
    dict for {name state} $::release_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
    }
}
proc unlock_release {} {
    dict for {name state} $::release_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $state 0] }
    }
}
lock_release
detailed_placement
unlock_release
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair of the changed nets
# ----------------------------------------------------------------------------
# Release cells and the release nets that kept their pins are held as they
# are, so repair reaches only the new cells and the nets that the patch
# changed.
set changed_now {}
dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { dict set changed_now $name 1 }
}
set held_cells {}
dict for {name state} $release_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![lindex $state 1]} { $inst setDoNotTouch 1; lappend held_cells $inst }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $changed_now [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
puts "eco11_insert: [dict size $changed_now] nets changed, [llength $held_cells] cells and [llength $held_nets] nets held"

# Setup repair also moves cells along late paths, locked or held ones too
# unless told not to, so it gets -skip_cell_moves.
estimate_parasitics -placement
report_slack eco11_insert "inserted"
lock_release
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin
detailed_placement
unlock_release
check_placement -verbose

foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack eco11_insert "repaired"
puts "eco11_insert: [count_violators] slew and fanout violators"
file mkdir $stage
set channel [open $stage/scan_links.txt w]
foreach iterm $scan_links {
    set name [[$iterm getInst] getName]/SCD
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -scene fast] 0]
    puts [format "eco11_insert: scan link into %s, fast hold %.3f ns" $name [expr {[$path slack] * 1e9}]]
    puts $channel $name
}
close $channel
set channel [open $stage/changed_nets.txt w]
dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { puts $channel $name }
}
close $channel
set channel [open $stage/new_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]]} { puts $channel [$inst getName] }
}
close $channel
set channel [open $stage/removed_cells.txt w]
puts $channel [join $swept \n]
close $channel

write_db  $stage/bce_top.odb
write_def $stage/bce_top.def
