# ============================================================================
# pins.tcl  Port placement by edge and interface
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BCE_BUILD)

read_db $build/floorplan/bce_top.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ports_like {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    if {![llength $found]} { error "pins: no port matches $patterns" }
    return $found
}

proc macro_box {master_name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { return [$inst getBBox] }
    }
    error "pins: no instance of $master_name"
}

# ----------------------------------------------------------------------------
# West edge, south end
# ----------------------------------------------------------------------------
# The clocks enter at the southwest corner, below the resets and the sample
# input, so that both trunks start next to the sample port registers.
set die [$block getDieArea]
set west_y0 [expr {double([$die yMin]) / $dbu + 15.0}]

set_io_pin_constraint -pin_names [ports_like {clk_core clk_axi}] \
    -region left:$west_y0-[expr {$west_y0 + 15.0}]
set_io_pin_constraint -pin_names [ports_like {rst_core_n rst_axi_n}] \
    -region left:[expr {$west_y0 + 20.0}]-[expr {$west_y0 + 40.0}]
set_io_pin_constraint -pin_names [ports_like {adc_i* adc_q* adc_valid}] \
    -region left:[expr {$west_y0 + 45.0}]-[expr {$west_y0 + 200.0}]

# ----------------------------------------------------------------------------
# North edge, between the template table and the record store
# ----------------------------------------------------------------------------
set table_box  [macro_box $table_master]
set record_box [macro_box $record_master]
set gap_x0 [expr {double([$table_box xMax]) / $dbu + $macro_halo}]
set gap_x1 [expr {double([$record_box xMin]) / $dbu - $macro_halo}]
set gap_mid [expr {($gap_x0 + $gap_x1) / 2}]

# The record stream takes the east half of the gap, next to the record store,
# and AXI and the interrupt take the west half.
set_io_pin_constraint -pin_names [ports_like {rec_*}] -region top:$gap_mid-$gap_x1
set_io_pin_constraint -pin_names [ports_like {s_axi_* irq}] -region top:$gap_x0-$gap_mid

# ----------------------------------------------------------------------------
# South edge, west of the lag block
# ----------------------------------------------------------------------------
set lag_west [expr {double([$die xMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lag_master} {
        set lag_west [expr {min($lag_west, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set_io_pin_constraint -pin_names [ports_like {test_mode scan_en scan_in* scan_out*}] \
    -region bottom:[expr {$lag_west - 260.0}]-[expr {$lag_west - $macro_halo - 20.0}]

# A level with a reference abstract takes every signal pin where that
# abstract has it, so its edges and order stay those of the release. The
# north pins move up with the die's north edge.
if {[info exists pin_reference]} {
    set source [open $pin_reference]
    set text [read $source]
    close $source
    set die_height [expr {double([$die yMax]) / $dbu}]
    regexp {SIZE\s+[0-9.]+\s+BY\s+([0-9.]+)\s*;} $text -> reference_height
    set placed 0
    foreach {match name} [regexp -all -inline -line {^  PIN (\S+)$} $text] {
        set start [string first "$match\n" $text]
        set body [string range $text $start [string first "\n  END $name\n" $text $start]]
        if {[regexp {USE (POWER|GROUND)} $body]} continue
        if {![regexp {LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $body -> layer x0 y0 x1 y1]} {
            error "pins: no shape for $name in $pin_reference"
        }
        if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of $pin_reference is no port" }
        set shift [expr {$y1 >= $reference_height ? $die_height - $reference_height : 0.0}]
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 + $shift}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    puts "pins: $placed pins placed as in $pin_reference"
} else {
    place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2.0
}

# ----------------------------------------------------------------------------
# Edge check
# ----------------------------------------------------------------------------
proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return none
}

set edges {
    west  {clk_core clk_axi rst_core_n rst_axi_n adc_*}
    north {rec_* s_axi_* irq}
    south {test_mode scan_en scan_in* scan_out*}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set expected none
    dict for {side patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set expected $side }
        }
    }
    if {$edge ne $expected} {
        error "pins: $name lies on the $edge edge, not the $expected edge"
    }
}

write_db  $build/pins/bce_top.odb
write_def $build/pins/bce_top.def
