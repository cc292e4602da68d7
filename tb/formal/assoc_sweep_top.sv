// ============================================================================
// assoc_sweep_top.sv  Formal harness of the sweep and histogram readout
// ============================================================================

module assoc_sweep_top (
  input  logic        clk,
  input  logic        reset_pin_n,

  input  logic        close,
  input  logic        ts_carry38,
  input  logic [39:0] res_start,
  input  logic [19:0] res_duration,
  input  logic [11:0] bst_match_thr,

  input  logic        dl_valid,
  input  logic [9:0]  burst_i,
  input  logic [9:0]  burst_q,
  input  logic [9:0]  burst_prev_i,
  input  logic [9:0]  burst_prev_q,
  input  logic        tag,
  input  logic        tag_first,
  input  logic [4:0]  res_len_log2,
  input  logic [15:0] bst_bw_thresh
);

  // --------------------------------------------------------------------------
  // Domain reset
  // --------------------------------------------------------------------------
  // The synchronized reset changes on clock edges only, and the proof starts
  // with it asserted.
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= reset_pin_n;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  logic       freq_done;
  logic [4:0] center;
  logic [5:0] bandwidth;

  bce_freq u_freq (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .dl_valid        (dl_valid),
    .burst_i         (burst_i),
    .burst_q         (burst_q),
    .burst_prev_i    (burst_prev_i),
    .burst_prev_q    (burst_prev_q),
    .tag             (tag),
    .tag_first       (tag_first),
    .close           (close),
    .res_len_log2    (res_len_log2),
    .bst_bw_thresh   (bst_bw_thresh),
    .hist_word_valid (),
    .hist_word_index (),
    .hist_word       (),
    .freq_done       (freq_done),
    .center          (center),
    .bandwidth       (bandwidth)
  );

  bce_assoc u_assoc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .close           (close),
    .res_start       (res_start),
    .res_duration    (res_duration),
    .freq_done       (freq_done),
    .center          (center),
    .bandwidth       (bandwidth),
    .bst_match_thr   (bst_match_thr),
    .ts_carry38      (ts_carry38),
    .trk_valid       (),
    .trk_gen         (),
    .trk_age         (),
    .trk_start       (),
    .trk_hop         (),
    .trk_hop_valid   (),
    .trk_freq        (),
    .trk_bw          (),
    .trk_duty        (),
    .trk_dur         (),
    .trk_count       (),
    .trk_write       (),
    .trk_write_index (),
    .trk_replace     (),
    .assoc_done      (),
    .assoc_track     (),
    .assoc_gen       (),
    .assoc_replaced  (),
    .assoc_duty      (),
    .assoc_hop       ()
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
  // Framer
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    assume (rst_n || !close);
    assume (!rst_n || !close || gap_ok);
  end

endmodule
