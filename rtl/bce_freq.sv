// ============================================================================
// bce_freq.sv  Instantaneous frequency histogram and readout
// ============================================================================

module bce_freq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dl_valid,
  input  logic [9:0]  burst_i,
  input  logic [9:0]  burst_q,
  input  logic [9:0]  burst_prev_i,
  input  logic [9:0]  burst_prev_q,
  input  logic        tag,
  input  logic        tag_first,
  input  logic        close,
  input  logic [4:0]  res_len_log2,
  input  logic [15:0] bst_bw_thresh,
  output logic        hist_word_valid,
  output logic [2:0]  hist_word_index,
  output logic [63:0] hist_word,
  output logic        freq_done,
  output logic [4:0]  center,
  output logic [5:0]  bandwidth
);

  // Every clock gate is also open while the reset is low, so that gated
  // registers take their reset values on clock edges in a simulation whose
  // reset is low from the start and never falls.
  logic in_reset;

  assign in_reset = !rst_n;

  // The last measured sample is at the input in the cycle of close. It is
  // counted after the product stage and the CORDIC, and the scan reads the
  // first four bins in the cycle after that.
  localparam int CORDIC_LATENCY = 13;
  localparam int SCAN_START     = CORDIC_LATENCY + 2;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // The unit clock runs from the first measured sample until the counts are
  // in, and from close until freq_done has fallen. The vectoring CORDIC
  // gates its own clock.
  logic unit_clk;
  logic unit_busy;
  logic measured;
  logic product_tag;
  logic count_tag;
  logic waiting;
  logic scan_valid;
  logic round_valid;

  assign measured  = dl_valid && tag;
  assign unit_busy = measured || product_tag || count_tag || close || waiting || scan_valid
                  || round_valid || hist_word_valid || freq_done;

  bce_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (in_reset | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Conjugate product
  // --------------------------------------------------------------------------
  // The operands come from registers that hold between bursts, so that the
  // samples that pass at idle do not toggle the multipliers.
  logic signed [9:0]  hold_i;
  logic signed [9:0]  hold_q;
  logic signed [9:0]  hold_prev_i;
  logic signed [9:0]  hold_prev_q;
  logic               product_clk;
  logic               product_first;
  logic signed [20:0] conj_re;
  logic signed [20:0] conj_im;
  logic signed [15:0] product_re;
  logic signed [15:0] product_im;

  assign hold_i      = burst_i;
  assign hold_q      = burst_q;
  assign hold_prev_i = burst_prev_i;
  assign hold_prev_q = burst_prev_q;
  assign conj_re     = hold_i * hold_prev_i + hold_q * hold_prev_q;
  assign conj_im     = hold_q * hold_prev_i - hold_i * hold_prev_q;

  bce_clock_gate u_product_gate (
    .clk         (unit_clk),
    .enable      (in_reset | measured),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_tag <= 1'b0;
    end else begin
      product_tag <= measured;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re    <= '0;
      product_im    <= '0;
      product_first <= 1'b0;
    end else begin
      product_re    <= 16'(conj_re >>> 5);
      product_im    <= 16'(conj_im >>> 5);
      product_first <= tag_first;
    end
  end

  // --------------------------------------------------------------------------
  // Vectoring CORDIC
  // --------------------------------------------------------------------------
  logic       count_first;
  logic [4:0] angle_top;
  logic [4:0] bin;

  bce_cordic #(
    .ROTATE    (1'b0),
    .WIDTH     (18),
    .OUT_WIDTH (5)
  ) u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_tag     (product_tag),
    .in_first   (product_first),
    .in_x       ({{2{product_re[15]}}, product_re}),
    .in_y       ({{2{product_im[15]}}, product_im}),
    .in_z       (16'd0),
    .out_tag    (count_tag),
    .out_first  (count_first),
    .out_result (angle_top)
  );

  // (f + 512) >> 5 with f = z >> 6 taken as 10-bit signed
  assign bin = {~angle_top[4], angle_top[3:0]};

  // --------------------------------------------------------------------------
  // Scan timing
  // --------------------------------------------------------------------------
  logic [3:0] wait_count;
  logic [2:0] scan_index;
  logic       scan_start;

  assign scan_start = waiting && wait_count == 4'(SCAN_START - 1);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
    end else if (close) begin
      waiting    <= 1'b1;
      wait_count <= 4'd1;
    end else if (waiting) begin
      waiting    <= !scan_start;
      wait_count <= wait_count + 4'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_index <= '0;
    end else if (scan_start) begin
      scan_valid <= 1'b1;
      scan_index <= '0;
    end else if (scan_valid) begin
      scan_valid <= scan_index != 3'd7;
      scan_index <= scan_index + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Histogram
  // --------------------------------------------------------------------------
  // The increment and the scan share the row multiplexers: the scan runs
  // after the last measured sample is counted and ends long before the next
  // burst reaches the histogram.
  logic [31:0][19:0] bin_count;
  logic [2:0]        lane_row;
  logic [3:0][19:0]  lane_count;
  logic [19:0]       count_next;

  assign lane_row = scan_valid ? scan_index : bin[4:2];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_count[j] = bin_count[{lane_row, 2'(j)}];
    end
  end

  assign count_next = (count_first ? 20'd0 : lane_count[bin[1:0]]) + 20'd1;

  // One gate per bin. The first sample of a burst opens every gate, and the
  // bins it does not hit load zero.
  for (genvar b = 0; b < 32; b++) begin : gen_bin
    logic        hit;
    logic        load;
    logic        bin_clk;
    logic [19:0] count_q;

    assign hit  = bin == 5'(b);
    assign load = count_tag && (hit || count_first);

    bce_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (in_reset | load),
      .test_enable (scan_en),
      .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else if (hit) begin
        count_q <= count_next;
      end else begin
        count_q <= '0;
      end
    end

    assign bin_count[b] = count_q;
  end

  // --------------------------------------------------------------------------
  // Readout: rounding term
  // --------------------------------------------------------------------------
  // count * 2^16 carries no bits below 2^16, so the rounding term only adds in
  // for L of 17 and more, as 2^(L - 17) on the count itself. L is at most 20.
  logic [3:0]        round_bit;
  logic              round_clk;
  logic [2:0]        round_index;
  logic [3:0][20:0]  round_sum;

  assign round_bit = (res_len_log2 >= 5'd17) ? 4'd1 << 2'(res_len_log2 - 5'd17) : 4'd0;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= scan_valid;
    end
  end

  bce_clock_gate u_round_gate (
    .clk         (unit_clk),
    .enable      (in_reset | scan_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_index <= '0;
      round_sum   <= '0;
    end else begin
      round_index <= scan_index;
      for (int j = 0; j < 4; j++) begin
        round_sum[j] <= {1'b0, lane_count[j]} + 21'(round_bit);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Readout: scale and saturate
  // --------------------------------------------------------------------------
  // sum * 2^16 >> L reaches 2^16 exactly when sum >> L is not zero
  logic [3:0][15:0] scaled;
  logic             word_clk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if ((round_sum[j] >> res_len_log2) != 21'd0) begin
        scaled[j] = 16'hFFFF;
      end else begin
        scaled[j] = 16'({round_sum[j], 16'd0} >> res_len_log2);
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_word_valid <= 1'b0;
    end else begin
      hist_word_valid <= round_valid;
    end
  end

  bce_clock_gate u_word_gate (
    .clk         (unit_clk),
    .enable      (in_reset | round_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_word_index <= '0;
      hist_word       <= '0;
    end else begin
      hist_word_index <= round_index;
      hist_word       <= scaled;
    end
  end

  // --------------------------------------------------------------------------
  // Center and bandwidth
  // --------------------------------------------------------------------------
  // All lane pairs and the running maximum are compared side by side, so the
  // last word settles in one cycle. Lower bins win equal values.
  logic [3:0][15:0] field;
  logic             first_word;
  logic             last_word;
  logic [3:0]       lane_top;
  logic [15:0]      top_value;
  logic [4:0]       top_bin;
  logic [2:0]       wide_hits;
  logic [5:0]       wide_next;
  logic [15:0]      best_value;
  logic [4:0]       best_bin;
  logic [5:0]       wide_count;
  logic             best_clk;
  logic             final_word;
  logic             final_clk;

  assign field      = hist_word;
  assign first_word = hist_word_index == 3'd0;
  assign last_word  = hist_word_index == 3'd7;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_top[j] = first_word || field[j] > best_value;
      for (int i = 0; i < 4; i++) begin
        if (i < j && field[j] <= field[i]) begin
          lane_top[j] = 1'b0;
        end
        if (i > j && field[j] < field[i]) begin
          lane_top[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    top_value = best_value;
    top_bin   = best_bin;
    for (int j = 0; j < 4; j++) begin
      if (lane_top[j]) begin
        top_value = field[j];
        top_bin   = {hist_word_index, 2'(j)};
      end
    end
  end

  always_comb begin
    wide_hits = '0;
    for (int j = 0; j < 4; j++) begin
      wide_hits = wide_hits + 3'(field[j] >= bst_bw_thresh);
    end
  end

  assign wide_next = (first_word ? 6'd0 : wide_count) + 6'(wide_hits);

  bce_clock_gate u_best_gate (
    .clk         (unit_clk),
    .enable      (in_reset | hist_word_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= '0;
      best_bin   <= '0;
      wide_count <= '0;
    end else begin
      best_value <= top_value;
      best_bin   <= top_bin;
      wide_count <= wide_next;
    end
  end

  assign final_word = hist_word_valid && last_word;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_done <= 1'b0;
    end else begin
      freq_done <= final_word;
    end
  end

  bce_clock_gate u_final_gate (
    .clk         (unit_clk),
    .enable      (in_reset | final_word),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      center    <= '0;
      bandwidth <= '0;
    end else begin
      center    <= top_bin;
      bandwidth <= wide_next;
    end
  end

endmodule
