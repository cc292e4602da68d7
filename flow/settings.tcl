# ============================================================================
# settings.tcl  Layout settings of bce_top by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name        CoreSite
set site_width       0.48
set row_height       3.78
set core_sites       3792
set core_rows        349
set core_margin_x    9.60
set core_margin_y    11.34

set macro_halo       20.0
set lag_channel      320.0
set lag_column_gap   40.0
set mouth_depth      60.0
set north_gap_min    400.0
set lag_master       RM_IHPSG13_2P_512x32_c2_bm_bist
set record_master    RM_IHPSG13_1P_512x64_c2_bm_bist
set table_master     RM_IHPSG13_1P_256x32_c2_bm_bist

set track_pitch_x    0.48
set track_pitch_y    0.42
set signal_layers    Metal2-Metal5

# Clock nets above the register pins (trunk, gate inputs and branches) take
# Metal4 and Metal5, which have a quarter of the resistance of Metal2. The
# tree builder prices trunks by these layers, so it plans fewer repeaters.
set clock_layers     Metal4-Metal5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      8
set scan_flop        sg13g2_sdfrbp_1
set scan_flop_q_only sg13g2_sdfrbpq_1
set sync_module      bce_reset_sync

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_h      Metal3
set pin_layer_v      Metal4

# Every signal pin where release 1.1's abstract has it (flow/pins.tcl), so
# that each release and bce4 keep the pins that the chip top was built for
set pin_reference    views/1.1/bce_top.lef

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.44
set m5_strap_width   1.2
set sram_strap_width 2.2
set m5_strap_pitch   37.80
set m5_strap_offset  3.78
set m5_via_pitch     11.52
set tm1_strap_width  2.2
set tm1_strap_pitch  37.80
set tm1_strap_offset 7.26
set sram_strap_pitch 30.24

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.60

# Spare cells for metal-only fixes (flow/spares.tcl), none in the release
set spare_groups     0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_root_buffer     sg13g2_buf_16
set cts_cluster_size    8

# The buf_4 stages were the slowest of the run r08 latest paths, and the
# registers of one gate spread over 200 um and more, where 60 um clusters
# left leaf buffers driving two registers.
set cts_buffers         {sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_span    150.0
set balance_buffer      sg13g2_buf_4
set balance_step        0.10
set balance_most        6
set sram_lead_margin    0.05
set sram_trim_most      0.15
set sram_trim_least     0.08
set write_trim_most     0.05
set trim_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_feed_buffer    sg13g2_buf_8

set tree_fanout         8
set tree_span           300.0
set tree_trunk_buffer   sg13g2_buf_16
set tree_leaf_buffer    sg13g2_buf_8
set tree_branch_buffer  sg13g2_buf_16
set tree_inverter       sg13g2_inv_4
set tree_roots          {u_reset_core.u_bypass/X u_reset_axi.u_bypass/X scan_en}
set tree_open_nets      {scan_en}
set clock_gate_cell     sg13g2_slgcp_1

set hold_margin         0.10

# The flow extracts at one set of rules, and sign-off's slow corner at maximum
# RC gave slews about 20% above the flow's on long nets, so repair aims at
# limits this many percent below the constraints'.
set repair_slew_margin  30
set repair_cap_margin   20
set repair_dont_use {
    sg13g2_lgcp_1  sg13g2_sighold  sg13g2_antennanp
    sg13g2_dlh*  sg13g2_dll*  sg13g2_ebufn_*  sg13g2_einvn_*
    sg13g2_fill_*  sg13g2_decap_*  sg13g2_dfrbp_2
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# The platform's values (flow/wires.tcl)
set wire_model          platform
set extraction_factor   1.00

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode       sg13g2_antennanp
set antenna_margin      10
set fill_cells          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Guides of the first global route
set route_guides        0

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------
# A derivative level overrides some of these in a file of its own.
if {[info exists ::env(BCE_LEVEL_SETTINGS)] && $::env(BCE_LEVEL_SETTINGS) ne ""} {
    source $::env(BCE_LEVEL_SETTINGS)
}
