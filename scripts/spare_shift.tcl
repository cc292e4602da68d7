# ============================================================================
# spare_shift.tcl  Shift timing through the spare flops
# ============================================================================
# The timer takes the spare clock gate, whose functional enable is tied low,
# as closed in shift mode too, although scan_en holds its test enable at 1
# there. It then leaves the spare flops unclocked and the scan inputs behind
# them untimed. This session opens the gate as shift mode does: the tie is
# taken off the enable, which is then held at 1 (BCE_GATE_OPEN=0 leaves it).
#
# Its constant propagation shows why: with the tie in place it reads GATE at
# 0, SCE at 1 and GCLK at 0, so the gate's output is taken as constant from
# the functional enable alone, and the test enable is not looked at.

set open [expr {[info exists ::env(BCE_GATE_OPEN)] ? $::env(BCE_GATE_OPEN) : 1}]

set session_name spare_shift
set session_sdc  constraints/bce_shift.sdc
source scripts/final_session.tcl

if {$open} {
    set enable [get_pins spare_clock_gate/GATE]
    disconnect_pin [get_full_name [get_nets -of_objects $enable]] $enable
    set_case_analysis 1 $enable
}

# ----------------------------------------------------------------------------
# Spare flops and the scan inputs behind them
# ----------------------------------------------------------------------------
set spares [get_cells spare_*_flop_*]
if {![llength $spares]} { error "spare_shift: no spare flop" }

set unclocked 0
foreach flop $spares {
    if {![llength [get_property [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] clocks]]} { incr unclocked }
}

with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set untimed [regexp -all -line {^  \S} $text]

set setup [worst_slack -max]
set hold  [worst_slack -min]
with_output_to_variable from_spares { report_checks -from [get_pins spare_*_flop_*/CLK] -path_delay min_max }
puts "spare_shift: $corner, [llength $spares] spare flops, $unclocked unclocked, $untimed unconstrained endpoints"
puts [format "FIGURE spare_shift_setup_%s_ns %.3f" $corner $setup]
puts [format "FIGURE spare_shift_hold_%s_ns %.3f" $corner $hold]
puts $from_spares

set failed {}
if {$unclocked} { lappend failed "$unclocked spare flops have no clock" }
if {$untimed}   { lappend failed "$untimed endpoints are unconstrained" }
if {$setup < 0} { lappend failed [format "setup slack %.3f ns" $setup] }
if {$hold < 0}  { lappend failed [format "hold slack %.3f ns" $hold] }
foreach text $failed { puts "spare_shift: FAIL $corner: $text" }
if {[llength $failed]} { exit 1 }
puts "spare_shift: PASS $corner"
