# ============================================================================
# power_ratio.tcl  Idle and partial power against the workload
# ============================================================================

set layout   $::env(BCE_POWER_DEF)
set activity $::env(BCE_POWER_ACTIVITY)
set spef     [expr {[info exists ::env(BCE_SPEF)] ? $::env(BCE_SPEF) : ""}]
set scope    power_tb/bench/dut

set limits            {idle 18.0 partial 50.0}
set optional_limits   {partial_coalesced 50.0}
set annotated_least   95.0

foreach {run file} $activity {
    if {![dict exists $limits $run] && ![dict exists $optional_limits $run] && $run ne "workload"} {
        error "power: unknown run $run"
    }
}

# ----------------------------------------------------------------------------
# Views at the typical corner
# ----------------------------------------------------------------------------
source flow/kit.tcl
set corner typ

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

if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "power: $layout, corner $corner, parasitics $parasitics, SRAMs left out"

# ----------------------------------------------------------------------------
# Window of an activity file
# ----------------------------------------------------------------------------
# The first and the last time stamp of a VCD, in ns.
proc vcd_window {file} {
    set channel [open $file]
    set unit 1.0
    set first ""
    while {[gets $channel line] >= 0} {
        if {[regexp {\$timescale\s+(\d+)\s*(fs|ps|ns|us)} $line -> count scale]} {
            set unit [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $scale]}]
        } elseif {[regexp {^#(\d+)} $line -> stamp]} {
            set first $stamp
            break
        }
    }
    seek $channel [expr {max(0, [file size $file] - 1000000)}]
    set last $first
    foreach line [split [read $channel] \n] {
        if {[regexp {^#(\d+)} $line -> stamp]} { set last $stamp }
    }
    close $channel
    if {$first eq ""} { error "power: $file holds no time stamp" }
    list [expr {$first * $unit}] [expr {$last * $unit}]
}

# ----------------------------------------------------------------------------
# Activity without real values
# ----------------------------------------------------------------------------
# read_vcd stops at a real value whose identifier starts with #, and the
# two-port SRAM model holds two real time stamps. Each file is read through
# a pipe that leaves out the real variables, which annotate no pin.
proc read_activity {file scope} {
    set pipe [file rootname $file].fifo
    file delete $pipe
    exec mkfifo $pipe
    set filter [exec sh -c {exec grep -v -e '^[rR]' -e '^[$]var real' "$1" > "$2"} filter $file $pipe &]
    set failed [catch {read_vcd -scope $scope $pipe} message]
    if {$failed} { catch {exec kill $filter} }
    file delete $pipe
    if {$failed} { error "power: $file: $message" }
}

# ----------------------------------------------------------------------------
# Standard-cell power of each run
# ----------------------------------------------------------------------------
# design_power gives internal, switching, leakage and total for the whole
# design and then for the sequential, combinational, clock, macro and pad
# groups. Standard-cell power is the total less the macros and pads.
set power {}
foreach {run file} $activity {
    if {![file exists $file]} { error "power: no activity file $file for the $run run" }
    lassign [vcd_window $file] from to
    read_activity $file $scope

    with_output_to_variable annotation { report_activity_annotation }
    set annotated 0
    set missing 0
    foreach line [split $annotation \n] {
        if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
            if {$source eq "unannotated"} { set missing $count } else { incr annotated $count }
        }
    }
    set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $missing)}]
    if {$annotated_pct < $annotated_least} {
        error [format "power: the %s run annotates %.1f%% of the pins, less than %.0f%%" $run $annotated_pct $annotated_least]
    }

    set groups [sta::design_power [sta::cmd_scene]]
    set stdcell [expr {1e3 * ([lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23])}]
    dict set power $run $stdcell
    puts [format "power: %-8s window %.1f to %.1f ns (%.0f clk_core cycles), %.1f%% of pins annotated" \
        $run $from $to [expr {($to - $from) / 8.3333}] $annotated_pct]
    puts [format "power: %-8s sequential %.3f, combinational %.3f, clock %.3f mW (SRAMs %.3f mW left out)" $run \
        {*}[lmap index {7 11 15 19} { expr {1e3 * [lindex $groups $index]} }]]
    puts [format "FIGURE power_stdcell_%s_mw %.3f" $run $stdcell]
}

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------
# The partial run with interrupt coalescing is judged only where a level
# gives it.
if {![dict exists $power workload]} { error "power: no workload run to compare with" }
foreach {run limit} $optional_limits {
    if {[dict exists $power $run]} { dict set limits $run $limit }
}
set misses {}
dict for {run limit} $limits {
    if {![dict exists $power $run]} { error "power: no $run run" }
    set share [expr {100.0 * [dict get $power $run] / [dict get $power workload]}]
    puts [format "FIGURE power_%s_pct %.1f" $run $share]
    if {$share > $limit} {
        lappend misses [format "%s at %.1f%% of the workload, over %.0f%%" $run $share $limit]
    }
}
if {[llength $misses]} {
    error "power: FAIL: [join $misses {, }]"
}
puts "power: PASS"
