// ============================================================================
// bce_lag.sv  One lag: lag line, complex product, accumulator
// ============================================================================

module bce_lag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  lag,
  input  logic        line_write,
  input  logic [8:0]  line_address,
  input  logic [19:0] line_data,
  input  logic        read_next,
  input  logic [8:0]  read_base,
  input  logic        read_filled,
  input  logic        rot_tag,
  input  logic        rot_first,
  input  logic [10:0] rot_re,
  input  logic [10:0] rot_im,
  input  logic        finish,
  input  logic [4:0]  len_log2,
  output logic [15:0] result_re,
  output logic [15:0] result_im
);

  // Every clock gate is also open while the reset is low, so that gated
  // registers take their reset values on clock edges in a simulation whose
  // reset is low from the start and never falls.
  logic in_reset;

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // Every register of the lag changes only while a read, a rotated sample, a
  // term or the result rounding is on its way. The lag line keeps the free
  // clock, because it is written with every sample.
  logic unit_clk;
  logic unit_busy;
  logic read_enable;
  logic capture_enable;
  logic copy_tag;
  logic term_tag;
  logic second;
  logic third;

  assign unit_busy = read_next || read_enable || capture_enable || rot_tag || copy_tag || term_tag
                  || finish || second || third;

  bce_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (in_reset | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Read address
  // --------------------------------------------------------------------------
  // The read of sample n - lag goes out in the cycle in which sample n is
  // written. Until the line has taken lag samples since reset, the entry holds
  // no sample and the product is forced to zero.
  logic       read_clk;
  logic [8:0] read_address;
  logic       read_zero;

  bce_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (in_reset | read_next),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_next;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_zero    <= 1'b0;
    end else begin
      read_address <= read_base - lag;
      read_zero    <= !read_filled && read_base < lag;
    end
  end

  // --------------------------------------------------------------------------
  // Lag line
  // --------------------------------------------------------------------------
  logic [19:0] read_data;

  bce_sram_2p512x32 u_line (
    .clk           (clk),
    .write_enable  (line_write),
    .write_address (line_address),
    .write_data    (line_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // --------------------------------------------------------------------------
  // Capture and own copy of the rotated sample
  // --------------------------------------------------------------------------
  logic               capture_clk;
  logic               hold_zero;
  logic [19:0]        capture;
  logic               copy_clk;
  logic signed [10:0] copy_re;
  logic signed [10:0] copy_im;
  logic               copy_first;
  logic               copy_zero;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      copy_tag       <= 1'b0;
    end else begin
      capture_enable <= read_enable;
      copy_tag       <= rot_tag;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_zero <= 1'b0;
    end else if (read_enable) begin
      hold_zero <= read_zero;
    end
  end

  bce_clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (in_reset | capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Read data goes straight into the capture register
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= read_data;
    end
  end

  bce_clock_gate u_copy_gate (
    .clk         (unit_clk),
    .enable      (in_reset | rot_tag),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_re    <= '0;
      copy_im    <= '0;
      copy_first <= 1'b0;
      copy_zero  <= 1'b0;
    end else begin
      copy_re    <= rot_re;
      copy_im    <= rot_im;
      copy_first <= rot_first;
      copy_zero  <= hold_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Complex product
  // --------------------------------------------------------------------------
  // The zero is forced behind the multiplier, so that an unknown entry read
  // before the line is filled cannot reach the accumulator in simulation.
  logic signed [9:0]  past_i;
  logic signed [9:0]  past_q;
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;
  logic               term_clk;
  logic signed [15:0] term_re;
  logic signed [15:0] term_im;
  logic               term_first;

  assign past_i     = capture[9:0];
  assign past_q     = capture[19:10];
  assign product_re = copy_re * past_i + copy_im * past_q;
  assign product_im = copy_im * past_i - copy_re * past_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_tag <= 1'b0;
    end else begin
      term_tag <= copy_tag;
    end
  end

  bce_clock_gate u_term_gate (
    .clk         (unit_clk),
    .enable      (in_reset | copy_tag),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re    <= '0;
      term_im    <= '0;
      term_first <= 1'b0;
    end else begin
      term_re    <= copy_zero ? 16'sd0 : 16'(product_re >>> 6);
      term_im    <= copy_zero ? 16'sd0 : 16'(product_im >>> 6);
      term_first <= copy_first;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  logic               acc_clk;
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;

  bce_clock_gate u_acc_gate (
    .clk         (unit_clk),
    .enable      (in_reset | term_tag),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (term_first) begin
      acc_re <= 36'(term_re);
      acc_im <= 36'(term_im);
    end else begin
      acc_re <= acc_re + 36'(term_re);
      acc_im <= acc_im + 36'(term_im);
    end
  end

  // --------------------------------------------------------------------------
  // Result rounding
  // --------------------------------------------------------------------------
  // rnd(acc, L) is taken as ((2 * acc) >>> L + 1) >>> 1, which equals
  // (acc + 2^(L-1)) >>> L for L >= 1 and acc for L = 0. The real part goes
  // through the shifter in the finish cycle and the imaginary part one cycle
  // later. The shift keeps 18 bits and a range flag, the next cycle adds the
  // one and saturates.
  logic signed [35:0] scale_source;
  logic signed [36:0] shifted;
  logic               scale_clk;
  logic [17:0]        scale_low;
  logic               scale_sign;
  logic               scale_fits;
  logic [15:0]        rounded;
  logic               real_clk;
  logic               imag_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      third  <= 1'b0;
    end else begin
      second <= finish;
      third  <= second;
    end
  end

  assign scale_source = second ? acc_im : acc_re;
  assign shifted      = $signed({scale_source, 1'b0}) >>> len_log2;

  bce_clock_gate u_scale_gate (
    .clk         (unit_clk),
    .enable      (in_reset | (finish || second)),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_low  <= '0;
      scale_sign <= 1'b0;
      scale_fits <= 1'b0;
    end else begin
      scale_low  <= shifted[17:0];
      scale_sign <= shifted[36];
      scale_fits <= &shifted[36:17] || ~|shifted[36:17];
    end
  end

  always_comb begin
    logic [17:0] half;

    half = 18'(({scale_low[17], scale_low} + 19'd1) >> 1);
    if (!scale_fits) begin
      rounded = scale_sign ? 16'h8000 : 16'h7FFF;
    end else if (half[17:15] != {3{half[17]}}) begin
      rounded = half[17] ? 16'h8000 : 16'h7FFF;
    end else begin
      rounded = half[15:0];
    end
  end

  bce_clock_gate u_real_gate (
    .clk         (unit_clk),
    .enable      (in_reset | second),
    .test_enable (scan_en),
    .gated_clk   (real_clk)
  );

  bce_clock_gate u_imag_gate (
    .clk         (unit_clk),
    .enable      (in_reset | third),
    .test_enable (scan_en),
    .gated_clk   (imag_clk)
  );

  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_re <= '0;
    end else begin
      result_re <= rounded;
    end
  end

  always_ff @(posedge imag_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_im <= '0;
    end else begin
      result_im <= rounded;
    end
  end

endmodule
