# ============================================================================
# kit.tcl  Kit view paths for the layout stages and checks
# ============================================================================

# Sign-off reads the flow platform's copies of the kit views where it has them
# (its technology LEF names the TopVia1 rule differently), so layout does too.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_list {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

proc kit_view {platform_file kit_file} {
    expr {[file exists $platform_file] ? $platform_file : $kit_file}
}

proc kit_lefs {} {
    set files [list $::platform_dir/lef/sg13g2_tech.lef $::platform_dir/lef/sg13g2_stdcell.lef]
    foreach sram $::sram_list {
        lappend files [kit_view $::platform_dir/lef/$sram.lef $::kit_dir/sg13g2_sram/lef/$sram.lef]
    }
    return $files
}

# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
proc corner_liberty {corner} {
    set names {
        slow {slow_1p08V_125C slow_1p08V_125C}
        typ  {typ_1p20V_25C   typ_1p20V_25C}
        fast {fast_1p32V_m40C fast_1p32V_m55C}
    }
    if {![dict exists $names $corner]} { error "kit: unknown corner $corner" }
    lassign [dict get $names $corner] cell_corner sram_corner
    set files [list $::platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach sram $::sram_list {
        lappend files [kit_view $::platform_dir/lib/${sram}_$sram_corner.lib \
            $::kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib]
    }
    return $files
}
