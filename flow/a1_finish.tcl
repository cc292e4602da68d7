# ============================================================================
# a1_finish.tcl  Checks, database, netlist and GDS of the metal fix
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BCE_BUILD)
set work  $::env(BCE_A1_WORK)

foreach lef $lef_files {
    read_lef $lef
}
read_def $work/final.def

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "a1_finish: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_pins
        }
    }
}
if {$open_pins} { error "a1_finish: $open_pins supply pins are not connected" }

# Diodes and buffers are not allowed in a metal fix, so an antenna violation
# stops the stage instead of being repaired.
set antennas [check_antennas]
if {$antennas} { error "a1_finish: $antennas antenna violations" }

detailed_route -check_only -output_drc $work/drc_final.rpt
set channel [open $work/drc_final.rpt]
set text [read $channel]
close $channel
# A cut leaves the end of the old wire open, and a branch ends on the wire
# that it taps. The router reports these as dead ends and overlaps of one
# net, which are no rule of the kit, so they are counted apart.
set markers 0
set lint {DeadEnd 0 Overlap 0}
foreach {line type} [regexp -all -inline -line {^\s*violation type: (.*)$} $text] {
    set type [string trim $type]
    if {[dict exists $lint $type]} { dict incr lint $type } else { incr markers }
}
puts "a1_finish: $markers router violations, [dict get $lint DeadEnd] open wire ends and [dict get $lint Overlap] taps on their own net"
if {$markers} { error "a1_finish: $markers router violations, see $work/drc_final.rpt" }

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
file mkdir $build/eco $build/finish
write_db  $build/eco/bce_top.odb
write_def $build/eco/bce_top.def
write_verilog $build/eco/bce_top.v
write_db  $build/finish/bce_top.odb
write_verilog -remove_cells $fill_cells $build/finish/bce_top.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
set lef_arguments {}
foreach lef $lef_files {
    lappend lef_arguments --lef $lef
}
set gds_arguments [list --gds $platform_dir/gds/sg13g2_stdcell.gds]
foreach sram $sram_list {
    lappend gds_arguments --gds [kit_view $platform_dir/gds/$sram.gds $kit_dir/sg13g2_sram/gds/$sram.gds]
}
set failed [catch {
    exec $::env(PYTHON_EXE) flow/merge_gds.py --def $build/eco/bce_top.def --top bce_top \
        --map $platform_dir/sg13g2.map {*}$lef_arguments {*}$gds_arguments \
        --out $build/eco/bce_top.gds 2>@1
} output]
puts [join [lsearch -all -inline -not [split $output \n] "Warning: No mapping for purpose 'BLOCKAGE'*"] \n]
if {$failed} { error "a1_finish: the GDS merge failed" }
