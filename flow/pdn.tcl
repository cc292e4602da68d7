# ============================================================================
# pdn.tcl  Power grid with SRAM macro grids
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BCE_BUILD)

read_db $build/scan/bce_top.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# TopMetal1 straps carry the block pins, and TopMetal2 stays free for the top.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins

# The rails alternate VSS and VDD from the core's lower edge. Each Metal5 strap
# is centred on a rail of its own net, so that it never covers the stacked
# vias of the other net's rails. The VDD strap sits over an odd rail and the
# VSS strap half a pitch above it, which must be an odd number of rows too.
foreach {name distance} [list offset $m5_strap_offset "half pitch" [expr {$m5_strap_pitch / 2}]] {
    set rows [expr {$distance / $row_height}]
    if {abs($rows - round($rows)) > 1e-6 || round($rows) % 2 != 1} {
        error "pdn: the Metal5 strap $name of $distance um is not an odd number of rows"
    }
}
add_pdn_stripe -grid core_grid -layer Metal5 -width $m5_strap_width \
    -pitch $m5_strap_pitch -offset $m5_strap_offset \
    -spacing [expr {$m5_strap_pitch / 2 - $m5_strap_width}] -starts_with POWER

add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width \
    -pitch $tm1_strap_pitch -offset $tm1_strap_offset

# A rail and its Metal5 strap overlap along their whole length. The vias
# between them are split into single stacked cuts on the routing tracks,
# because one via along the overlap would wall off Metal2 to Metal4 there.
add_pdn_connect -grid core_grid -layers {Metal1 Metal5} -ongrid {Metal2 Metal3 Metal4} \
    -split_cuts [list Metal2 $m5_via_pitch Metal3 $m5_via_pitch Metal4 $m5_via_pitch]
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4, with VDD! only in the lowest
# 47 um and VDDARRAY! above it. Metal5 straps at a pitch under that height
# cross both on every macro, whichever way it is mirrored.
define_pdn_grid -name sram_grid -macro -cells $sram_list -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4}]

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file mkdir $build/pdn
set failed_vias $build/pdn/failed_vias.rpt
file delete $failed_vias
pdngen -failed_via_report $failed_vias

# ----------------------------------------------------------------------------
# Vias left out
# ----------------------------------------------------------------------------
# pdngen only warns about a via that it leaves out. The direct stack of a rail
# under a Metal5 strap of its own net is reported as obstructed, and the rail
# reaches TopMetal1 through the strap. Any other via left out fails the stage,
# because it comes from a strap over the other net's rail or over part of a
# rail end.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc strap_boxes {block net_name layer_name min_width} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
            if {min([$wire getDX], [$wire getDY]) < $min_width} continue
            lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    return $boxes
}

proc covered {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $by0 <= $y0 && $x1 <= $bx1 && $y1 <= $by1} { return 1 }
    }
    return 0
}

set strap_width [expr {round($m5_strap_width * $dbu)}]
set m5_straps [dict create \
    VDD [strap_boxes $block VDD Metal5 $strap_width] VSS [strap_boxes $block VSS Metal5 $strap_width]]

set entries 0
set judged   0
set left_out 0
if {[file exists $failed_vias]} {
    set report [open $failed_vias]
    foreach line [split [read $report] \n] {
        if {[regexp {violation type: (\S+) - \S+ - (\S+) -> (\S+)} $line -> kind lower upper]} {
            incr entries
        }
        regexp {net:(\S+)} $line -> net_name
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        incr judged
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        if {$kind eq "Obstructed" && $lower eq "Metal1" && $upper eq "TopMetal1" &&
            [covered [dict get $m5_straps $net_name] {*}$box]} {
            continue
        }
        puts "pdn: $kind via $lower to $upper on $net_name at ($x0, $y0) - ($x1, $y1)"
        incr left_out
    }
    close $report
}
if {$judged != $entries} { error "pdn: $failed_vias has $entries entries, of which $judged were read" }
if {$left_out} { error "pdn: $left_out vias of the grid were left out" }

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_pins
        }
    }
}
if {$open_pins} { error "pdn: $open_pins supply pins are not connected" }

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build/pdn/bce_top.odb
write_def $build/pdn/bce_top.def
