# ============================================================================
# signoff_timing.tcl  laypnr timer settings that follow sign-off's timer
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, which makes such short paths faster than OpenSTA reads them
# and bce4's hold up to 0.052 ns more pessimistic than sign-off's.
set_joint_inputs 0
