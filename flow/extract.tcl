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
set build $::env(BCE_BUILD)
set stage $::env(BCE_STAGE)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

read_db $build/eco/bce_top.odb

# ----------------------------------------------------------------------------
# Cut resistances of the technology LEF
# ----------------------------------------------------------------------------
set technology [lindex [kit_lefs] 0]
set source [open $technology]
set text [read $source]
close $source

set restored 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {![regexp -indices -line "^LAYER\\s+$name\\s*\$" $text start]
        || ![regexp -indices -line -start [lindex $start 1] "^END\\s+$name\\s*\$" $text end]} {
        error "extract: no LAYER $name in $technology"
    }
    set body [string range $text [lindex $start 1] [lindex $end 0]]
    if {![regexp {(?n)^\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
        error "extract: no RESISTANCE for the cut layer $name in $technology"
    }
    puts [format "extract: %s %.2f ohm a cut (database %.2f)" $name $ohms [$layer getResistance]]
    $layer setResistance $ohms
    incr restored
}
if {$restored == 0} { error "extract: no cut layer in the database" }

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rules
write_spef $stage/bce_top.spef
puts "extract: nominal parasitics of $restored cut layers' resistance written to $stage/bce_top.spef"
