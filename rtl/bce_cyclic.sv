// ============================================================================
// bce_cyclic.sv  Cyclic autocorrelation: NCO, rotation, lag lines
// ============================================================================

module bce_cyclic
  import bce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      dl_valid,
  input  logic [9:0]                dl_i,
  input  logic [9:0]                dl_q,
  input  logic [9:0]                burst_i,
  input  logic [9:0]                burst_q,
  input  logic                      tag,
  input  logic                      tag_first,
  input  logic                      close,
  input  logic [4:0]                res_len_log2,
  input  logic [31:0]               bst_cyc_freq,
  input  logic [NUM_LAGS-1:0][8:0]  bst_lag,
  output logic                      cyc_done,
  output logic [NUM_LAGS-1:0][15:0] cyc_re,
  output logic [NUM_LAGS-1:0][15:0] cyc_im
);

  // Every clock gate is also open while the reset is low, so that gated
  // registers take their reset values on clock edges in a simulation whose
  // reset is low from the start and never falls.
  logic in_reset;

  assign in_reset = !rst_n;

  // A sample at the input reaches the NCO register one cycle later and leaves
  // the CORDIC CORDIC_LATENCY cycles after that. Each lag copies it one cycle
  // later again, together with the read data, which lands two cycles after its
  // read. The raw sample is therefore written, and its partner read, at delay
  // stage WRITE_STAGE. The accumulators are final FINISH_CYCLE cycles after
  // the last measured sample, which is at the input with close.
  localparam int CORDIC_LATENCY = 13;
  localparam int WRITE_STAGE    = 1 + CORDIC_LATENCY + 1 - 2;
  localparam int FINISH_CYCLE   = WRITE_STAGE + 4;

  // --------------------------------------------------------------------------
  // Write path clock
  // --------------------------------------------------------------------------
  // The write path runs while a sample is at the input or in the delay ring.
  logic                         write_clk;
  logic                         measured;
  logic [WRITE_STAGE-1:0]       entry_valid;
  logic [WRITE_STAGE-1:0]       entry_tag;
  logic [WRITE_STAGE-1:0][19:0] entry_sample;

  assign measured = dl_valid && tag;

  bce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (in_reset | dl_valid | (|entry_valid)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // --------------------------------------------------------------------------
  // Raw sample delay ring
  // --------------------------------------------------------------------------
  // The ring has one entry per cycle of delay, and ring_pointer steps every
  // cycle while the write path runs. It is decoded from a count, which clocks
  // four flops per cycle instead of one per entry. The entry under the
  // pointer was written WRITE_STAGE cycles ago: it goes to the lag lines in
  // this cycle and takes the input sample at the edge. The entry after it
  // holds the sample that is one cycle from the write. An entry without a
  // sample clears its valid bit as the pointer passes. Only the entry under
  // the pointer sees the input sample on its data pins: a toggling data pin
  // of a scan flop costs about as much as a clock edge, and the ring would
  // otherwise carry the sample bus into all its entries in every cycle.
  logic [3:0]             ring_count;
  logic [3:0]             count_next;
  logic [WRITE_STAGE-1:0] ring_pointer;
  logic [WRITE_STAGE-1:0] ring_next;

  assign count_next = (ring_count == 4'(WRITE_STAGE - 1)) ? 4'd0 : ring_count + 4'd1;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
    end else begin
      ring_count <= count_next;
    end
  end

  for (genvar e = 0; e < WRITE_STAGE; e++) begin : gen_pointer
    assign ring_pointer[e] = ring_count == 4'(e);
    assign ring_next[e]    = count_next == 4'(e);
  end

  for (genvar e = 0; e < WRITE_STAGE; e++) begin : gen_entry
    logic        entry_clk;
    logic        valid_q;
    logic        tag_q;
    logic [19:0] sample_q;
    logic [19:0] sample_in;

    assign sample_in = {dl_q, dl_i} & {20{ring_pointer[e]}};

    bce_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (in_reset | (ring_pointer[e] & (dl_valid | valid_q))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q  <= 1'b0;
        tag_q    <= 1'b0;
        sample_q <= '0;
      end else begin
        valid_q  <= dl_valid;
        tag_q    <= measured;
        sample_q <= sample_in;
      end
    end

    assign entry_valid[e]  = valid_q;
    assign entry_tag[e]    = tag_q;
    assign entry_sample[e] = sample_q;
  end

  // Entry reads
  logic        line_write;
  logic [19:0] line_data;
  logic        line_step;
  logic        read_next;

  always_comb begin
    line_write = 1'b0;
    line_data  = '0;
    line_step  = 1'b0;
    read_next  = 1'b0;
    for (int e = 0; e < WRITE_STAGE; e++) begin
      line_write = line_write | (ring_pointer[e] & entry_valid[e]);
      line_data  = line_data | ({20{ring_pointer[e]}} & entry_sample[e]);
      line_step  = line_step | (ring_next[e] & entry_valid[e]);
      read_next  = read_next | (ring_next[e] & entry_tag[e]);
    end
  end

  // --------------------------------------------------------------------------
  // Lag-line write pointer
  // --------------------------------------------------------------------------
  // write_pointer is the address of the sample one cycle before its write, so
  // that each lag can register its read address, and the write itself goes
  // to the address before it. line_filled is set once all 512 entries hold a
  // sample. Bits 4 and up and line_filled are clocked only when the low bits
  // carry.
  logic       pointer_clk;
  logic       pointer_high_clk;
  logic [8:0] line_address;
  logic [8:0] write_pointer;
  logic [8:0] pointer_step;
  logic       line_filled;

  assign pointer_step = write_pointer + 9'd1;

  bce_clock_gate u_pointer_gate (
    .clk         (write_clk),
    .enable      (in_reset | line_step),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  bce_clock_gate u_pointer_high_gate (
    .clk         (pointer_clk),
    .enable      (in_reset | (&write_pointer[3:0])),
    .test_enable (scan_en),
    .gated_clk   (pointer_high_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer[3:0] <= '0;
    end else begin
      write_pointer[3:0] <= pointer_step[3:0];
    end
  end

  always_ff @(posedge pointer_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer[8:4] <= '0;
      line_filled        <= 1'b0;
    end else begin
      write_pointer[8:4] <= pointer_step[8:4];
      line_filled        <= line_filled || write_pointer == 9'd511;
    end
  end

  assign line_address = write_pointer - 9'd1;

  // The lags see the pointer only with a read, so that their read address
  // arithmetic stays still while the line is written at idle.
  logic [8:0] read_base;

  assign read_base = write_pointer & {9{read_next}};

  // --------------------------------------------------------------------------
  // Burst control clock
  // --------------------------------------------------------------------------
  // NCO, rotation input and burst-end timing change only on a measured sample
  // and from close until cyc_done has fallen.
  logic       control_clk;
  logic       control_busy;
  logic       rotate_tag;
  logic       waiting;
  logic       finish;
  logic [1:0] result_wait;

  assign control_busy = measured || rotate_tag || close || waiting || finish || (|result_wait)
                     || cyc_done;

  bce_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (in_reset | control_busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // --------------------------------------------------------------------------
  // NCO and rotation input
  // --------------------------------------------------------------------------
  logic        phase_clk;
  logic [31:0] phase;
  logic        phase_first;
  logic [19:0] rotate_sample;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_tag <= 1'b0;
    end else begin
      rotate_tag <= measured;
    end
  end

  bce_clock_gate u_phase_gate (
    .clk         (control_clk),
    .enable      (in_reset | measured),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= '0;
      phase_first   <= 1'b0;
      rotate_sample <= '0;
    end else begin
      phase         <= tag_first ? 32'd0 : phase + bst_cyc_freq;
      phase_first   <= tag_first;
      rotate_sample <= {burst_q, burst_i};
    end
  end

  // --------------------------------------------------------------------------
  // Rotation by -phi
  // --------------------------------------------------------------------------
  logic        rot_tag;
  logic        rot_first;
  logic [21:0] rot_result;
  logic [15:0] rot_angle;

  assign rot_angle = -phase[31:16];

  bce_cordic #(
    .ROTATE    (1'b1),
    .WIDTH     (14),
    .OUT_WIDTH (11)
  ) u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_tag     (rotate_tag),
    .in_first   (phase_first),
    .in_x       ({{2{rotate_sample[9]}}, rotate_sample[9:0], 2'b00}),
    .in_y       ({{2{rotate_sample[19]}}, rotate_sample[19:10], 2'b00}),
    .in_z       (rot_angle),
    .out_tag    (rot_tag),
    .out_first  (rot_first),
    .out_result (rot_result)
  );

  // --------------------------------------------------------------------------
  // Burst-end timing
  // --------------------------------------------------------------------------
  logic [4:0] wait_count;
  logic       finish_start;

  assign finish_start = waiting && wait_count == 5'(FINISH_CYCLE - 1);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
    end else if (close) begin
      waiting    <= 1'b1;
      wait_count <= 5'd1;
    end else if (waiting) begin
      waiting    <= !finish_start;
      wait_count <= wait_count + 5'd1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish      <= 1'b0;
      result_wait <= '0;
      cyc_done    <= 1'b0;
    end else begin
      finish      <= finish_start;
      result_wait <= {result_wait[0], finish};
      cyc_done    <= result_wait[1];
    end
  end

  // --------------------------------------------------------------------------
  // Lags
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < NUM_LAGS; k++) begin : gen_lag
    bce_lag u_lag (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .lag          (bst_lag[k]),
      .line_write   (line_write),
      .line_address (line_address),
      .line_data    (line_data),
      .read_next    (read_next),
      .read_base    (read_base),
      .read_filled  (line_filled),
      .rot_tag      (rot_tag),
      .rot_first    (rot_first),
      .rot_re       (rot_result[10:0]),
      .rot_im       (rot_result[21:11]),
      .finish       (finish),
      .len_log2     (res_len_log2),
      .result_re    (cyc_re[k]),
      .result_im    (cyc_im[k])
    );
  end

endmodule
