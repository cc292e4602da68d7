# ============================================================================
# spares.tcl  Spare gate and flop groups for metal-only fixes
# ============================================================================

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# Candidate points lie on a grid over the rows, outside every hard keep-out.
# The first group goes to the point nearest the core centre, and each next
# one to the point farthest from all groups so far, so the groups spread
# evenly over the free area whatever the SRAMs leave.
proc spare_sites {count pitch} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set step  [expr {round($pitch * $dbu)}]

    set keepouts {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # A group takes up to three rows of its own width, which must stay clear.
    set reach_x [expr {round(($::spare_group_width + 4.0) * $dbu)}]
    set reach_y [expr {round(3.0 * $::row_height * $dbu)}]

    set points {}
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax] - $reach_x} {incr x $step} {
        for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax] - $reach_y} {incr y $step} {
            set free 1
            foreach keepout $keepouts {
                lassign $keepout x0 y0 x1 y1
                if {$x < $x1 && $x + $reach_x > $x0 && $y < $y1 && $y + $reach_y > $y0} { set free 0; break }
            }
            if {$free} { lappend points [list $x $y] }
        }
    }
    if {[llength $points] < $count} { error "spares: only [llength $points] free sites for $count groups" }

    set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set distance {}
    foreach point $points {
        lassign $point x y
        lappend distance [expr {-abs($x - $centre_x) - abs($y - $centre_y)}]
    }
    set chosen {}
    for {set group 0} {$group < $count} {incr group} {
        set best 0
        for {set i 1} {$i < [llength $points]} {incr i} {
            if {[lindex $distance $i] > [lindex $distance $best]} { set best $i }
        }
        lappend chosen [lindex $points $best]
        lassign [lindex $points $best] best_x best_y
        for {set i 0} {$i < [llength $points]} {incr i} {
            lassign [lindex $points $i] x y
            set to_group [expr {abs($x - $best_x) + abs($y - $best_y)}]
            if {$group == 0 || $to_group < [lindex $distance $i]} { lset distance $i $to_group }
        }
        lset distance $best -1
    }
    return $chosen
}

# ----------------------------------------------------------------------------
# Placing a group
# ----------------------------------------------------------------------------
# Cells of a group stand side by side on legal sites from the group's point,
# two rows high, and stay where they are put.
proc spare_place {inst} {
    global spare_cursor spare_row_start spare_row_end
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set site  [expr {round($::site_width * $dbu)}]
    set row   [expr {round($::row_height * $dbu)}]
    set width [[$inst getMaster] getWidth]
    lassign $spare_cursor x y
    if {$x + $width > $spare_row_end} {
        set x $spare_row_start
        incr y $row
    }
    foreach row_object [$block getRows] {
        set box [$row_object getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
            $inst setOrient [$row_object getOrient]
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set spare_cursor [list [expr {$x + $width + $site}] $y]
}

proc spare_start {point} {
    global spare_cursor spare_row_start spare_row_end
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set site  [expr {round($::site_width * $dbu)}]
    set row   [expr {round($::row_height * $dbu)}]
    lassign $point x y
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    set spare_row_start $x
    set spare_row_end   [expr {$x + round($::spare_group_width * $dbu)}]
    set spare_cursor    [list $x $y]
}

proc spare_inst {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    spare_place $inst
    return $inst
}

proc pin_net {name} {
    if {![regexp {^(.+)/(\w+)$} $name -> inst_name pin]} { error "spares: $name is no pin" }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "spares: no net on $name"
    }
    [$inst findITerm $pin] getNet
}

# ----------------------------------------------------------------------------
# Flops, before the chains are stitched
# ----------------------------------------------------------------------------
# The spare flops run on clk_core in every mode, so that they are clocked,
# timed and stitched like any flop. With spare_clock "group_gate" each group
# has a clock gate of its own, its functional enable on a tie high and
# scan_en on its test enable, which a metal-only fix can tie to an enable.
# With "unit" the flops hang on the gated clock of the nearest unit flop.
# D is tied low.
proc add_spare_flops {} {
    set block [ord::get_db_block]
    set ::spare_points [spare_sites $::spare_groups $::spare_site_pitch]

    set clock   [[$block findBTerm clk_core] getNet]
    set scan_en [[$block findBTerm scan_en] getNet]
    set reset   [pin_net $::spare_reset_pin]
    if {$::spare_clock eq "unit"} {
        set unit_flops [unit_clock_flops clk_core]
    } elseif {$::spare_clock ne "group_gate"} {
        error "spares: unknown spare_clock $::spare_clock"
    }

    set flops 0
    set group 0
    foreach point $::spare_points {
        spare_start $point
        set tag [format "spare_%02d" $group]
        set tie [spare_inst sg13g2_tielo ${tag}_tie_flop]
        set low [odb::dbNet_create $block ${tag}_flop_low]
        [$tie findITerm L_LO] connect $low
        lappend ::spare_cells [$tie getName]

        if {$::spare_clock eq "group_gate"} {
            set gate_tie [spare_inst sg13g2_tiehi ${tag}_tie_gate]
            set gate     [spare_inst $::clock_gate_cell ${tag}_clock_gate]
            set gate_on  [odb::dbNet_create $block ${tag}_gate_on]
            set gated    [odb::dbNet_create $block ${tag}_clock]
            [$gate_tie findITerm L_HI] connect $gate_on
            [$gate findITerm GATE] connect $gate_on
            [$gate findITerm SCE] connect $scan_en
            [$gate findITerm CLK] connect $clock
            [$gate findITerm GCLK] connect $gated
            lappend ::spare_cells [$gate_tie getName] [$gate getName]
        } else {
            set gated [nearest_clock $unit_flops $point]
        }

        for {set i 0} {$i < $::spare_flops_per_group} {incr i} {
            set flop [spare_inst $::scan_flop [format "%s_flop_%d" $tag $i]]
            [$flop findITerm CLK] connect $gated
            [$flop findITerm D] connect $low
            [$flop findITerm RESET_B] connect $reset
            [$flop findITerm SCE] connect $scan_en
            lappend ::spare_cells [$flop getName]
            incr flops
        }
        dict set ::spare_cursors $group $::spare_cursor
        incr group
    }
    puts "spares: $flops flops in $group groups, clocked by $::spare_clock"
}

# Flops whose clock comes from a clock gate fed from the named port, as
# {x y net} with the flop's position
proc unit_clock_flops {port} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} continue
        set net [$clock_pin getNet]
        if {$net eq "NULL" || [clock_source $net] ne "gate:$port"} continue
        lappend flops [concat [$inst getLocation] [list $net]]
    }
    if {![llength $flops]} { error "spares: no flop on a gated clock of $port" }
    return $flops
}

# Traces a clock net back through buffers and gates to its port: gate:PORT
# when a clock gate lies on the way, PORT when none does.
proc clock_source {net} {
    set gated 0
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {$gated ? "gate:[$bterm getName]" : [$bterm getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc nearest_clock {flops point} {
    lassign $point x y
    set best ""
    foreach flop $flops {
        lassign $flop flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    return $nearest
}

# ----------------------------------------------------------------------------
# Gates, after the tie collapse
# ----------------------------------------------------------------------------
# The tie collapse would replace a spare inverter or buffer on a tie by a tie
# and then delete it, so the gates come in afterwards, with every input on a
# tie low of their group, and are kept from repair.
proc add_spare_gates {} {
    set block [ord::get_db_block]
    set gates 0
    set group 0
    foreach point $::spare_points {
        set ::spare_cursor [dict get $::spare_cursors $group]
        lassign [spare_row_of $point] ::spare_row_start ::spare_row_end
        set tie [spare_inst sg13g2_tielo [format "spare_%02d_tie_gates" $group]]
        set low [odb::dbNet_create $block [format "spare_%02d_gates_low" $group]]
        [$tie findITerm L_LO] connect $low
        set names [list [$tie getName]]
        foreach {kind count} $::spare_gate_kinds {
            for {set i 0} {$i < $count} {incr i} {
                set short [regsub {^sg13g2_} $kind ""]
                set inst [spare_inst $kind [format "spare_%02d_%s_%d" $group $short $i]]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { $iterm connect $low }
                }
                lappend names [$inst getName]
                incr gates
            }
        }
        lappend ::spare_cells {*}$names
        set_dont_touch [get_cells $names]
        set_dont_touch [get_nets [$low getName]]
        incr group
    }
    puts "spares: $gates gates in $group groups"
}

proc spare_row_of {point} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set site  [expr {round($::site_width * $dbu)}]
    set x [expr {[$core xMin] + (([lindex $point 0] - [$core xMin]) / $site) * $site}]
    list $x [expr {$x + round($::spare_group_width * $dbu)}]
}
