# ============================================================================
# report.tcl  Timing of the placed design in one sign-off mode
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/wires.tcl
source flow/constraints.tcl
set build $::env(BCE_BUILD)
set mode  $::env(BCE_MODE)

read_db $build/place/bce_top.odb
read_constraints constraints/bce_$mode.sdc
set_stage_wires
estimate_parasitics -placement

set report $build/place/timing_$mode.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report

# One path each way between the domains, to show the 8.3333 ns window
set crossing $build/place/crossing_$mode.rpt
report_checks -path_delay max -from [all_registers -clock clk_core] -to [all_registers -clock clk_axi] \
    -format full_clock_expanded > $crossing
report_checks -path_delay max -from [all_registers -clock clk_axi] -to [all_registers -clock clk_core] \
    -format full_clock_expanded >> $crossing

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
puts [format "Timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (ideal clocks)" $mode $wns $tns $hold]
