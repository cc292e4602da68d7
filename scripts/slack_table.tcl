# ============================================================================
# slack_table.tcl  Endpoint slacks of the final netlist on given parasitics
# ============================================================================
# One corner and one check a session, in function mode: setup at the slow
# corner, hold at the fast one. The same script runs in the layout tool on
# the flow's parasitics and in the timer on sign-off's.

set netlist $::env(BCE_NETLIST)
set spef    $::env(BCE_SPEF)
set corner  $::env(BCE_CORNER)
set check   $::env(BCE_CHECK)
set out     $::env(BCE_OUT)

foreach file [list $netlist $spef] {
    if {![file readable $file]} { error "slack_table: cannot read $file" }
}

source flow/kit.tcl
foreach liberty [corner_liberty $corner] {
    read_liberty $liberty
}
read_verilog $netlist
link_design bce_top
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/bce_func.sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set delay [dict get {setup max hold min} $check]
report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $out
puts [format "slack_table: %s %s worst %.4f ns on %s" $corner $check [worst_slack -$delay] $spef]
