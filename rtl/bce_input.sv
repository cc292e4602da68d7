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

  output logic        in_valid,
  output logic [9:0]  in_i,
  output logic [9:0]  in_q,
  output logic [39:0] in_ts,

  output logic        dl_valid,
  output logic [9:0]  dl_i,
  output logic [9:0]  dl_q,

  output logic [9:0]  prev_i,
  output logic [9:0]  prev_q,

  output logic [39:0] ts_value,
  output logic        ts_carry38
);

  // Every clock gate is also open while the reset is low, so that gated
  // registers take their reset values on clock edges in a simulation whose
  // reset is low from the start and never falls.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int LINE_DEPTH = 4;

  logic [LINE_DEPTH-1:0] line_valid;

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
  // Port register
  // --------------------------------------------------------------------------
  // The sample fields load only with a sample. Every reader qualifies them
  // with in_valid.
  logic port_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= adc_valid;
    end
  end

  bce_clock_gate u_port_gate (
    .clk         (unit_clk),
    .enable      (in_reset | adc_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_i <= '0;
      in_q <= '0;
    end else begin
      in_i <= adc_i;
      in_q <= adc_q;
    end
  end

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------
  // Four entries match the framer's four-cycle decision latency. Each sample
  // is written once, into the entry under a one-hot slot that rotates with
  // every unit clock, so the entry under the slot holds the sample of four
  // cycles before. The unit clock runs from the write to the read.
  logic [LINE_DEPTH-1:0]       line_slot;
  logic [LINE_DEPTH-1:0][19:0] line_entry;
  logic [19:0]                 line_out;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_slot  <= LINE_DEPTH'(1);
    end else begin
      line_valid <= {line_valid[LINE_DEPTH-2:0], in_valid};
      line_slot  <= {line_slot[LINE_DEPTH-2:0], line_slot[LINE_DEPTH-1]};
    end
  end

  for (genvar k = 0; k < LINE_DEPTH; k++) begin : gen_line
    logic        entry_clk;
    logic [19:0] sample_q;

    bce_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (in_reset | (in_valid & line_slot[k])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_q <= '0;
      end else begin
        sample_q <= {in_q, in_i};
      end
    end

    assign line_entry[k] = sample_q;
  end

  always_comb begin
    line_out = '0;
    for (int k = 0; k < LINE_DEPTH; k++) begin
      if (line_slot[k]) begin
        line_out = line_out | line_entry[k];
      end
    end
  end

  // Between samples the line output shows the last sample that left it,
  // which is the previous sample.
  assign dl_valid = line_valid[LINE_DEPTH-1];
  assign dl_i     = dl_valid ? line_out[9:0] : prev_i;
  assign dl_q     = dl_valid ? line_out[19:10] : prev_q;

  // --------------------------------------------------------------------------
  // Previous sample
  // --------------------------------------------------------------------------
  // Holds the last valid sample that left the line, so it is x(n-1) while
  // the line output carries x(n), whatever gap lies between them.
  logic previous_clk;

  bce_clock_gate u_previous_gate (
    .clk         (unit_clk),
    .enable      (in_reset | dl_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_i <= '0;
      prev_q <= '0;
    end else begin
      prev_i <= dl_i;
      prev_q <= dl_q;
    end
  end

endmodule
