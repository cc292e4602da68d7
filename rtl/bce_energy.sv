// ============================================================================
// bce_energy.sv  Power, smoothed power and burst framer
// ============================================================================

module bce_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [9:0]  in_i,
  input  logic [9:0]  in_q,
  input  logic [39:0] in_ts,

  input  logic        det_en,
  input  logic [3:0]  alpha,
  input  logic [19:0] thr_on,
  input  logic [19:0] bst_thr_off,
  input  logic [15:0] bst_hang,
  input  logic [19:0] bst_burst_max,

  output logic        tag,
  output logic        tag_next,
  output logic        tag_first,
  output logic        open_pulse,

  output logic        close,
  output logic [39:0] res_start,
  output logic [19:0] res_duration,
  output logic [39:0] res_power_sum,
  output logic [19:0] res_peak,
  output logic        res_long,
  output logic [4:0]  res_len_log2,

  output logic        burst_open,
  output logic        finish_window,
  output logic        blocked_pulse,
  output logic        long_pulse
);

  // Every clock gate is also open while the reset is low, so that gated
  // registers take their reset values on clock edges in a simulation whose
  // reset is low from the start and never falls.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam logic [5:0] WINDOW_SAMPLES = 6'd40;
  localparam int         BUFFER_DEPTH   = 3;

  // ==========================================================================
  // Detector clock
  // ==========================================================================
  // Runs from a sample at the port register until it has left stage 3.
  logic valid1;
  logic valid2;
  logic valid3;
  logic detect_clk;

  bce_clock_gate u_detect_gate (
    .clk         (clk),
    .enable      (in_reset | in_valid | valid1 | valid2 | valid3),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // ==========================================================================
  // Stage 1: instantaneous power
  // ==========================================================================
  logic signed [19:0] square_i;
  logic signed [19:0] square_q;
  logic        [19:0] power_next;

  assign square_i   = $signed(in_i) * $signed(in_i);
  assign square_q   = $signed(in_q) * $signed(in_q);
  assign power_next = 20'(square_i) + 20'(square_q);

  logic       shift_clk;
  logic [3:0] shift;

  // A local copy of ALPHA keeps the wire from the register file out of the
  // one-cycle recursion. It is taken with the sample, which is the value the
  // smoothing stage uses, and is clocked only when ALPHA has changed.
  bce_clock_gate u_shift_gate (
    .clk         (detect_clk),
    .enable      (in_reset | (in_valid & (alpha != shift))),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd4;
    end else begin
      shift <= alpha;
    end
  end

  // The smoothing takes the copy one cycle later, with the sample.
  logic       smooth_shift_clk;
  logic [3:0] smooth_shift;

  bce_clock_gate u_smooth_shift_gate (
    .clk         (detect_clk),
    .enable      (in_reset | (valid1 & (shift != smooth_shift))),
    .test_enable (scan_en),
    .gated_clk   (smooth_shift_clk)
  );

  always_ff @(posedge smooth_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_shift <= 4'd4;
    end else begin
      smooth_shift <= shift;
    end
  end

  // ==========================================================================
  // Sample buffer
  // ==========================================================================
  // Power and timestamp of each sample are written once, into the entry
  // under a one-hot slot that rotates with every detector clock. Stage 3
  // reads the entry written two slots before, and stage 4 the entry under
  // the slot. The upper timestamp bits of an entry are clocked only when they
  // differ from the new sample's. Only the entry under the slot sees the new
  // power and timestamp on its data pins.
  logic [BUFFER_DEPTH-1:0]       buffer_slot;
  logic [BUFFER_DEPTH-1:0][19:0] buffer_power;
  logic [BUFFER_DEPTH-1:0][39:0] buffer_ts;

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_slot <= BUFFER_DEPTH'(1);
    end else begin
      buffer_slot <= {buffer_slot[BUFFER_DEPTH-2:0], buffer_slot[BUFFER_DEPTH-1]};
    end
  end

  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : gen_buffer
    logic        write;
    logic        low_clk;
    logic        high_clk;
    logic [19:0] power_q;
    logic [3:0]  ts_low_q;
    logic [39:4] ts_high_q;
    logic [19:0] power_in;
    logic [3:0]  ts_low_in;

    assign write     = in_valid & buffer_slot[k];
    assign power_in  = power_next & {20{buffer_slot[k]}};
    assign ts_low_in = in_ts[3:0] & {4{buffer_slot[k]}};

    bce_clock_gate u_low_gate (
      .clk         (detect_clk),
      .enable      (in_reset | write),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    bce_clock_gate u_high_gate (
      .clk         (detect_clk),
      .enable      (in_reset | (write & (ts_high_q != in_ts[39:4]))),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        power_q  <= '0;
        ts_low_q <= '0;
      end else begin
        power_q  <= power_in;
        ts_low_q <= ts_low_in;
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        ts_high_q <= '0;
      end else begin
        ts_high_q <= in_ts[39:4];
      end
    end

    assign buffer_power[k] = power_q;
    assign buffer_ts[k]    = {ts_high_q, ts_low_q};
  end

  // Smoothing and decision samples
  logic [BUFFER_DEPTH-1:0] previous_slot;
  logic [BUFFER_DEPTH-1:0] earlier_slot;
  logic [19:0]             power2;
  logic [19:0]             power3;
  logic [39:0]             ts3;

  assign previous_slot = {buffer_slot[0], buffer_slot[BUFFER_DEPTH-1:1]};
  assign earlier_slot  = {previous_slot[0], previous_slot[BUFFER_DEPTH-1:1]};

  always_comb begin
    power2 = '0;
    power3 = '0;
    ts3    = '0;
    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      if (earlier_slot[k]) begin
        power2 = power2 | buffer_power[k];
      end
      if (buffer_slot[k]) begin
        power3 = power3 | buffer_power[k];
        ts3    = ts3 | buffer_ts[k];
      end
    end
  end

  // ==========================================================================
  // Stage 3: smoothing
  // ==========================================================================
  // With P = 256 p split at bit ALPHA into high and low parts, and s split
  // alike, (P - s) >>> ALPHA equals P_high - s_high - (s_low > P_low). The
  // recursion then runs through one shifter and one three-input adder.
  // Each sample is smoothed in stage 3 rather than stage 2, so that the
  // smoothing register also serves as the level that stage 4 compares.
  logic [27:0] smooth;
  logic [27:0] scaled_power;
  logic [27:0] low_mask;
  logic [27:0] power_high;
  logic [27:0] smooth_high;
  logic        borrow;
  logic [27:0] smooth_sum;

  assign scaled_power = {power2, 8'd0};
  assign low_mask     = ~(28'hFFFFFFF << smooth_shift);
  assign power_high   = scaled_power >> smooth_shift;
  assign smooth_high  = smooth >> smooth_shift;
  assign borrow       = (smooth & low_mask) > (scaled_power & low_mask);
  assign smooth_sum   = smooth - smooth_high + power_high - 28'(borrow);

  logic        smooth_clk;
  logic [19:0] level3;

  bce_clock_gate u_smooth_gate (
    .clk         (detect_clk),
    .enable      (in_reset | valid2),
    .test_enable (scan_en),
    .gated_clk   (smooth_clk)
  );

  always_ff @(posedge smooth_clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth <= '0;
    end else begin
      smooth <= smooth_sum;
    end
  end

  assign level3 = smooth[27:8];

  // ==========================================================================
  // Stage 4: framer decision
  // ==========================================================================
  logic [15:0] run_length;
  logic [19:0] count;
  logic [39:0] start;
  logic [39:0] power_sum;
  logic [19:0] peak;
  logic        cut;
  logic [5:0]  window;

  // Thresholds and limits
  // The decision on the sample after n0 can fall in the open_pulse cycle, so
  // the burst settings must already hold the new burst's values then. The run
  // counts the current sample in advance (it is at least 1), so a HANG of 0
  // closes like a HANG of 1 without a special case.
  logic        above_on;
  logic        below_off;
  logic        run_full;
  logic        measured;

  assign above_on  = level3 > thr_on;
  assign below_off = level3 < bst_thr_off;
  assign run_full  = run_length >= bst_hang;
  assign measured  = count < bst_burst_max;

  // Decisions
  logic wants_open;
  logic open_now;
  logic block_now;
  logic step_now;
  logic tag_now;
  logic close_now;

  assign wants_open = valid3 & ~burst_open & det_en & above_on;
  assign open_now   = wants_open & ~finish_window;
  assign block_now  = wants_open & finish_window;
  assign step_now   = valid3 & burst_open;
  assign tag_now    = open_now | (step_now & measured);
  assign tag_next   = tag_now;
  assign close_now  = step_now & below_off & run_full;

  // Burst operands
  // Power and timestamp are held at zero unless the sample opens or belongs
  // to a burst, so that the sum, the peak and the start do not toggle at
  // idle.
  logic [19:0] burst_power;
  logic [39:0] burst_ts;

  assign burst_power = power3 & {20{burst_open | wants_open}};
  assign burst_ts    = ts3 & {40{wants_open}};

  // Results including the current sample
  logic [19:0] count_next;
  logic [39:0] sum_next;
  logic [19:0] peak_next;
  logic        cut_next;

  assign count_next = measured ? count + 20'd1 : count;
  assign sum_next   = measured ? power_sum + 40'(burst_power) : power_sum;
  assign peak_next  = (measured && burst_power > peak) ? burst_power : peak;
  assign cut_next   = cut | ~measured;

  // Framer clock
  // Runs while a burst is open or finishing, for a sample that may open one,
  // and for the edge that ends each pulse.
  logic framer_busy;
  logic framer_clk;

  assign framer_busy = wants_open | burst_open | finish_window |
                       tag | tag_first | close | blocked_pulse | long_pulse;

  bce_clock_gate u_framer_gate (
    .clk         (clk),
    .enable      (in_reset | framer_busy),
    .test_enable (scan_en),
    .gated_clk   (framer_clk)
  );

  // Framer state
  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
    end else if (open_now) begin
      burst_open <= 1'b1;
    end else if (close_now) begin
      burst_open <= 1'b0;
    end
  end

  // Finish window, counted in samples after the closing one
  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      window        <= '0;
      finish_window <= 1'b0;
    end else if (close_now) begin
      window        <= WINDOW_SAMPLES;
      finish_window <= 1'b1;
    end else if (valid3 && finish_window) begin
      window        <= window - 6'd1;
      finish_window <= window != 6'd1;
    end
  end

  // Start time
  logic start_clk;

  bce_clock_gate u_start_gate (
    .clk         (framer_clk),
    .enable      (in_reset | open_now),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= '0;
    end else begin
      start <= burst_ts;
    end
  end

  // Run and burst accumulators
  logic burst_clk;

  bce_clock_gate u_burst_gate (
    .clk         (framer_clk),
    .enable      (in_reset | open_now | step_now),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= 16'd1;
      count      <= '0;
      power_sum  <= '0;
      peak       <= '0;
      cut        <= 1'b0;
    end else if (open_now) begin
      run_length <= 16'd1;
      count      <= 20'd1;
      power_sum  <= 40'(burst_power);
      peak       <= burst_power;
      cut        <= 1'b0;
    end else begin
      run_length <= below_off ? run_length + 16'd1 : 16'd1;
      count      <= count_next;
      power_sum  <= sum_next;
      peak       <= peak_next;
      cut        <= cut_next;
    end
  end

  // Sample-aligned pulses
  always_ff @(posedge framer_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag           <= 1'b0;
      tag_first     <= 1'b0;
      close         <= 1'b0;
      blocked_pulse <= 1'b0;
      long_pulse    <= 1'b0;
    end else begin
      tag           <= tag_now;
      tag_first     <= open_now;
      close         <= close_now;
      blocked_pulse <= block_now;
      long_pulse    <= close_now & cut_next;
    end
  end

  assign open_pulse = tag_first;

  // ==========================================================================
  // Burst results
  // ==========================================================================
  logic result_clk;

  bce_clock_gate u_result_gate (
    .clk         (framer_clk),
    .enable      (in_reset | close_now),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_start     <= '0;
      res_duration  <= '0;
      res_power_sum <= '0;
      res_peak      <= '0;
      res_long      <= 1'b0;
    end else begin
      res_start     <= start;
      res_duration  <= count_next;
      res_power_sum <= sum_next;
      res_peak      <= peak_next;
      res_long      <= cut_next;
    end
  end

  // Length exponent, one cycle after the close
  logic [4:0] length_msb;
  logic       length_half;
  logic       length_clk;

  always_comb begin
    length_msb  = '0;
    length_half = 1'b0;
    for (int k = 1; k < 20; k++) begin
      if (res_duration[k]) begin
        length_msb  = 5'(k);
        length_half = res_duration[k-1];
      end
    end
  end

  bce_clock_gate u_length_gate (
    .clk         (framer_clk),
    .enable      (in_reset | close),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_len_log2 <= '0;
    end else begin
      res_len_log2 <= length_msb + 5'(length_half);
    end
  end

endmodule
