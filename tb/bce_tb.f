// ============================================================================
// bce_tb.f  Source list of the testbench and the design
// ============================================================================

+define+FUNCTIONAL

// RTL, package first
rtl/bce_pkg.sv
rtl/bce_assoc.sv
rtl/bce_axi.sv
rtl/bce_clock_gate.sv
rtl/bce_cordic.sv
rtl/bce_cyclic.sv
rtl/bce_energy.sv
rtl/bce_freq.sv
rtl/bce_input.sv
rtl/bce_lag.sv
rtl/bce_record.sv
rtl/bce_regs.sv
rtl/bce_reset_sync.sv
rtl/bce_scorer.sv
rtl/bce_sram_1p256x32.sv
rtl/bce_sram_1p512x64.sv
rtl/bce_sram_2p512x32.sv
rtl/bce_top.sv

// Kit SRAM models
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

// Cell models and testbench
tb/models/sg13g2_slgcp_1.v
tb/models/sg13g2_mux2_1.v
tb/bce_tb.sv

// White-box checks, which the sign-off bench leaves out
tb/bce_checks.sv
