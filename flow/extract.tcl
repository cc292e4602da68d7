# ============================================================================
# extract.tcl  Nominal extraction of a final layout for the hand-off views
# ============================================================================
# The layout stages source the platform's wire settings, which also set each
# cut layer's resistance in the database, at a tenth of the technology LEF's
# (2 ohm a Via1 cut against 20). Their extractions therefore price vias low,
# which is harmless for repair but not for what the chip top times the block
# on: on the release 1.1 layout it made the fast-corner hold slack 0.044 ns
# better than sign-off's, through the clock tree's vias. This session sets
# every cut layer back to the technology LEF's resistance, read from the LEF
# by layer, and extracts with the kit's rules. The database is not saved.

source flow/kit.tcl
source flow/wires.tcl
set build $::env(BCE_BUILD)
set stage $::env(BCE_STAGE)

read_db $build/eco/bce_top.odb

# ----------------------------------------------------------------------------
# Cut resistances of the technology LEF
# ----------------------------------------------------------------------------
set restored 0
foreach {name ohms} [lef_cut_resistances] {
    set layer [[ord::get_db_tech] findLayer $name]
    puts [format "extract: %s %.2f ohm a cut (database %.2f)" $name $ohms [$layer getResistance]]
    $layer setResistance $ohms
    incr restored
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules
write_spef $stage/bce_top.spef
puts "extract: nominal parasitics of $restored cut layers' resistance written to $stage/bce_top.spef"
