# ============================================================================
# eco11_common.tcl  Slack and net reports shared by the ECO stages
# ============================================================================

proc report_slack {stage label} {
    foreach scene {slow fast} {
        puts [format "%s: %s, %s setup %.3f ns (TNS %.3f), hold %.3f ns" $stage $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

proc count_violators {} {
    with_output_to_variable text { report_check_types -max_slew -max_fanout -violators }
    llength [regexp -all -inline {VIOLATED} $text]
}

# Each net as the sorted list of its pins with their cells' masters, places
# and orientations
proc net_signatures {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
