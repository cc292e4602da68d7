# ============================================================================
# corners.tcl  Slow and fast timing scenes for the stages after placement
# ============================================================================

# libraries.tcl has read the slow views. The fast views are read beside them,
# and each scene then names its own set, as sign-off times one corner a run.
foreach liberty [corner_liberty fast] {
    read_liberty $liberty
}

set slow_libraries {}
set fast_libraries {}
foreach library [get_libs *] {
    set name [get_name $library]
    if {[string match *_fast_* $name]} { lappend fast_libraries $name } else { lappend slow_libraries $name }
}
define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries
