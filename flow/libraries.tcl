# ============================================================================
# libraries.tcl  Kit views shared by every layout stage
# ============================================================================

source flow/kit.tcl

set lef_files [kit_lefs]
foreach liberty [corner_liberty slow] {
    read_liberty $liberty
}
