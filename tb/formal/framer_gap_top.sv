// ============================================================================
// framer_gap_top.sv  Formal harness of the framer's close spacing
// ============================================================================

module framer_gap_top (
  input  logic        clk,
  input  logic        reset_pin_n,

  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [39:0] in_ts,
  input  logic        det_en,
  input  logic [3:0]  alpha,
  input  logic [19:0] thr_on,
  input  logic [19:0] bst_thr_off,
  input  logic [15:0] bst_hang,
  input  logic [19:0] bst_burst_max
);

  // --------------------------------------------------------------------------
  // Domain reset
  // --------------------------------------------------------------------------
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= reset_pin_n;
  end

  // --------------------------------------------------------------------------
  // Framer
  // --------------------------------------------------------------------------
  logic close;

  bce_energy u_energy (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_ts         (in_ts),
    .det_en        (det_en),
    .alpha         (alpha),
    .thr_on        (thr_on),
    .bst_thr_off   (bst_thr_off),
    .bst_hang      (bst_hang),
    .bst_burst_max (bst_burst_max),
    .tag           (),
    .tag_next      (),
    .tag_first     (),
    .open_pulse    (),
    .close         (close),
    .res_start     (),
    .res_duration  (),
    .res_power_sum (),
    .res_peak      (),
    .res_long      (),
    .res_len_log2  (),
    .burst_open    (),
    .finish_window (),
    .blocked_pulse (),
    .long_pulse    ()
  );

  // --------------------------------------------------------------------------
  // Cycles since the last close
  // --------------------------------------------------------------------------
  logic gap_ok;

  close_gap u_gap (
    .clk    (clk),
    .rst_n  (rst_n),
    .close  (close),
    .gap_ok (gap_ok)
  );

  // --------------------------------------------------------------------------
  // Close spacing
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    assert (rst_n || !close);
    if (rst_n) begin
      close_gap: assert (!close || gap_ok);
    end
  end

endmodule
