# ============================================================================
# clock_tree.tcl  Clock insertion delay and skew per domain
# ============================================================================

set layout $::env(BCE_CLOCK_DEF)
set corner $::env(BCE_CORNER)
set spef   [expr {[info exists ::env(BCE_SPEF)] ? $::env(BCE_SPEF) : ""}]

set insertion_limit  2.7
set insertion_target 2.0
set skew_limit       0.6
set skew_target      0.4
set crossing_target  0.3
set fanout_limit     8
set clocks           {clk_core clk_axi}

# ----------------------------------------------------------------------------
# Views of the corner
# ----------------------------------------------------------------------------
source flow/kit.tcl

foreach lef [kit_lefs] {
    read_lef $lef
}
foreach liberty [corner_liberty $corner] {
    read_liberty $liberty
}

# ----------------------------------------------------------------------------
# Layout, constraints and parasitics
# ----------------------------------------------------------------------------
read_def $layout
read_sdc constraints/bce_func.sdc
set_propagated_clock [all_clocks]

# The derates of the sign-off constraints are taken off, so the figures are
# the delays of the tree itself at this corner.
unset_timing_derate

if {$spef ne ""} {
    read_spef [string map [list % $corner] $spef]
    set parasitics "SPEF [string map [list % $corner] $spef]"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock_tree: $layout, corner $corner ([file tail [lindex [corner_liberty $corner] 0]]), parasitics $parasitics, no derates"

# ----------------------------------------------------------------------------
# Tree present
# ----------------------------------------------------------------------------
# Before the tree is built each clock port drives its registers and gates
# straight, far past the fanout limit of 8.
set block [ord::get_db_block]
foreach clock $clocks {
    set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
    puts [format "clock_tree: %-8s port drives %d pins" $clock $loads]
    if {$loads > $fanout_limit} {
        error "clock_tree: no tree: $clock drives $loads pins straight from its port"
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew per domain
# ----------------------------------------------------------------------------
set misses {}
set arrival_of {}
foreach clock $clocks {
    set sinks 0
    set macros 0
    set total 0.0
    set latest  -1e30
    set earliest 1e30
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "clock_tree: [get_full_name $pin] has no clock arrival"
        }
        set cell [get_cells -of_objects $pin]
        dict set arrival_of [get_full_name $cell] $arrival
        if {[string match RM_* [get_property $cell ref_name]]} { incr macros }
        if {$arrival > $latest}   { set latest $arrival;   set latest_pin [get_full_name $pin] }
        if {$arrival < $earliest} { set earliest $arrival; set earliest_pin [get_full_name $pin] }
        set total [expr {$total + $arrival}]
        incr sinks
    }
    if {!$sinks} { error "clock_tree: $clock reaches no register" }
    set skew [expr {$latest - $earliest}]

    puts [format "clock_tree: %-8s %5d sinks (%d SRAM clock pins), latest %s, earliest %s" \
        $clock $sinks $macros $latest_pin $earliest_pin]
    puts [format "FIGURE clock_insertion_%s_%s_ns %.3f" $clock $corner $latest]
    puts [format "FIGURE clock_insertion_mean_%s_%s_ns %.3f" $clock $corner [expr {$total / $sinks}]]
    puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $clock $corner $skew]
    if {$latest > $insertion_limit} {
        lappend misses [format "%s insertion %.3f ns over %.1f ns" $clock $latest $insertion_limit]
    } elseif {$latest > $insertion_target} {
        puts [format "clock_tree: note: %s insertion %.3f ns is over the %.1f ns target" $clock $latest $insertion_target]
    }
    if {$skew > $skew_limit} {
        lappend misses [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
    } elseif {$skew > $skew_target} {
        puts [format "clock_tree: note: %s skew %.3f ns is over the %.1f ns target" $clock $skew $skew_target]
    }
}

# ----------------------------------------------------------------------------
# Arrival difference at the crossing registers
# ----------------------------------------------------------------------------
# Every register pair with a timed path between the domains, in both
# directions, with up to 50 launching registers for each capturing one.
set pairs {}
foreach {from to} {clk_axi clk_core clk_core clk_axi} {
    set ends [find_timing_paths -from [all_registers -clock $from -edge_triggered] \
        -to [all_registers -clock $to -edge_triggered] \
        -group_path_count 1000000 -endpoint_path_count 50 -unique_paths_to_endpoint]
    foreach end $ends {
        set launch  [get_full_name [get_cells -of_objects [[[$end path] start_path] pin]]]
        set capture [get_full_name [get_cells -of_objects [$end pin]]]
        dict set pairs "$launch $capture" [expr {[dict get $arrival_of $capture] - [dict get $arrival_of $launch]}]
    }
}
if {![dict size $pairs]} { error "clock_tree: no path crosses between clk_axi and clk_core" }

set crossing 0.0
dict for {pair difference} $pairs {
    if {abs($difference) >= $crossing} {
        set crossing [expr {abs($difference)}]
        set crossing_pair $pair
    }
}
puts [format "clock_tree: %d crossing register pairs, largest difference between %s and %s" \
    [dict size $pairs] {*}$crossing_pair]
puts [format "FIGURE clock_crossing_difference_%s_ns %.3f" $corner $crossing]
if {$crossing > $crossing_target} {
    puts [format "clock_tree: note: crossing difference %.3f ns is over the %.1f ns target" $crossing $crossing_target]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $misses]} {
    error "clock_tree: FAIL at $corner: [join $misses {, }]"
}
puts "clock_tree: PASS at $corner"
