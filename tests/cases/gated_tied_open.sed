# ============================================================================
# gated_tied_open.sed  Ties every clock gate's enable high
# ============================================================================
s/\.GATE([^)]*)/.GATE(tied_open)/
/^endmodule/i\
 sg13g2_tiehi tied_open_tie (.L_HI(tied_open));
