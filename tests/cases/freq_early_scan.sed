# ============================================================================
# freq_early_scan.sed  Starts the histogram readout two cycles after close
# ============================================================================
s/localparam int SCAN_START     = CORDIC_LATENCY + 2;/localparam int SCAN_START     = 2;/
