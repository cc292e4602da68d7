# ============================================================================
# clocks.tcl  Clock arrival figures and the clk_axi balance
# ============================================================================

# Arrivals are the timer's own at one scene, as {early late}, or empty where
# the clock does not reach the pin.
proc pin_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Macros count as registers.
proc clock_arrivals {clock scene} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set times [pin_arrival $pin $clock $scene]
        if {[llength $times]} { dict set found [get_full_name $pin] $times }
    }
    return $found
}

# Clock pins of the registers of each domain that launch into or capture
# from the other, by name.
proc crossing_registers {scene} {
    set found {clk_core {} clk_axi {}}
    foreach {from to} {clk_axi clk_core clk_core clk_axi} {
        set ends [find_timing_paths -scene $scene -group_path_count 100000 -endpoint_path_count 20 \
            -unique_paths_to_endpoint -from [all_registers -clock $from -edge_triggered] \
            -to [all_registers -clock $to -edge_triggered]]
        foreach end $ends {
            foreach {clock pin} [list $from [[[$end path] start_path] pin] $to [$end pin]] {
                foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
                    dict set found $clock [get_full_name $clock_pin] $clock_pin
                }
            }
        }
    }
    return $found
}

# Clock pins of the registers that take an SRAM's read data, through buffers
# at most, by the SRAM's clock pin.
proc sram_captures {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![regexp {^([AB])_DOUT} [[$iterm getMTerm] getName] -> port]} continue
            set nets [list [$iterm getNet]]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                if {$net eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    set master [$cell getMaster]
                    if {[$master isSequential]} {
                        dict set found [$inst getName]/${port}_CLK [$cell getName]/CLK 1
                    } elseif {[regexp {^sg13g2_buf_} [$master getName]]} {
                        lappend nets [[$cell findITerm X] getNet]
                    }
                }
            }
        }
    }
    dict map {sram_pin pins} $found { dict keys $pins }
}

# How much earlier the SRAM clock pin sees the clock than the earliest of its
# capture registers, at one scene.
proc sram_lead {sram_pin capture_pins scene} {
    set sram_time [lindex [pin_arrival [get_pins $sram_pin] clk_core $scene] 1]
    set times [lmap pin $capture_pins { lindex [pin_arrival [get_pins $pin] clk_core $scene] 1 }]
    expr {[tcl::mathfunc::min {*}$times] - $sram_time}
}

# ----------------------------------------------------------------------------
# clk_axi against clk_core
# ----------------------------------------------------------------------------
# The crossing registers of the two domains must see their clocks within
# 0.3 ns of each other. The small clk_axi tree comes out earlier than the
# large clk_core tree, so buffers go in at its root until the mean arrivals
# at the crossing registers differ by under half a buffer delay. The wires
# are estimated as the caller gives.
proc crossing_gap {crossing estimate} {
    estimate_parasitics $estimate
    set means {}
    foreach clock {clk_core clk_axi} {
        set times [lmap pin [dict values [dict get $crossing $clock]] { get_property $pin arrival_max_rise }]
        lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    expr {[lindex $means 0] - [lindex $means 1]}
}

proc balance_clk_axi {estimate} {
    global balance_buffer balance_step balance_most
    set crossing [crossing_registers slow]
    set gap [crossing_gap $crossing $estimate]
    for {set added 0} {$gap > $balance_step / 2 && $added < $balance_most} {incr added} {
        insert_buffer -net [get_nets clk_axi] -buffer_cell $balance_buffer \
            -buffer_name clk_axi_balance -net_name clk_axi_balance_net
        set gap [crossing_gap $crossing $estimate]
    }
    puts [format "clocks: %d buffers more at the clk_axi root, clk_core %+.3f ns against clk_axi at the crossing registers" \
        $added $gap]
}

# ----------------------------------------------------------------------------
# Trims on the extracted tree
# ----------------------------------------------------------------------------
# The tree stage decides on estimated wires. On the extraction of the routed
# block of run r07 the clk_axi root buffers had put the clk_axi crossing
# registers 0.2 ns after the mean of clk_core's, and the SRAM clock pins led
# their capture registers by 0.2 to 0.3 ns, which made them the earliest sinks
# of clk_core. The repair stage on the routed block trims both, timing on the
# extraction that is loaded; the new nets are timed without wires until the
# block is extracted again.

# Puts a buffer of the given cell in front of one pin, beside it, and returns
# the buffer.
proc buffer_pin {pin_name cell name} {
    set block [ord::get_db_block]
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set input [$iterm getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation {*}[lrange [$iterm getAvgXY] 1 2]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $iterm connect $output
    return $inst
}

# Takes a buffer out: its loads go back on its input net.
proc unbuffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    foreach bterm [$output getBTerms] { error "clocks: [$inst getName] drives a port" }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A clock pin that leads its reference pins by more than the most gets
# buffers at the pin, one at a time: of the cells in trim_buffers, the one
# that leaves the least lead that is still the least or more. Returns the
# lead before and after, and the count of buffers.
proc trim_pin {pin refs most least} {
    global trim_buffers trim_count
    set lead [sram_lead $pin $refs slow]
    set first $lead
    set added 0
    while {$lead > $most && $added < 3} {
        set best ""
        foreach cell $trim_buffers {
            set inst [buffer_pin $pin $cell clock_trim_try]
            set trial [sram_lead $pin $refs slow]
            unbuffer $inst
            if {$trial >= $least && ($best eq "" || $trial < $best_lead)} {
                set best $cell
                set best_lead $trial
            }
        }
        if {$best eq ""} break
        buffer_pin $pin $best clock_trim_[incr trim_count]
        set lead [sram_lead $pin $refs slow]
        incr added
    }
    list $first $lead $added
}

# Each SRAM read clock pin is trimmed against its capture registers, to a
# lead between sram_trim_least and sram_trim_most. A lag line's write clock
# pin has no capture registers, and is then trimmed against the read clock
# pin of its own SRAM, to within write_trim_most before it and no later.
proc trim_sram_leads {} {
    global sram_trim_most sram_trim_least write_trim_most
    set ::trim_count 0
    set read_pins [sram_captures]
    dict for {sram_pin capture_pins} $read_pins {
        lassign [trim_pin $sram_pin $capture_pins $sram_trim_most $sram_trim_least] first lead added
        puts [format "clocks: %s leads its capture registers by %+.3f ns, %+.3f ns after %d trim buffers" \
            [string map {\\ {}} $sram_pin] $first $lead $added]
    }
    dict for {sram_pin capture_pins} $read_pins {
        set inst [[ord::get_db_block] findInst [file dirname $sram_pin]]
        foreach iterm [$inst getITerms] {
            set name [$inst getName]/[[$iterm getMTerm] getName]
            if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [dict exists $read_pins $name]} continue
            lassign [trim_pin $name [list $sram_pin] $write_trim_most 0.0] first lead added
            puts [format "clocks: %s leads the read clock pin by %+.3f ns, %+.3f ns after %d trim buffers" \
                [string map {\\ {}} $name] $first $lead $added]
        }
    }
}

# The largest arrival difference between the crossing registers of the two
# domains, with clk_axi moved by the given time.
proc crossing_spread {crossing shift} {
    foreach clock {clk_core clk_axi} {
        set times [lmap pin [dict keys [dict get $crossing $clock]] { lindex [pin_arrival [get_pins $pin] $clock slow] 1 }]
        set first($clock) [tcl::mathfunc::min {*}$times]
        set last($clock)  [tcl::mathfunc::max {*}$times]
    }
    expr {max($last(clk_core) - $first(clk_axi) - $shift, $last(clk_axi) + $shift - $first(clk_core))}
}

# The clk_axi root buffers are taken out one at a time, first the one at the
# port, while that lowers the largest difference at the crossing registers.
proc trim_clk_axi {} {
    set crossing [crossing_registers slow]
    set spread [crossing_spread $crossing 0.0]
    set first $spread
    set removed 0
    while {1} {
        set port_net [[[ord::get_db_block] findBTerm clk_axi] getNet]
        set loads [lmap iterm [$port_net getITerms] { $iterm getInst }]
        if {[llength $loads] != 1 || ![string match clk_axi_balance* [[lindex $loads 0] getName]]} break
        set inst [lindex $loads 0]
        set in_time  [lindex [pin_arrival [get_pins [$inst getName]/A] clk_axi slow] 1]
        set out_time [lindex [pin_arrival [get_pins [$inst getName]/X] clk_axi slow] 1]
        set trial [crossing_spread $crossing [expr {$in_time - $out_time}]]
        if {$trial >= $spread - 0.005} break
        unbuffer $inst
        set spread [crossing_spread $crossing 0.0]
        incr removed
    }
    puts [format "clocks: %d clk_axi root buffers taken out, largest difference at the crossing registers %.3f ns, was %.3f ns" \
        $removed $spread $first]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Insertion delay and skew per domain, SRAM clock pins against their capture
# registers, and the arrival difference at the crossing registers. The
# derates are taken off, as the clock limits are stated without them, so this
# comes last in a stage.
proc write_clock_figures {file} {
    unset_timing_derate
    set channel [open $file w]
    set crossing [crossing_registers slow]
    set captures [sram_captures]
    foreach scene {slow fast} {
        puts $channel "Scene $scene"
        set means {}
        foreach clock {clk_core clk_axi} {
            set arrivals [clock_arrivals $clock $scene]
            set lates  [lmap {pin times} $arrivals { lindex $times 1 }]
            set earlys [lmap {pin times} $arrivals { lindex $times 0 }]
            set latest   [tcl::mathfunc::max {*}$lates]
            set earliest [tcl::mathfunc::min {*}$lates]
            puts $channel [format "  %-8s %5d pins  insertion %.3f ns  skew %.3f ns  earliest early %.3f ns" \
                $clock [dict size $arrivals] $latest [expr {$latest - $earliest}] [tcl::mathfunc::min {*}$earlys]]
            set at_crossing [lmap pin [dict keys [dict get $crossing $clock]] { lindex [dict get $arrivals $pin] 1 }]
            dict set means $clock [expr {[tcl::mathop::+ {*}$at_crossing] / [llength $at_crossing]}]
            dict set ranges $clock [list [tcl::mathfunc::min {*}$at_crossing] [tcl::mathfunc::max {*}$at_crossing]]
        }
        lassign [dict get $ranges clk_core] core_first core_last
        lassign [dict get $ranges clk_axi] axi_first axi_last
        puts $channel [format "  crossing registers: clk_core %.3f to %.3f ns (mean %.3f), clk_axi %.3f to %.3f ns (mean %.3f), largest difference %.3f ns" \
            $core_first $core_last [dict get $means clk_core] $axi_first $axi_last [dict get $means clk_axi] \
            [expr {max($core_last - $axi_first, $axi_last - $core_first)}]]
        dict for {sram_pin pins} $captures {
            puts $channel [format "  %-48s %.3f ns, %3d capture registers, lead %+.3f ns" \
                [string map {\\ {}} $sram_pin] [lindex [pin_arrival [get_pins $sram_pin] clk_core $scene] 1] \
                [llength $pins] [sram_lead $sram_pin $pins $scene]]
        }
    }
    close $channel
}
