# ============================================================================
# framer_short_window.sed  Shortens the framer's finish window to 20 samples
# ============================================================================
s/localparam logic \[5:0\] WINDOW_SAMPLES = 6'd40;/localparam logic [5:0] WINDOW_SAMPLES = 6'd20;/
