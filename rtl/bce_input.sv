// ============================================================================
// bce_input.sv  Port register, sample timestamp and detector delay line
// ============================================================================

module bce_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_valid,
  input  logic        ts_load,
  input  logic [39:0] ts_load_value,
  input  logic        tag_next,

  output logic        in_valid,
  output logic [9:0]  in_i,
  output logic [9:0]  in_q,
  output logic [39:0] in_ts,

  output logic        dl_valid,
  output logic [9:0]  dl_i,
  output logic [9:0]  dl_q,

  output logic [9:0]  burst_i,
  output logic [9:0]  burst_q,
  output logic [9:0]  burst_prev_i,
  output logic [9:0]  burst_prev_q,

  output logic [39:0] ts_value,
  output logic        ts_carry38
);

  // Every clock gate is also open while the reset is low, so that gated
  // registers take their reset values on clock edges in a simulation whose
  // reset is low from the start and never falls.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int LINE_DEPTH   = 4;
  localparam int LINE_ENTRIES = LINE_DEPTH + 1;

  logic [LINE_DEPTH-1:0] line_valid;
  logic [9:0]            prev_i;
  logic [9:0]            prev_q;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // Runs while a sample or a load is offered and until the last sample has
  // left the delay line. ts_carry38 is a pulse and needs the edge after it.
  logic unit_busy;
  logic unit_clk;

  assign unit_busy = adc_valid | ts_load | in_valid | (|line_valid) | ts_carry38;

  bce_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (in_reset | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Timestamp
  // --------------------------------------------------------------------------
  // A load in the cycle of a sample gives that sample the loaded value. Both
  // candidates are stepped ahead, so ts_load only steers multiplexers.
  logic [39:0] ts_next;
  logic [39:0] ts_step;
  logic [39:0] load_step;
  logic        ts_wrap38;

  assign ts_step   = ts_value + 40'd1;
  assign load_step = ts_load_value + 40'd1;
  assign ts_wrap38 = ts_load ? &ts_load_value[38:0] : &ts_value[38:0];
  assign ts_next   = !adc_valid ? ts_load_value : ts_load ? load_step : ts_step;

  // Counter segments
  // Bits 4 and up are clocked only when a step carries into them or on a
  // load, so a sample clocks four counter bits in most cycles.
  logic [3:0]   ts_low;
  logic [11:4]  ts_middle;
  logic [39:12] ts_high;
  logic         low_clk;
  logic         middle_clk;
  logic         high_clk;

  bce_clock_gate u_low_gate (
    .clk         (unit_clk),
    .enable      (in_reset | adc_valid | ts_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  bce_clock_gate u_middle_gate (
    .clk         (unit_clk),
    .enable      (in_reset | ts_load | (adc_valid & (&ts_low))),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  bce_clock_gate u_high_gate (
    .clk         (unit_clk),
    .enable      (in_reset | ts_load | (adc_valid & (&ts_value[11:0]))),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_low <= '0;
    end else begin
      ts_low <= ts_next[3:0];
    end
  end

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_middle <= '0;
    end else begin
      ts_middle <= ts_next[11:4];
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_high <= '0;
    end else begin
      ts_high <= ts_next[39:12];
    end
  end

  assign ts_value = {ts_high, ts_middle, ts_low};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_carry38 <= 1'b0;
    end else begin
      ts_carry38 <= adc_valid & ts_wrap38;
    end
  end

  // Port register timestamp
  // The captured sample carries one below the counter, except after a load
  // without a sample, which moves the counter while the port register keeps
  // its sample. The held copy covers that case and the reset value.
  logic        ts_moved;
  logic [39:0] ts_held;
  logic        held_clk;

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_moved <= 1'b1;
    end else begin
      ts_moved <= !adc_valid;
    end
  end

  bce_clock_gate u_held_gate (
    .clk         (unit_clk),
    .enable      (in_reset | (ts_load & !adc_valid)),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_held <= '0;
    end else begin
      ts_held <= in_ts;
    end
  end

  assign in_ts = ts_moved ? ts_held : ts_value - 40'd1;

  // --------------------------------------------------------------------------
  // Port register and delay line
  // --------------------------------------------------------------------------
  // The line is written straight from the port. Each sample is written once,
  // into the entry under a one-hot slot that rotates with every unit clock,
  // and only that entry sees the port on its data pins. The entry under the
  // previous slot holds the sample of the cycle before, which serves as the
  // port register. Its readers qualify it with in_valid. The entry under the
  // slot holds the sample of five cycles before, which is four cycles after
  // the port register, to match the framer's decision latency. The unit
  // clock runs from the write to the read.
  logic [LINE_ENTRIES-1:0]       line_slot;
  logic [LINE_ENTRIES-1:0]       next_slot;
  logic [LINE_ENTRIES-1:0]       port_slot;
  logic [LINE_ENTRIES-1:0][19:0] line_entry;
  logic [19:0]                   line_out;
  logic [19:0]                   line_next;
  logic [19:0]                   port_sample;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      line_valid <= '0;
      line_slot  <= LINE_ENTRIES'(1);
    end else begin
      in_valid   <= adc_valid;
      line_valid <= {line_valid[LINE_DEPTH-2:0], in_valid};
      line_slot  <= next_slot;
    end
  end

  for (genvar k = 0; k < LINE_ENTRIES; k++) begin : gen_line
    logic        entry_clk;
    logic [19:0] sample_q;
    logic [19:0] sample_in;

    assign sample_in = {adc_q, adc_i} & {20{line_slot[k]}};

    bce_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (in_reset | (adc_valid & line_slot[k])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_q <= '0;
      end else begin
        sample_q <= sample_in;
      end
    end

    assign line_entry[k] = sample_q;
  end

  assign next_slot = {line_slot[LINE_ENTRIES-2:0], line_slot[LINE_ENTRIES-1]};
  assign port_slot = {line_slot[0], line_slot[LINE_ENTRIES-1:1]};

  always_comb begin
    line_out    = '0;
    line_next   = '0;
    port_sample = '0;
    for (int k = 0; k < LINE_ENTRIES; k++) begin
      if (line_slot[k]) begin
        line_out = line_out | line_entry[k];
      end
      if (next_slot[k]) begin
        line_next = line_next | line_entry[k];
      end
      if (port_slot[k]) begin
        port_sample = port_sample | line_entry[k];
      end
    end
  end

  assign in_i = port_sample[9:0];
  assign in_q = port_sample[19:10];

  // Between samples the line output shows the last sample that left it,
  // which is the previous sample.
  assign dl_valid = line_valid[LINE_DEPTH-1];
  assign dl_i     = dl_valid ? line_out[9:0] : prev_i;
  assign dl_q     = dl_valid ? line_out[19:10] : prev_q;

  // --------------------------------------------------------------------------
  // Previous sample
  // --------------------------------------------------------------------------
  // Holds the last valid sample that left the line before a gap. It is
  // loaded only when the next cycle has no sample, so that it stays still
  // while samples stream, and its data pins see the line output only then.
  logic       previous_clk;
  logic       previous_load;
  logic [9:0] previous_i;
  logic [9:0] previous_q;

  assign previous_load = dl_valid & !line_valid[LINE_DEPTH-2];
  assign previous_i    = dl_i & {10{previous_load}};
  assign previous_q    = dl_q & {10{previous_load}};

  bce_clock_gate u_previous_gate (
    .clk         (unit_clk),
    .enable      (in_reset | previous_load),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_i <= '0;
      prev_q <= '0;
    end else begin
      prev_i <= previous_i;
      prev_q <= previous_q;
    end
  end

  // --------------------------------------------------------------------------
  // Burst operands
  // --------------------------------------------------------------------------
  // The units that work only on tagged samples take x(n) and x(n-1) from
  // registers that load in the cycle before a tagged sample reaches the line
  // output, and hold between bursts. Gates on the line output would not do:
  // synthesis moves them behind the multipliers, which then toggle at idle.
  // x(n) is the entry under the next slot, and x(n-1) is the line output,
  // or the held sample across a gap. Their data pins are held too.
  logic        burst_clk;
  logic [19:0] burst_next;
  logic [19:0] burst_prev_next;

  assign burst_next      = line_next & {20{tag_next}};
  assign burst_prev_next = {dl_q, dl_i} & {20{tag_next}};

  bce_clock_gate u_burst_gate (
    .clk         (unit_clk),
    .enable      (in_reset | tag_next),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_i      <= '0;
      burst_q      <= '0;
      burst_prev_i <= '0;
      burst_prev_q <= '0;
    end else begin
      burst_i      <= burst_next[9:0];
      burst_q      <= burst_next[19:10];
      burst_prev_i <= burst_prev_next[9:0];
      burst_prev_q <= burst_prev_next[19:10];
    end
  end

endmodule
