# ============================================================================
# timer_free.sed  Lets the holdoff timer run whenever HOLDOFF is not 0
# ============================================================================
s/assign holdoff_running = (pending_records != 6'd0) & (coalesce_holdoff != 16'd0);/assign holdoff_running = (coalesce_holdoff != 16'd0);/
