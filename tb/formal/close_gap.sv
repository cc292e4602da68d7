// ============================================================================
// close_gap.sv  Cycles between framer closes, for both formal tasks
// ============================================================================

module close_gap (
  input  logic clk,
  input  logic rst_n,
  input  logic close,
  output logic gap_ok
);

  // A close opens the finish window of 40 samples, and the next burst needs
  // one sample to open and one more to close. The framer task proves this
  // spacing and the sweep task assumes it.
  localparam int CloseGap = 42;
  localparam int GapMax   = 63;

  logic [5:0] gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 6'(GapMax);
    end else if (close) begin
      gap <= 6'd1;
    end else if (gap != 6'(GapMax)) begin
      gap <= gap + 6'd1;
    end
  end

  assign gap_ok = gap >= 6'(CloseGap);

endmodule
