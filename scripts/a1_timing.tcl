# ============================================================================
# a1_timing.tcl  Clock and hold of the flops that the metal fix moved
# ============================================================================
# One corner and one mode a session. For each moved flop and each reference
# flop it prints the clock arrival at its clock pin and the worst hold slack
# into it and out of it.

set mode  $::env(BCE_MODE)
set flops $::env(BCE_A1_FLOPS)
set refs  $::env(BCE_A1_REFERENCE)
set out   $::env(BCE_OUT)

set session_name a1_timing
set session_sdc  constraints/bce_$mode.sdc
source scripts/final_session.tcl

proc hold_slack {args} {
    set paths [find_timing_paths -path_delay min {*}$args]
    if {[llength $paths] == 0} { return "none" }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set channel [open $out w]
puts $channel [format "%-34s %-9s %9s %9s %9s" Flop Role "Clock ns" "Hold in" "Hold out"]
set arrivals {}
foreach {role names} [list moved $flops reference $refs] {
    foreach flop $names {
        set instance [get_cells $flop]
        if {$instance eq ""} { error "a1_timing: no flop $flop" }
        set clock_pin [get_pins $flop/CLK]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$arrival eq "" || $arrival > 1e10} { error "a1_timing: no clock arrival at $flop/CLK in $mode" }
        lappend arrivals $role $arrival
        set into [hold_slack -to [get_pins $flop/*] ]
        set from [hold_slack -from $clock_pin]
        puts $channel [format "%-34s %-9s %9.3f %9s %9s" $flop $role $arrival $into $from]
    }
}
set moved {}
set reference {}
foreach {role arrival} $arrivals {
    if {$role eq "moved"} { lappend moved $arrival } else { lappend reference $arrival }
}
set all [concat $moved $reference]
puts $channel [format "a1_timing: %s %s, late clock at the moved flops %.3f to %.3f ns, at the reference flops %.3f to %.3f ns, skew %.3f ns" \
    $corner $mode [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved] \
    [tcl::mathfunc::min {*}$reference] [tcl::mathfunc::max {*}$reference] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
puts $channel [format "a1_timing: %s %s, worst hold %.3f ns" $corner $mode [worst_slack -min]]
close $channel
puts [read [open $out]]
