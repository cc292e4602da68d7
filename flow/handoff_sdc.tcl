# ============================================================================
# handoff_sdc.tcl  Plain SDC of one mode for the chip top
# ============================================================================

set build $::env(BCE_BUILD)
set mode  $::env(BCE_MODE)
set out   $build/views
set input constraints/bce_$mode.sdc

source flow/kit.tcl

# ----------------------------------------------------------------------------
# Final layout at every corner
# ----------------------------------------------------------------------------
# at_mean_arrival takes the register nearest the mean at every loaded corner,
# so all three are loaded. This is safe only because the block has no
# generated clock, whose latency would mix the corners.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
    foreach liberty [corner_liberty $corner] {
        read_liberty -corner $corner $liberty
    }
}
read_db $build/finish/bce_top.odb
# BCE_VIEW_SPEF names the parasitics, with % for the corner where each
# corner has its own (release 1.1).
foreach corner $corners {
    read_spef -corner $corner [string map [list % $corner] $::env(BCE_VIEW_SPEF)]
}
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Translation
# ----------------------------------------------------------------------------
# Each command of the mode file runs in the timer as usual, and each SDC
# command is then written out with its variables replaced by their text, so
# the comments stay beside their exceptions. Whatever cannot be written so
# stops the script rather than being dropped.
set texts   {}
set arrival {}

set sdc_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_timing_derate set_max_fanout set_max_transition set_max_capacitance
    set_case_analysis set_driving_cell set_input_transition set_load set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
}
set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers current_design
}

proc refuse {command reason} {
    error "handoff_sdc: $reason: [string range [regsub -all {\s+} $command { }] 0 120]"
}

proc check_calls {command} {
    foreach {_ name} [regexp -all -inline {\[([A-Za-z_]\w*)} $command] {
        if {$name ni $::object_commands} { refuse $command "command $name inside" }
    }
}

# {*}$name and $name become the variable's text.
proc substitute {command} {
    set result ""
    set start 0
    foreach match [regexp -all -indices -inline {(?:\{\*\})?\$(?:::)?[A-Za-z_]\w*} $command] {
        lassign $match first last
        set name [regsub {^(\{\*\})?\$(::)?} [string range $command $first $last] {}]
        if {![dict exists $::texts $name]} { refuse $command "variable $name has no text" }
        append result [string range $command $start $first-1] [dict get $::texts $name]
        set start [expr {$last + 1}]
    }
    append result [string range $command $start end]
}

proc assign {command} {
    if {![regexp {^set\s+(?:::)?([A-Za-z_]\w*)\s+(.+)$} $command -> name value]} {
        refuse $command "assignment not understood"
    }
    uplevel #0 $command
    set result [set ::$name]

    if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock]} {
        if {[lindex $result 2] ne "-reference_pin"} { refuse $command "no reference pin, so no clock tree" }
        set pin [get_full_name [lindex $result 3]]
        dict set ::texts $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
        foreach corner $::corners {
            dict set ::arrival $clock $corner [mean_clock_arrival $clock $corner]
        }
        puts "handoff_sdc: $clock ports count from $pin"
        return [expr {[dict size $::arrival] == 1 ? {@reference@} : {}}]
    }

    if {[regexp {^\[([A-Za-z_]\w*)\M.*\]$} $value -> called] && $called in $::object_commands} {
        check_calls $value
        dict set ::texts $name $value
    } elseif {[regexp {^\[expr\M.*\]$} $value] || [string is double -strict $value]} {
        if {![string is double -strict $result]} { refuse $command "value is no number" }
        dict set ::texts $name $result
    } else {
        refuse $command "value not understood"
    }
    return {}
}

proc translate {text} {
    set lines {}
    set command ""
    foreach line [split $text \n] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            lappend lines [string trim $line]
            continue
        }
        append command $line \n
        if {![info complete $command]} continue
        lappend lines {*}[translate_command [string trim $command]]
        set command ""
    }
    if {$command ne ""} { refuse $command "command not complete" }
    return $lines
}

proc translate_command {command} {
    set name [lindex [regexp -inline {^\S+} $command] 0]
    if {$name eq "set"} {
        return [assign $command]
    }
    if {$name eq "source"} {
        uplevel #0 $command
        return {}
    }
    if {$name eq "if"} {
        if {[llength $command] != 3} { refuse $command "only a plain if is translated" }
        lassign $command _ condition body
        if {![uplevel #0 [list expr $condition]]} { return {} }
        return [translate [regsub -all -line {^    } $body {}]]
    }
    if {$name ni $::sdc_commands} { refuse $command "not an SDC command" }
    check_calls $command
    uplevel #0 $command
    return [list [substitute $command]]
}

set source [open $input]
set text   [read $source]
close $source
if {![regexp {^# =+\n# \S+  [^\n]+\n# =+\n} $text banner]} {
    error "handoff_sdc: $input has no banner"
}
set lines [translate [string range $text [string length $banner] end]]

# ----------------------------------------------------------------------------
# Additions for the routed block
# ----------------------------------------------------------------------------
set reference {
    "# ----------------------------------------------------------------------------"
    "# Port clock reference"
    "# ----------------------------------------------------------------------------"
    "# Each port delay counts from the clock pin of the register nearest the"
    "# mean register arrival of its clock at all three corners, so it follows"
    "# the block's clock tree at each corner. The mean arrivals on the final"
    "# layout's own extraction are:"
    "#"
}
set row [format "#   %-12s" Clock]
foreach corner $corners {
    append row [format "%-12s" $corner]
}
lappend reference [string trimright $row]
dict for {clock corner_times} $arrival {
    set row [format "#   %-12s" $clock]
    foreach corner $corners {
        append row [format "%-12s" "[format %.3f [dict get $corner_times $corner]] ns"]
    }
    lappend reference [string trimright $row]
}
set at [lsearch -exact $lines @reference@]
if {$at < 0} { error "handoff_sdc: $input calls no at_mean_arrival" }
set lines [lreplace $lines $at $at {*}$reference ""]

lappend lines "" \
    "# ----------------------------------------------------------------------------" \
    "# Analysis of the routed block" \
    "# ----------------------------------------------------------------------------" \
    "# The clock trees are built, and the derates above assume on-chip variation." \
    "set_propagated_clock \[all_clocks\]" \
    "set_operating_conditions -analysis_type on_chip_variation"
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
set file  bce_top_$mode.sdc
set title "$file  Generated by flow/handoff_sdc.tcl from $input"
set text  [join [list "# [string repeat = 76]" "# $title" "# [string repeat = 76]" {*}$lines] \n]
regsub -all {\n{3,}} [string trim $text] "\n\n" text
regsub -all {(\n# -{76}\n)\n} $text {\1} text

file mkdir $out
set sink [open $out/$file w]
puts $sink $text
close $sink

puts [format "handoff_sdc: %s written, slow setup %.3f ns, fast hold %.3f ns" \
    $out/$file [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
