// ============================================================================
// coalesce_timer_props.sv  Properties of the coalescing count and timer
// ============================================================================
// Bound into bce_regs by coalesce_timer.sby. The register unit steps the
// holdoff timer as a lower byte and an upper 16-bit part that takes a carry
// registered one edge early. The reference here is the
// plain 24-bit timer of the Eleuthera-BCE interface specification, section
// 6.2, clocked by the same gated clock and cleared by the same flush.

module coalesce_timer_props (
  input logic        holdoff_clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        pending_flush,
  input logic [5:0]  pending_records,
  input logic [5:0]  coalesce_level,
  input logic [15:0] coalesce_holdoff,
  input logic [23:0] holdoff_timer,
  input logic        holdoff_carry
);

  logic [23:0] reference;

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else if (pending_flush) begin
      reference <= '0;
    end else begin
      reference <= reference + 24'd1;
    end
  end

  // The properties hold from the first reset on. Function mode: the test
  // enable would hold every clock gate open.
  logic reset_seen = 1'b0;

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    assume (!scan_en);
  end

  always_comb begin
    if (rst_n && reset_seen) begin
      // The split timer counts as the 24-bit one.
      timer_equals_reference : assert (holdoff_timer == reference);
      // The carry is 1 exactly while the lower byte is 255.
      carry_at_255 : assert (holdoff_carry == (holdoff_timer[7:0] == 8'hFF));
      // LEVEL is never 0, and the count never reaches 63: a completion at
      // 62 or less that reaches LEVEL flushes, so the count cannot wrap.
      level_not_zero : assert (coalesce_level != 6'd0);
      count_below_63 : assert (pending_records != 6'd63);
      // The timer runs only from the first counted record.
      timer_idle_without_records : assert (pending_records != 6'd0 || holdoff_timer == 24'd0);
    end
  end

endmodule

bind bce_regs coalesce_timer_props u_timer_props (
  .holdoff_clk      (holdoff_clk),
  .rst_n            (rst_n),
  .scan_en          (scan_en),
  .pending_flush    (pending_flush),
  .pending_records  (pending_records),
  .coalesce_level   (coalesce_level),
  .coalesce_holdoff (coalesce_holdoff),
  .holdoff_timer    (holdoff_timer),
  .holdoff_carry    (holdoff_carry)
);
