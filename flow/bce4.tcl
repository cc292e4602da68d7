# ============================================================================
# bce4.tcl  Layout settings of the four-lag derivative bce4
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Release width, with the rows that 52% of the free area needs at four lags
# (derived in the physical plan)
set core_sites       3792
set core_rows        402

# Lag line slots by lag index, as {column row}, columns counted from the
# west. Lags 0 to 2 keep their release slots. Lag 3 takes the lower west
# slot: its pins face the channel's west mouth, where the rotated sample
# comes in, and its results go north past the west end of the upper row
# rather than through the column gap, which already carries lag 0's.
set lag_slots {
    0 {1 lower}
    1 {0 upper}
    2 {1 upper}
    3 {0 lower}
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# Vias at the technology LEF's resistance, layers at the platform's values
# fitted to the kit's extraction rules, and capacitance scaled by corner as
# sign-off scales its extraction (flow/wires.tcl, flow/rc_corners.mk).
# Resistance is in kohm/um and capacitance in pF/um.
set wire_model          signoff

# The layout tool's extraction reads 2.6% more capacitance than sign-off's
# on the same rules and layout (526.0 against 512.7 pF), mostly on short
# nets. Its corner files are scaled back by this factor before timing.
set extraction_factor   0.975

set layer_rc {
    Metal1  {8.54576e-3  1e-10}
    Metal2  {2.53519e-3  1.69121e-4}
    Metal3  {1.54329e-3  1.82832e-4}
    Metal4  {6.31424e-4  1.66454e-4}
    Metal5  {6.84051e-4  8.57431e-5}
}
set wire_rc {
    signal  {2.07259e-3  1.73072e-4}
    clock   {2.48603e-3  1.44812e-4}
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# About 1% of the placed cells, in groups spread over the core (flow/spares.tcl,
# the physical plan derives the count). Each group holds two scan flops on a
# running clk_core and eleven gates, all inputs on a tie low. The physical
# plan gives the choice of the spare flops' clock.
set spare_groups          40
set spare_clock           unit
set spare_site_pitch      20.0
set spare_group_width     44.0
set spare_flops_per_group 2
set spare_reset_pin       u_reset_core.u_bypass/X
set spare_gate_kinds {
    sg13g2_inv_2     2
    sg13g2_buf_2     1
    sg13g2_nand2_2   2
    sg13g2_nor2_2    2
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_xor2_1    1
    sg13g2_mux2_1    1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Unit clock gates gathered at their common centre (flow/cts.tcl). The top
# tree then ends in one cluster instead of leaf buffers of one or two gates
# spread over the taller core.
set cts_unit_gates_together 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Guides kept for the measure of the channel and the column gaps
set route_guides     1
