// ============================================================================
// bce_cordic.sv  Pipelined CORDIC, vectoring or rotation
// ============================================================================

module bce_cordic #(
  parameter bit ROTATE    = 1'b0,
  parameter int WIDTH     = 18,
  parameter int OUT_WIDTH = 16
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        in_tag,
  input  logic                                        in_first,
  input  logic [WIDTH-1:0]                            in_x,
  input  logic [WIDTH-1:0]                            in_y,
  input  logic [15:0]                                 in_z,
  output logic                                        out_tag,
  output logic                                        out_first,
  output logic [(ROTATE ? 2*OUT_WIDTH : OUT_WIDTH)-1:0] out_result
);

  // Every clock gate is also open while the reset is low, so that gated
  // registers take their reset values on clock edges in a simulation whose
  // reset is low from the start and never falls.
  logic in_reset;

  assign in_reset = !rst_n;

  import bce_pkg::*;

  // Stage 0 holds the start vector, stage k+1 the result of iteration k. The
  // last iteration registers only the result, the top OUT_WIDTH bits of x and
  // y (rotation) or of z (vectoring). The first flag travels with the data and
  // is valid only with its tag.
  localparam int STEPS    = 12;
  localparam int X_STAGES = ROTATE ? STEPS : STEPS - 1;

  // Width of z after a stage. Rotation drives z toward zero from the range
  // [-16384, 16383] that the quarter turn leaves, so its range after each
  // iteration is known and the upper bits are plain sign copies. Vectoring
  // accumulates the angle modulo a turn and keeps all 16 bits.
  function automatic int angle_bits(input int stage);
    int low;
    int high;
    int angle;
    int bits;

    low  = -16384;
    high = 16383;
    for (int k = 0; k < stage; k++) begin
      angle = int'(ATAN_TABLE[k]);
      low   = (low + angle < -angle) ? low + angle : -angle;
      high  = (high - angle > angle - 1) ? high - angle : angle - 1;
    end
    bits = 1;
    while (-(1 << (bits - 1)) > low || (1 << (bits - 1)) - 1 < high) begin
      bits = bits + 1;
    end
    angle_bits = ROTATE ? bits : 16;
  endfunction

  logic [STEPS:0]          stage_tag;
  logic [STEPS:0]          stage_clk;
  logic [STEPS-1:0]        stage_first;
  logic signed [WIDTH-1:0] stage_x [X_STAGES];
  logic signed [WIDTH-1:0] stage_y [STEPS];
  logic [15:0]             stage_z [STEPS];

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // Every register below loads only on a tag at the input or in a stage, so
  // the whole pipeline stops while no tag is in flight.
  logic unit_clk;

  bce_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (in_reset | in_tag | (|stage_tag)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Stage tags and gates
  // --------------------------------------------------------------------------
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_tag <= '0;
    end else begin
      stage_tag <= {stage_tag[STEPS-1:0], in_tag};
    end
  end

  assign out_tag = stage_tag[STEPS];

  for (genvar s = 0; s <= STEPS; s++) begin : gen_gate
    logic load;

    if (s == 0) begin : gen_input
      assign load = in_tag;
    end else begin : gen_chain
      assign load = stage_tag[s-1];
    end

    bce_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (in_reset | load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // --------------------------------------------------------------------------
  // Start vector
  // --------------------------------------------------------------------------
  localparam int START_BITS = angle_bits(0);

  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic [START_BITS-1:0]   start_z;

  if (ROTATE) begin : gen_quarter
    // A quarter turn brings z into [-16384, 16383]. z moves by exactly 16384,
    // which only changes its two top bits.
    logic turn_up;
    logic turn_down;

    assign turn_up   = !in_z[15] && in_z[14];
    assign turn_down = in_z[15] && !in_z[14];

    always_comb begin
      start_x = in_x;
      start_y = in_y;
      start_z = START_BITS'(in_z);
      if (turn_up) begin
        start_x = -in_y;
        start_y = in_x;
        start_z = START_BITS'({2'b00, in_z[13:0]});
      end else if (turn_down) begin
        start_x = in_y;
        start_y = -in_x;
        start_z = START_BITS'({2'b11, in_z[13:0]});
      end
    end
  end else begin : gen_half
    // Move a vector in the left half plane over by a half turn
    logic flip;

    assign flip    = in_x[WIDTH-1];
    assign start_x = flip ? -in_x : in_x;
    assign start_y = flip ? -in_y : in_y;
    assign start_z = START_BITS'({in_z[15] ^ flip, in_z[14:0]});
  end

  logic signed [WIDTH-1:0]      start_x_q;
  logic signed [WIDTH-1:0]      start_y_q;
  logic signed [START_BITS-1:0] start_z_q;
  logic                         start_first_q;

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      start_x_q     <= '0;
      start_y_q     <= '0;
      start_z_q     <= '0;
      start_first_q <= 1'b0;
    end else begin
      start_x_q     <= start_x;
      start_y_q     <= start_y;
      start_z_q     <= start_z;
      start_first_q <= in_first;
    end
  end

  assign stage_x[0]     = start_x_q;
  assign stage_y[0]     = start_y_q;
  assign stage_z[0]     = 16'(start_z_q);
  assign stage_first[0] = start_first_q;

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < STEPS; k++) begin : gen_step
    localparam logic [15:0] ANGLE = ATAN_TABLE[k];

    // Direction: add the angle when y >= 0 (vectoring) or z < 0 (rotation)
    logic up;

    if (ROTATE) begin : gen_by_angle
      assign up = stage_z[k][15];
    end else begin : gen_by_vector
      assign up = !stage_y[k][WIDTH-1];
    end

    // Each add or subtract is one adder with the operand inverted. The shifts
    // are kept in signed wires, because the mask would make them logical.
    if (k < STEPS - 1) begin : gen_inner
      localparam int Z_BITS = angle_bits(k + 1);

      logic signed [WIDTH-1:0]  x_shift;
      logic signed [WIDTH-1:0]  y_next;
      logic [Z_BITS-1:0]        z_next;
      logic                     first_q;
      logic signed [WIDTH-1:0]  y_q;
      logic signed [Z_BITS-1:0] z_q;

      assign x_shift = stage_x[k] >>> k;
      assign y_next  = stage_y[k] + (x_shift ^ {WIDTH{up}}) + WIDTH'(up);
      assign z_next  = Z_BITS'(stage_z[k] + (ANGLE ^ {16{!up}}) + 16'(!up));

      always_ff @(posedge stage_clk[k+1] or negedge rst_n) begin
        if (!rst_n) begin
          y_q     <= '0;
          z_q     <= '0;
          first_q <= 1'b0;
        end else begin
          y_q     <= y_next;
          z_q     <= z_next;
          first_q <= stage_first[k];
        end
      end

      assign stage_y[k+1]     = y_q;
      assign stage_z[k+1]     = 16'(z_q);
      assign stage_first[k+1] = first_q;

      if (k + 1 < X_STAGES) begin : gen_x
        logic signed [WIDTH-1:0] y_shift;
        logic signed [WIDTH-1:0] x_next;
        logic signed [WIDTH-1:0] x_q;

        assign y_shift = stage_y[k] >>> k;
        assign x_next  = stage_x[k] + (y_shift ^ {WIDTH{!up}}) + WIDTH'(!up);

        always_ff @(posedge stage_clk[k+1] or negedge rst_n) begin
          if (!rst_n) begin
            x_q <= '0;
          end else begin
            x_q <= x_next;
          end
        end

        assign stage_x[k+1] = x_q;
      end
    end else begin : gen_last
      logic                                         first_q;
      logic [(ROTATE ? 2*OUT_WIDTH : OUT_WIDTH)-1:0] result_next;
      logic [(ROTATE ? 2*OUT_WIDTH : OUT_WIDTH)-1:0] result_q;

      if (ROTATE) begin : gen_vector_out
        logic signed [WIDTH-1:0] x_shift;
        logic signed [WIDTH-1:0] y_shift;
        logic signed [WIDTH-1:0] x_next;
        logic signed [WIDTH-1:0] y_next;

        assign x_shift     = stage_x[k] >>> k;
        assign y_shift     = stage_y[k] >>> k;
        assign x_next      = stage_x[k] + (y_shift ^ {WIDTH{!up}}) + WIDTH'(!up);
        assign y_next      = stage_y[k] + (x_shift ^ {WIDTH{up}}) + WIDTH'(up);
        assign result_next = {OUT_WIDTH'(y_next >>> (WIDTH - OUT_WIDTH)),
                              OUT_WIDTH'(x_next >>> (WIDTH - OUT_WIDTH))};
      end else begin : gen_angle_out
        logic [15:0] z_next;

        assign z_next      = stage_z[k] + (ANGLE ^ {16{!up}}) + 16'(!up);
        assign result_next = OUT_WIDTH'(z_next >> (16 - OUT_WIDTH));
      end

      always_ff @(posedge stage_clk[k+1] or negedge rst_n) begin
        if (!rst_n) begin
          result_q <= '0;
          first_q  <= 1'b0;
        end else begin
          result_q <= result_next;
          first_q  <= stage_first[k];
        end
      end

      assign out_result = result_q;
      assign out_first  = first_q;
    end
  end

endmodule
