# ============================================================================
# finish.tcl  Final checks, netlist and GDS of the routed block
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BCE_BUILD)

read_db $build/eco/bce_top.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "finish: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_pins
        }
    }
}
if {$open_pins} { error "finish: $open_pins supply pins are not connected" }

set antennas [check_antennas]
if {$antennas} { error "finish: $antennas antenna violations" }

# ----------------------------------------------------------------------------
# Database and netlist
# ----------------------------------------------------------------------------
# The hand-off netlist leaves out the fill cells, which have no function.
file mkdir $build/finish
write_db $build/finish/bce_top.odb
write_verilog -remove_cells $fill_cells $build/finish/bce_top.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Sign-off reads the routed DEF and the GDS streamed from it side by side.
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
if {$failed} { error "finish: the GDS merge failed" }
