# ============================================================================
# slack_table.tcl  Endpoint slacks of the final netlist on given parasitics
# ============================================================================
# One corner and one check a session, in function mode: setup at the slow
# corner, hold at the fast one. The same script runs in the layout tool on
# the flow's parasitics and in the timer on sign-off's.

set check $::env(BCE_CHECK)
set out   $::env(BCE_OUT)

set session_name slack_table
set session_sdc  constraints/bce_func.sdc
source scripts/final_session.tcl
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set delay [dict get {setup max hold min} $check]
report_checks -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $out
puts [format "slack_table: %s %s worst %.4f ns on %s" $corner $check [worst_slack -$delay] $spef]
