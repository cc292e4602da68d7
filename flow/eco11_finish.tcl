# ============================================================================
# eco11_finish.tcl  Final checks, netlist and GDS of the ECO
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BCE_BUILD)
set stage $build/eco11/finish

read_db $build/eco11/route/bce_top.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "eco11_finish: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_pins
        }
    }
}
if {$open_pins} { error "eco11_finish: $open_pins supply pins are not connected" }

set antennas [check_antennas]
if {$antennas} { error "eco11_finish: $antennas antenna violations" }

file mkdir $stage
detailed_route -check_only -output_drc $stage/drc.rpt
set channel [open $stage/drc.rpt]
set text [read $channel]
close $channel
set markers [llength [regexp -all -inline -line {^\s*violation type} $text]]
puts "eco11_finish: $markers router violations"
if {$markers || [string trim $text] ne ""} { error "eco11_finish: $markers router violations, see $stage/drc.rpt" }

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
write_db $stage/bce_top.odb
write_verilog -remove_cells $fill_cells $stage/bce_top.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The GDS lies beside the routed DEF, where sign-off reads both.
set lef_arguments {}
foreach lef $lef_files {
    lappend lef_arguments --lef $lef
}
set gds_arguments [list --gds $platform_dir/gds/sg13g2_stdcell.gds]
foreach sram $sram_list {
    lappend gds_arguments --gds [kit_view $platform_dir/gds/$sram.gds $kit_dir/sg13g2_sram/gds/$sram.gds]
}
set failed [catch {
    exec $::env(PYTHON_EXE) flow/merge_gds.py --def $build/eco11/route/bce_top.def --top bce_top \
        --map $platform_dir/sg13g2.map {*}$lef_arguments {*}$gds_arguments \
        --out $build/eco11/route/bce_top.gds 2>@1
} output]
puts [join [lsearch -all -inline -not [split $output \n] "Warning: No mapping for purpose 'BLOCKAGE'*"] \n]
if {$failed} { error "eco11_finish: the GDS merge failed" }
