# ============================================================================
# views.tcl  Hand-off views of the finished block, one corner a session
# ============================================================================
# With several corners loaded, a written timing view can take one corner's
# clock-to-output delays into another's, which hides hold misses at the top.
# This script therefore loads the Liberty of one corner only (BCE_CORNER) and
# writes that corner's view. The slow session writes the LEF abstract too.

source flow/settings.tcl
set build  $::env(BCE_BUILD)
set corner $::env(BCE_CORNER)
set out    $build/views

source flow/kit.tcl

read_db $build/finish/bce_top.odb
foreach liberty [corner_liberty $corner] {
    read_liberty $liberty
}

# ----------------------------------------------------------------------------
# Constraints of the view
# ----------------------------------------------------------------------------
# The hand-off function-mode constraints without their driving cells: the top
# drives the ports itself, and a driving cell of the slow library would be
# counted into every arc of the view.
set source [open $out/bce_top_func.sdc]
set text   [read $source]
close $source
set kept {}
foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    lappend kept $line
}
set sdc $out/$corner/model.sdc
set sink [open $sdc w]
puts $sink [join $kept \n]
close $sink

read_sdc $sdc
read_spef $build/eco/bce_top.spef

puts [format "views: %s setup %.3f ns, hold %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name bce_top_$corner -cell_name bce_top $out/bce_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/bce_top.lef
}
