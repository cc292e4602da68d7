# ============================================================================
# final_session.tcl  One corner of the final netlist, for a timing session
# ============================================================================
# Sourced at the top of a timing script. It reads BCE_NETLIST with the cells
# and SRAMs of BCE_CORNER, the parasitics in BCE_SPEF, and the constraints
# named by the caller in session_sdc, with the clocks propagated. The caller
# sets session_name, which leads each error message.

set netlist $::env(BCE_NETLIST)
set spef    $::env(BCE_SPEF)
set corner  $::env(BCE_CORNER)

foreach file [list $netlist $spef $session_sdc] {
    if {![file readable $file]} { error "$session_name: cannot read $file" }
}

source flow/kit.tcl
foreach liberty [corner_liberty $corner] {
    read_liberty $liberty
}
read_verilog $netlist
link_design bce_top
read_spef $spef
set ::clock_tree_built 1
read_sdc $session_sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(BCE_TIMER_SETTINGS)] && $::env(BCE_TIMER_SETTINGS) ne ""} {
    source $::env(BCE_TIMER_SETTINGS)
}
