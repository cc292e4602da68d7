# ============================================================================
# views_gate_area.sed  Gives adc_valid a gate area that no cell on its net has
# ============================================================================
/^  PIN adc_valid$/,/^  END adc_valid$/ s/ANTENNAGATEAREA [0-9.]* /ANTENNAGATEAREA 9.999000 /
