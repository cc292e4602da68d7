# ============================================================================
# carry_early.sed  Takes the holdoff timer's carry at 253 in place of 254
# ============================================================================
s/holdoff_carry       <= holdoff_timer\[7:0\] == 8'hFE;/holdoff_carry       <= holdoff_timer[7:0] == 8'hFD;/
