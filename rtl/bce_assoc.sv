// ============================================================================
// bce_assoc.sv  Transmitter association over twelve tracks
// ============================================================================

module bce_assoc
  import bce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         close,
  input  logic [39:0]                  res_start,
  input  logic [19:0]                  res_duration,
  input  logic                         freq_done,
  input  logic [4:0]                   center,
  input  logic [5:0]                   bandwidth,
  input  logic [11:0]                  bst_match_thr,
  input  logic                         ts_carry38,

  output logic [NUM_TRACKS-1:0]        trk_valid,
  output logic [NUM_TRACKS-1:0]        trk_gen,
  output logic [NUM_TRACKS-1:0][1:0]   trk_age,
  output logic [NUM_TRACKS-1:0][39:0]  trk_start,
  output logic [NUM_TRACKS-1:0][31:0]  trk_hop,
  output logic [NUM_TRACKS-1:0]        trk_hop_valid,
  output logic [NUM_TRACKS-1:0][4:0]   trk_freq,
  output logic [NUM_TRACKS-1:0][5:0]   trk_bw,
  output logic [NUM_TRACKS-1:0][15:0]  trk_duty,
  output logic [NUM_TRACKS-1:0][11:0]  trk_dur,
  output logic [NUM_TRACKS-1:0][7:0]   trk_count,

  output logic                         trk_write,
  output logic [3:0]                   trk_write_index,
  output logic                         trk_replace,

  output logic                         assoc_done,
  output logic [3:0]                   assoc_track,
  output logic                         assoc_gen,
  output logic                         assoc_replaced,
  output logic [15:0]                  assoc_duty,
  output logic [31:0]                  assoc_hop
);

  localparam int LAST_TRACK = NUM_TRACKS - 1;

  // Every clock gate is also open while the reset is low. A simulation that
  // starts with the reset already low sees no falling edge, and a gated
  // register then takes its reset value only on a clock edge.
  logic                         in_reset;

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // The unit runs from close to assoc_done and on each ts_carry38 step, and
  // every register holds its value outside those cycles.
  logic                         sweep_busy;
  logic                         s0_valid;
  logic                         s1_valid;
  logic                         s2_valid;
  logic                         s3_valid;
  logic                         score_pulse;
  logic                         select_pulse;
  logic                         unit_busy;
  logic                         unit_clk;

  assign unit_busy = close | sweep_busy | s0_valid | s1_valid | s2_valid | s3_valid
                   | freq_done | score_pulse | select_pulse | assoc_done | ts_carry38;

  bce_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (in_reset | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Sweep over the tracks after close
  // --------------------------------------------------------------------------
  // S and D are final at close and the tracks do not change before the
  // write, so one shared datapath visits a track a cycle and leaves dt, the
  // hop error term and the duty cycle of every track in registers by cycle 16.

  logic [3:0]                   sweep_index;
  logic                         sweep_step;

  assign sweep_step = close | sweep_busy;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy  <= 1'b0;
      sweep_index <= '0;
    end else if (sweep_step) begin
      sweep_busy  <= (sweep_index != 4'(LAST_TRACK));
      sweep_index <= (sweep_index == 4'(LAST_TRACK)) ? '0 : sweep_index + 4'd1;
    end
  end

  // track read
  logic [3:0]                   s0_index;
  logic [39:0]                  s0_start;
  logic [31:0]                  s0_hop;
  logic                         s0_hop_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= sweep_step;
    end
  end

  logic                         s0_clk;

  bce_clock_gate u_s0_gate (
    .clk         (unit_clk),
    .enable      (in_reset | sweep_step),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_index     <= '0;
      s0_start     <= '0;
      s0_hop       <= '0;
      s0_hop_valid <= 1'b0;
    end else begin
      s0_index <= sweep_index;
      for (int t = 0; t < NUM_TRACKS; t++) begin
        if (sweep_index == 4'(t)) begin
          s0_start     <= trk_start[t];
          s0_hop       <= trk_hop[t];
          s0_hop_valid <= trk_hop_valid[t];
        end
      end
    end
  end

  // start difference
  logic [39:0]                  start_diff;
  logic [31:0]                  dt;

  assign start_diff = res_start - s0_start;
  assign dt         = (|start_diff[39:32]) ? '1 : start_diff[31:0];

  logic [3:0]                   s1_index;
  logic [31:0]                  s1_dt;
  logic [31:0]                  s1_hop;
  logic                         s1_hop_valid;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  logic                         s1_clk;

  bce_clock_gate u_s1_gate (
    .clk         (unit_clk),
    .enable      (in_reset | s0_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_index     <= '0;
      s1_dt        <= '0;
      s1_hop       <= '0;
      s1_hop_valid <= 1'b0;
    end else begin
      s1_index     <= s0_index;
      s1_dt        <= dt;
      s1_hop       <= s0_hop;
      s1_hop_valid <= s0_hop_valid;
    end
  end

  // hop error term
  logic                         dt_below_hop;
  logic [19:0]                  error_high;
  logic [5:0]                   error_term;

  assign dt_below_hop = s1_dt < s1_hop;
  assign error_high   = dt_below_hop ? 20'((s1_hop - s1_dt) >> 12) : 20'((s1_dt - s1_hop) >> 12);

  always_comb begin
    if (!s1_hop_valid) begin
      error_term = '0;
    end else if (|error_high[19:6]) begin
      error_term = '1;
    end else begin
      error_term = error_high[5:0];
    end
  end

  // lg(dt), with lg(0) taken as 0
  logic [4:0]                   dt_msb;
  logic                         dt_half;
  logic [5:0]                   dt_lg;

  always_comb begin
    dt_msb  = '0;
    dt_half = 1'b0;
    for (int b = 1; b < 32; b++) begin
      if (s1_dt[b]) begin
        dt_msb  = 5'(b);
        dt_half = s1_dt[b-1];
      end
    end
  end

  assign dt_lg = {1'b0, dt_msb} + {5'd0, dt_half};

  logic [3:0]                   s2_index;
  logic [31:0]                  s2_dt;
  logic [5:0]                   s2_error;
  logic [5:0]                   s2_lg;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  logic                         s2_clk;

  bce_clock_gate u_s2_gate (
    .clk         (unit_clk),
    .enable      (in_reset | s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_index <= '0;
      s2_dt    <= '0;
      s2_error <= '0;
      s2_lg    <= '0;
    end else begin
      s2_index <= s1_index;
      s2_dt    <= s1_dt;
      s2_error <= error_term;
      s2_lg    <= dt_lg;
    end
  end

  // duty shift: v = D * 2^16 >> (H - 1), rounded in the next cycle
  logic [35:0]                  duty_shifted;
  logic [16:0]                  duty_fraction;
  logic                         duty_over;

  assign duty_shifted = {res_duration, 16'd0} >> (s2_lg - 6'd1);

  always_comb begin
    if (s2_lg == '0) begin
      duty_fraction = '0;
      duty_over     = |res_duration;
    end else begin
      duty_fraction = duty_shifted[16:0];
      duty_over     = |duty_shifted[35:17];
    end
  end

  logic [3:0]                   s3_index;
  logic [31:0]                  s3_dt;
  logic [5:0]                   s3_error;
  logic [16:0]                  s3_fraction;
  logic                         s3_over;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  logic                         s3_clk;

  bce_clock_gate u_s3_gate (
    .clk         (unit_clk),
    .enable      (in_reset | s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_index    <= '0;
      s3_dt       <= '0;
      s3_error    <= '0;
      s3_fraction <= '0;
      s3_over     <= 1'b0;
    end else begin
      s3_index    <= s2_index;
      s3_dt       <= s2_dt;
      s3_error    <= s2_error;
      s3_fraction <= duty_fraction;
      s3_over     <= duty_over;
    end
  end

  // rounding and saturation
  logic [16:0]                  duty_rounded;
  logic [15:0]                  duty;

  assign duty_rounded = 17'(({1'b0, s3_fraction} + 18'd1) >> 1);
  assign duty         = (s3_over | duty_rounded[16]) ? '1 : duty_rounded[15:0];

  // --------------------------------------------------------------------------
  // Per-track sweep results
  // --------------------------------------------------------------------------
  logic [NUM_TRACKS-1:0][31:0]  candidate_hop;
  logic [NUM_TRACKS-1:0][15:0]  candidate_duty;
  logic [NUM_TRACKS-1:0][5:0]   track_error;

  for (genvar t = 0; t < NUM_TRACKS; t++) begin : gen_candidate
    logic        candidate_clk;
    logic [31:0] hop_q;
    logic [15:0] duty_q;
    logic [5:0]  error_q;

    bce_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (in_reset | (s3_valid && s3_index == 4'(t))),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk or negedge rst_n) begin
      if (!rst_n) begin
        hop_q   <= '0;
        duty_q  <= '0;
        error_q <= '0;
      end else begin
        hop_q   <= s3_dt;
        duty_q  <= duty;
        error_q <= s3_error;
      end
    end

    assign candidate_hop[t]  = hop_q;
    assign candidate_duty[t] = duty_q;
    assign track_error[t]    = error_q;
  end

  // --------------------------------------------------------------------------
  // Burst-end pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_pulse  <= 1'b0;
      select_pulse <= 1'b0;
      assoc_done   <= 1'b0;
    end else begin
      score_pulse  <= freq_done;
      select_pulse <= score_pulse;
      assoc_done   <= select_pulse;
    end
  end

  assign trk_write = select_pulse;

  // --------------------------------------------------------------------------
  // Match scores
  // --------------------------------------------------------------------------
  logic [NUM_TRACKS-1:0][11:0]  score;
  logic [NUM_TRACKS-1:0][11:0]  score_q;
  logic [NUM_TRACKS-1:0]        match_q;

  always_comb begin
    for (int t = 0; t < NUM_TRACKS; t++) begin
      logic [4:0] freq_diff;
      freq_diff = (center >= trk_freq[t]) ? center - trk_freq[t] : trk_freq[t] - center;
      if (trk_valid[t] && !trk_age[t][1]) begin
        score[t] = {1'b0, freq_diff, track_error[t]};
      end else begin
        score[t] = '1;
      end
    end
  end

  logic                         score_clk;

  bce_clock_gate u_score_gate (
    .clk         (unit_clk),
    .enable      (in_reset | score_pulse),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_q <= '0;
      match_q <= '0;
    end else begin
      for (int t = 0; t < NUM_TRACKS; t++) begin
        score_q[t] <= score[t];
        match_q[t] <= score[t] < bst_match_thr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // One-cycle select
  // --------------------------------------------------------------------------
  // A matching track scores below the threshold and so below every track
  // that does not match, which keeps unmatched tracks out of the compares.
  logic [NUM_TRACKS-1:0][NUM_TRACKS-1:0] beats;

  always_comb begin
    for (int i = 0; i < NUM_TRACKS; i++) begin
      beats[i][i] = 1'b1;
      for (int j = i + 1; j < NUM_TRACKS; j++) begin
        beats[i][j] = score_q[i] <= score_q[j];
        beats[j][i] = !beats[i][j];
      end
    end
  end

  logic [3:0]                   replace_index;
  logic [NUM_TRACKS-1:0]        replace_onehot;
  logic                         any_match;
  logic [NUM_TRACKS-1:0]        winner;
  logic [NUM_TRACKS-1:0]        track_write;

  assign any_match = |match_q;

  always_comb begin
    for (int t = 0; t < NUM_TRACKS; t++) begin
      replace_onehot[t] = (replace_index == 4'(t));
      winner[t]         = (match_q[t] & (&beats[t])) | (!any_match & replace_onehot[t]);
      track_write[t]    = select_pulse & winner[t];
    end
  end

  always_comb begin
    trk_write_index = '0;
    for (int t = 0; t < NUM_TRACKS; t++) begin
      trk_write_index = trk_write_index | ({4{winner[t]}} & 4'(t));
    end
  end

  assign trk_replace = select_pulse & !any_match;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      replace_index <= '0;
    end else if (select_pulse && !any_match) begin
      replace_index <= (replace_index == 4'(LAST_TRACK)) ? '0 : replace_index + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Tracks
  // --------------------------------------------------------------------------
  logic [11:0]                  burst_dur;
  logic                         age_clk;

  assign burst_dur = (|res_duration[19:18]) ? '1 : res_duration[17:6];

  // ages of all tracks, on writes and carries
  bce_clock_gate u_age_gate (
    .clk         (unit_clk),
    .enable      (in_reset | select_pulse | ts_carry38),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  for (genvar t = 0; t < NUM_TRACKS; t++) begin : gen_track
    logic        track_clk;
    logic        valid_q;
    logic        gen_q;
    logic [1:0]  age_q;
    logic [39:0] start_q;
    logic [31:0] hop_q;
    logic        hop_valid_q;
    logic [4:0]  freq_q;
    logic [5:0]  bw_q;
    logic [15:0] duty_q;
    logic [11:0] dur_q;
    logic [7:0]  count_q;

    bce_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (in_reset | track_write[t]),
      .test_enable (scan_en),
      .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q     <= 1'b0;
        gen_q       <= 1'b0;
        start_q     <= '0;
        hop_q       <= '0;
        hop_valid_q <= 1'b0;
        freq_q      <= '0;
        bw_q        <= '0;
        duty_q      <= '0;
        dur_q       <= '0;
        count_q     <= '0;
      end else begin
        valid_q     <= 1'b1;
        gen_q       <= gen_q ^ !match_q[t];
        start_q     <= res_start;
        hop_q       <= match_q[t] ? candidate_hop[t] : '0;
        hop_valid_q <= match_q[t];
        freq_q      <= center;
        bw_q        <= bandwidth;
        duty_q      <= match_q[t] ? candidate_duty[t] : '0;
        dur_q       <= burst_dur;
        if (!match_q[t]) begin
          count_q <= 8'd1;
        end else if (count_q != '1) begin
          count_q <= count_q + 8'd1;
        end
      end
    end

    // age: a write in the same cycle wins
    always_ff @(posedge age_clk or negedge rst_n) begin
      if (!rst_n) begin
        age_q <= '0;
      end else if (track_write[t]) begin
        age_q <= '0;
      end else if (ts_carry38 && valid_q && !age_q[1]) begin
        age_q <= age_q + 2'd1;
      end
    end

    assign trk_valid[t]     = valid_q;
    assign trk_gen[t]       = gen_q;
    assign trk_age[t]       = age_q;
    assign trk_start[t]     = start_q;
    assign trk_hop[t]       = hop_q;
    assign trk_hop_valid[t] = hop_valid_q;
    assign trk_freq[t]      = freq_q;
    assign trk_bw[t]        = bw_q;
    assign trk_duty[t]      = duty_q;
    assign trk_dur[t]       = dur_q;
    assign trk_count[t]     = count_q;
  end

  // --------------------------------------------------------------------------
  // Written track for the record
  // --------------------------------------------------------------------------
  logic                         written_gen;
  logic [15:0]                  written_duty;
  logic [31:0]                  written_hop;

  always_comb begin
    written_gen  = 1'b0;
    written_duty = '0;
    written_hop  = '0;
    for (int t = 0; t < NUM_TRACKS; t++) begin
      written_gen  = written_gen  | (winner[t] & (trk_gen[t] ^ !match_q[t]));
      written_duty = written_duty | ({16{winner[t] & match_q[t]}} & candidate_duty[t]);
      written_hop  = written_hop  | ({32{winner[t] & match_q[t]}} & candidate_hop[t]);
    end
  end

  logic                         written_clk;

  bce_clock_gate u_written_gate (
    .clk         (unit_clk),
    .enable      (in_reset | select_pulse),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk or negedge rst_n) begin
    if (!rst_n) begin
      assoc_track    <= '0;
      assoc_gen      <= 1'b0;
      assoc_replaced <= 1'b0;
      assoc_duty     <= '0;
      assoc_hop      <= '0;
    end else begin
      assoc_track    <= trk_write_index;
      assoc_gen      <= written_gen;
      assoc_replaced <= !any_match;
      assoc_duty     <= written_duty;
      assoc_hop      <= written_hop;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The check starts after the first edge with the reset low, because until
  // the synchronizer has passed the pin the domain reset can read high while
  // the registers still hold their power-up values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // The sweep results must be complete when the scores are taken. The
  // property has no implication, which the formal front end cannot read.
  sweep_done_before_score: assert property (
    @(posedge clk) disable iff (!rst_n)
      !(reset_seen && freq_done) || !(close || sweep_busy || s0_valid || s1_valid || s2_valid)
  );

endmodule
