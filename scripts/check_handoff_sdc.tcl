# ============================================================================
# check_handoff_sdc.tcl  Hand-off views timed against the sign-off slacks
# ============================================================================
# Only what the chip top gets is read: the handed netlist and SPEF, the kit's
# Liberty of one corner and the hand-off SDC of one mode.

set mode      $::env(BCE_MODE)
set corner    $::env(BCE_CORNER)
set sdc       $::env(BCE_HANDOFF_SDC)
set netlist   $::env(BCE_HANDOFF_NETLIST)
set spef      $::env(BCE_HANDOFF_SPEF)
set report    $::env(BCE_SIGNOFF_REPORT)
set record    $::env(BCE_SIGNOFF_RECORD)
set level     $::env(BCE_SIGNOFF_NAME)

# Release 1.0 hands the router's one extraction for every corner, and
# sign-off extracts each corner with its own rules. On the final layout of
# run r08 that alone moved the worst slacks by up to 0.137 ns (shift mode,
# slow setup, on the reset paths), while the same SDC on sign-off's own
# extraction gave sign-off's slacks within 0.005 ns. Slacks within 0.15 ns
# therefore agree. Release 1.1 hands a SPEF for each corner
# (flow/extract.tcl, flow/spef_corner.py), named by BCE_HANDOFF_SPEF; the
# same tolerance holds for it.
set tolerance 0.15

proc fail {text} {
    puts "handoff_sdc: FAIL $::mode $::corner: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Sign-off slacks of this mode and corner
# ----------------------------------------------------------------------------
source flow/kit.tcl
set libraries [corner_liberty $corner]
if {![regexp {sg13g2_stdcell_(\w+)\.lib$} [lindex $libraries 0] -> corner_name]} {
    fail "no cell corner in [lindex $libraries 0]"
}

foreach file [list $report $record $sdc $netlist $spef] {
    if {![file readable $file]} { fail "cannot read $file" }
}
set source [open $report]
set figures [read $source]
close $source
set source [open $record]
set recorded [read $source]
close $source

proc figure {text pattern name} {
    if {![regexp [format $pattern $name] $text -> value] || ![string is double -strict $value]} {
        fail "no figure $name"
    }
    return $value
}
set json_pattern {"%s":\s*([-+0-9.eE]+)}
set csv_pattern  "(?n)^$level,%s,(\[-+0-9.eE\]+)\$"

# The report must be the sign-off of the recorded run.
foreach name {setup_slack_ns hold_slack_ns} {
    set reported [figure $figures $json_pattern $name]
    set written  [figure $recorded $csv_pattern $name]
    if {abs($reported - $written) > 1e-6} {
        fail "$report gives $name $reported, the record $written"
    }
}
set signoff_setup [figure $figures $json_pattern setup_slack_${mode}_${corner_name}_ns]
set signoff_hold  [figure $figures $json_pattern hold_slack_${mode}_${corner_name}_ns]

# ----------------------------------------------------------------------------
# Hand-off session
# ----------------------------------------------------------------------------
foreach liberty $libraries {
    read_liberty $liberty
}
read_verilog $netlist
link_design bce_top
read_spef $spef
read_sdc $sdc

# Sign-off also times recovery, removal and clock gating checks.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set setup [worst_slack -max]
set hold  [worst_slack -min]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set status 0
foreach {check own signed} [list setup $setup $signoff_setup hold $hold $signoff_hold] {
    set difference [expr {$own - $signed}]
    set verdict [expr {abs($difference) <= $tolerance ? "agrees" : "differs"}]
    puts [format "handoff_sdc: %s %s %s %.3f ns, sign-off %.3f ns, difference %+.3f ns, %s" \
        $mode $corner $check $own $signed $difference $verdict]
    if {$verdict eq "differs"} { set status 1 }
}
if {$status} {
    fail "a worst slack differs from sign-off's by more than $tolerance ns"
}
puts "handoff_sdc: PASS $mode $corner"
