# ============================================================================
# coalesce_timer.sby  Proof of the holdoff timer of release 1.1
# ============================================================================
# The register unit of the patched RTL with every input free, and the
# properties of coalesce_timer_props.sv bound into it. make eco11-prove-timer
# runs it on the patched copy, whose folder replaces ECO11_SRC below.

[options]
mode prove
multiclock on
depth 8

[engines]
smtbmc yices

[script]
read_slang --top bce_regs bce_pkg.sv bce_clock_gate.sv sg13g2_slgcp_1.v bce_regs.sv coalesce_timer_props.sv
prep -flatten -top bce_regs
setundef -undriven -anyseq

[files]
ECO11_SRC/rtl/bce_pkg.sv
ECO11_SRC/rtl/bce_clock_gate.sv
ECO11_SRC/tb/models/sg13g2_slgcp_1.v
ECO11_SRC/rtl/bce_regs.sv
eco/formal/coalesce_timer_props.sv
