// ============================================================================
// bce_record.sv  Record writer, record store and stream reader
// ============================================================================

module bce_record
  import bce_pkg::NUM_LAGS;
  import bce_pkg::NUM_TRACKS;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             close,
  input  logic [39:0]                      res_start,
  input  logic [19:0]                      res_duration,
  input  logic [39:0]                      res_power_sum,
  input  logic [19:0]                      res_peak,
  input  logic                             res_long,
  input  logic [4:0]                       res_len_log2,
  input  logic [15:0]                      burst_count,

  input  logic                             hist_word_valid,
  input  logic [2:0]                       hist_word_index,
  input  logic [63:0]                      hist_word,
  input  logic                             freq_done,
  input  logic [4:0]                       center,
  input  logic [5:0]                       bandwidth,

  input  logic                             cyc_done,
  input  logic [NUM_LAGS-1:0][15:0]        cyc_re,
  input  logic [NUM_LAGS-1:0][15:0]        cyc_im,
  input  logic [31:0]                      bst_cyc_freq,

  input  logic                             assoc_done,
  input  logic [3:0]                       assoc_track,
  input  logic                             assoc_gen,
  input  logic                             assoc_replaced,
  input  logic [15:0]                      assoc_duty,
  input  logic [31:0]                      assoc_hop,
  input  logic [NUM_TRACKS-1:0]            res_scored,
  input  logic [NUM_TRACKS-1:0][3:0]       res_tech,
  input  logic [NUM_TRACKS-1:0][7:0]       res_score,

  input  logic                             rec_ready,
  output logic [63:0]                      rec_data,
  output logic                             rec_valid,
  output logic                             rec_last,

  output logic                             record_pulse,
  output logic                             drop_pulse,
  output logic [5:0]                       records_held
);

  // Every clock gate is also open while the reset is low, so that gated
  // registers take their reset values on clock edges in a simulation whose
  // reset is low from the start and never falls.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int SLOTS      = 32;
  localparam int CYC_WORDS  = (NUM_LAGS + 1) / 2;
  localparam int CYC_FIRST  = 12;
  localparam int CAP_DEPTH  = 3;

  // ==========================================================================
  // Unit clock
  // ==========================================================================
  // Runs from a close or a measurement pulse until the last record has left
  // the stream. The store keeps the free-running clock.
  logic        writing;
  logic        fill_mean;
  logic [5:0]  records_ready;
  logic        read_pending;
  logic [1:0]  cap_count;
  logic        last_taken;
  logic        unit_busy;
  logic        unit_clk;

  assign unit_busy = close | freq_done | cyc_done | assoc_done |
                     drop_pulse | fill_mean | writing | record_pulse |
                     (records_ready != 6'd0) | read_pending | (cap_count != 2'd0) |
                     rec_valid | last_taken;

  bce_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (in_reset | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Slot allocation
  // ==========================================================================
  logic       store_full;
  logic       take_slot;
  logic       slot_clk;
  logic [4:0] next_slot;

  assign store_full = records_held == 6'(SLOTS);
  assign take_slot  = close & ~store_full;

  bce_clock_gate u_slot_gate (
    .clk         (unit_clk),
    .enable      (in_reset | take_slot),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= '0;
    end else begin
      next_slot <= next_slot + 5'd1;
    end
  end

  // A slot is released in the cycle after its last word was taken.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      records_held <= '0;
    end else if (take_slot != last_taken) begin
      records_held <= take_slot ? records_held + 6'd1 : records_held - 6'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= close & store_full;
    end
  end

  // ==========================================================================
  // Writer state
  // ==========================================================================
  // The finish window keeps the next close at least 41 cycles away, so only
  // one record is ever being written.
  logic [4:0]  write_slot;
  logic [15:0] pending;
  logic [15:0] sequence_number;
  logic        mean_ready;
  logic        freq_seen;
  logic        cyc_seen;
  logic        assoc_seen;

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot      <= '0;
      sequence_number <= '0;
    end else begin
      write_slot      <= next_slot;
      sequence_number <= burst_count;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_mean <= 1'b0;
    end else begin
      fill_mean <= take_slot;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_ready <= 1'b0;
      freq_seen  <= 1'b0;
      cyc_seen   <= 1'b0;
      assoc_seen <= 1'b0;
    end else if (take_slot) begin
      mean_ready <= 1'b0;
      freq_seen  <= 1'b0;
      cyc_seen   <= 1'b0;
      assoc_seen <= 1'b0;
    end else begin
      mean_ready <= mean_ready | fill_mean;
      freq_seen  <= freq_seen | freq_done;
      cyc_seen   <= cyc_seen | cyc_done;
      assoc_seen <= assoc_seen | assoc_done;
    end
  end

  // ==========================================================================
  // Field rounding
  // ==========================================================================
  // Mean power, rnd(power sum, L + 4). This equals the sum shifted by L + 4
  // plus its bit L + 3. The shift is registered in cycle 1, and the increment
  // and saturation are done as the word is written.
  logic [36:0] mean_shifted;
  logic        mean_clk;
  logic [15:0] mean_low;
  logic        mean_half;
  logic        mean_high;
  logic        mean_over;
  logic [15:0] mean_field;

  assign mean_shifted = 37'(res_power_sum >> 3) >> res_len_log2;

  bce_clock_gate u_mean_gate (
    .clk         (unit_clk),
    .enable      (in_reset | fill_mean),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  always_ff @(posedge mean_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_low  <= '0;
      mean_half <= 1'b0;
      mean_high <= 1'b0;
    end else begin
      mean_low  <= mean_shifted[16:1];
      mean_half <= mean_shifted[0];
      mean_high <= |mean_shifted[36:17];
    end
  end

  assign mean_over  = mean_high | (&mean_low & mean_half);
  assign mean_field = mean_over ? 16'hFFFF : mean_low + 16'(mean_half);

  // Peak, rnd(peak, 4)
  logic [16:0] peak_round;
  logic [15:0] peak_field;

  assign peak_round = 17'(({1'b0, res_peak} + 21'd8) >> 4);
  assign peak_field = peak_round[16] ? 16'hFFFF : peak_round[15:0];

  // Hop, rnd(hop, 4)
  logic [28:0] hop_round;
  logic [15:0] hop_field;

  assign hop_round = 29'(({1'b0, assoc_hop} + 33'd8) >> 4);
  assign hop_field = (|hop_round[28:16]) ? 16'hFFFF : hop_round[15:0];

  // ==========================================================================
  // Record words
  // ==========================================================================

  // Result of the written track
  logic       track_scored;
  logic [3:0] track_tech;
  logic [7:0] track_score;

  always_comb begin
    track_scored = 1'b0;
    track_tech   = '0;
    track_score  = '0;
    for (int t = 0; t < NUM_TRACKS; t++) begin
      if (assoc_track == 4'(t)) begin
        track_scored = res_scored[t];
        track_tech   = res_tech[t];
        track_score  = res_score[t];
      end
    end
  end

  logic [15:0] track_field;
  logic [15:0] score_field;
  logic [15:0] flags_field;
  logic [15:0] spectrum_field;

  assign flags_field    = {15'd0, res_long};
  assign spectrum_field = {2'd0, bandwidth, 3'd0, center};
  assign track_field    = {4'd0, track_tech, 1'b0, track_scored, assoc_replaced, assoc_gen, assoc_track};
  assign score_field    = {8'd0, track_score};

  logic [63:0] word [16];

  always_comb begin
    for (int w = 0; w < 16; w++) begin
      word[w] = '0;
    end

    word[0] = {res_start[31:16], 8'd0, res_start[39:32], flags_field, sequence_number};
    word[1] = {peak_field, res_duration[15:0], 12'd0, res_duration[19:16], res_start[15:0]};
    word[2] = {bst_cyc_freq[15:0], bst_cyc_freq[31:16], spectrum_field, mean_field};
    word[3] = {hop_field, assoc_duty, score_field, track_field};

    for (int k = 0; k < NUM_LAGS; k++) begin
      word[CYC_FIRST + k / 2][32 * (k % 2) +: 32] = {cyc_im[k], cyc_re[k]};
    end
  end

  // ==========================================================================
  // Writer
  // ==========================================================================
  // Histogram words arrive one a cycle and are not held, so they are written
  // as they come. The others wait for their sources and go lowest first.
  logic [15:0] ready;
  logic [15:0] candidates;
  logic [3:0]  first_word;
  logic        hist_write;
  logic        write_now;
  logic [3:0]  write_word;
  logic [63:0] write_data;
  logic [15:0] pending_next;

  always_comb begin
    ready = '0;
    for (int w = 0; w < 16; w++) begin
      if (w == 2) begin
        ready[w] = freq_seen & mean_ready;
      end else if (w == 3) begin
        ready[w] = assoc_seen;
      end else if (w >= CYC_FIRST && w < CYC_FIRST + CYC_WORDS) begin
        ready[w] = cyc_seen;
      end else if (w < 4 || w >= 12) begin
        ready[w] = 1'b1;
      end
    end
  end

  assign candidates = writing ? pending & ready : 16'd0;

  always_comb begin
    first_word = '0;
    for (int w = 15; w >= 0; w--) begin
      if (candidates[w]) begin
        first_word = 4'(w);
      end
    end
  end

  assign hist_write = writing & hist_word_valid;
  assign write_now  = hist_write | (|candidates);
  assign write_word = hist_write ? {1'b0, hist_word_index} + 4'd4 : first_word;
  assign write_data = hist_write ? hist_word : word[first_word];

  always_comb begin
    pending_next = pending;
    pending_next[write_word] = 1'b0;
  end

  logic finish_now;
  logic writer_clk;

  assign finish_now = write_now & (pending_next == 16'd0);

  bce_clock_gate u_writer_gate (
    .clk         (unit_clk),
    .enable      (in_reset | take_slot | write_now),
    .test_enable (scan_en),
    .gated_clk   (writer_clk)
  );

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      pending <= '0;
    end else if (take_slot) begin
      writing <= 1'b1;
      pending <= '1;
    end else begin
      writing <= ~finish_now;
      pending <= pending_next;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pulse <= 1'b0;
    end else begin
      record_pulse <= finish_now;
    end
  end

  // ==========================================================================
  // Read issue
  // ==========================================================================
  // Reads run ahead of the stream by up to four words: the word in the SRAM,
  // the capture entries and the output register. The count uses registers
  // only, so rec_ready reaches nothing but the output stage.
  logic [4:0]  read_slot;
  logic [3:0]  read_word;
  logic        read_now;
  logic        read_done;
  logic        read_clk;
  logic        read_pending_last;
  logic        room;

  assign room      = ({1'b0, cap_count} + 3'(rec_valid) + 3'(read_pending)) <= 3'd3;
  assign read_now  = (records_ready != 6'd0) & ~write_now & room;
  assign read_done = read_now & (read_word == 4'd15);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      records_ready <= '0;
    end else if (finish_now != read_done) begin
      records_ready <= finish_now ? records_ready + 6'd1 : records_ready - 6'd1;
    end
  end

  bce_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (in_reset | read_now),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= '0;
      read_word <= '0;
    end else begin
      read_word <= read_word + 4'd1;
      if (read_done) begin
        read_slot <= read_slot + 5'd1;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending      <= 1'b0;
      read_pending_last <= 1'b0;
    end else begin
      read_pending      <= read_now;
      read_pending_last <= read_done;
    end
  end

  // ==========================================================================
  // Record store
  // ==========================================================================
  logic [8:0]  store_addr;
  logic [63:0] store_rdata;

  assign store_addr = write_now ? {write_slot, write_word} : {read_slot, read_word};

  bce_sram_1p512x64 u_store (
    .clk   (clk),
    .read  (read_now),
    .write (write_now),
    .addr  (store_addr),
    .wdata (write_data),
    .rdata (store_rdata)
  );

  // ==========================================================================
  // Capture entries
  // ==========================================================================
  // Read data goes straight into one of three capture entries, which double
  // as the skid buffer when the host holds rec_ready low. Each entry has its
  // own clock gate, so no multiplexer follows the SRAM output.
  logic [63:0] cap_data [CAP_DEPTH];
  logic        cap_last [CAP_DEPTH];
  logic [1:0]  cap_head;
  logic [1:0]  cap_tail;
  logic        out_load;
  logic        out_take;

  for (genvar k = 0; k < CAP_DEPTH; k++) begin : gen_capture
    logic        capture_clk;
    logic [63:0] data_q;
    logic        last_q;

    bce_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (in_reset | (read_pending && cap_tail == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        last_q <= 1'b0;
      end else begin
        data_q <= store_rdata;
        last_q <= read_pending_last;
      end
    end

    assign cap_data[k] = data_q;
    assign cap_last[k] = last_q;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_tail <= '0;
    end else if (read_pending) begin
      cap_tail <= (cap_tail == 2'(CAP_DEPTH - 1)) ? 2'd0 : cap_tail + 2'd1;
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================
  logic [63:0] head_data;
  logic        head_last;

  always_comb begin
    head_data = cap_data[0];
    head_last = cap_last[0];
    for (int k = 1; k < CAP_DEPTH; k++) begin
      if (cap_head == 2'(k)) begin
        head_data = cap_data[k];
        head_last = cap_last[k];
      end
    end
  end

  assign out_take = rec_ready | ~rec_valid;
  assign out_load = out_take & (cap_count != 2'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_head <= '0;
    end else if (out_load) begin
      cap_head <= (cap_head == 2'(CAP_DEPTH - 1)) ? 2'd0 : cap_head + 2'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_count <= '0;
    end else if (read_pending != out_load) begin
      cap_count <= read_pending ? cap_count + 2'd1 : cap_count - 2'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (out_take) begin
      rec_valid <= cap_count != 2'd0;
    end
  end

  logic output_clk;

  bce_clock_gate u_output_gate (
    .clk         (unit_clk),
    .enable      (in_reset | out_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
      rec_last <= 1'b0;
    end else begin
      rec_data <= head_data;
      rec_last <= head_last;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= rec_valid & rec_ready & rec_last;
    end
  end

endmodule
