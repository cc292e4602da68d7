# ============================================================================
# a1_route.tcl  Branches of the metal fix, routed among held wiring
# ============================================================================

source flow/settings.tcl
source flow/kit.tcl
set work $::env(BCE_A1_WORK)

foreach lef [kit_lefs] {
    read_lef $lef
}
read_def $work/scratch.def

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# Every net of the released layout is special wiring here, so the router
# sees it as fixed metal and can move none of it. Only the branches are
# routed, on Metal2 to Metal4, which keeps Metal5 and above as released.
set branch_layers Metal2-Metal4
set_routing_layers -signal $branch_layers -clock $branch_layers
foreach {layer adjustment} $route_adjustments {
    if {$layer ne "Metal5"} { set_global_routing_layer_adjustment $layer $adjustment }
}
global_route -congestion_report_file $work/congestion.rpt

detailed_route -output_drc $work/drc.rpt \
    -bottom_routing_layer Metal2 -top_routing_layer Metal4 -verbose 1

set block [ord::get_db_block]
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    if {[$net getWire] eq "NULL"} {
        puts "a1_route: [$net getName] has no wiring"
        incr open
    }
}
if {$open} { error "a1_route: $open branches are not routed" }

write_def $work/routed.def
