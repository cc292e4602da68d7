// ============================================================================
// bce_axi.sv  AXI4-Lite front end and request crossing
// ============================================================================

module bce_axi
  import bce_pkg::*;
(
  input  logic        clk,
  // The reset is asynchronous for most registers and a synchronous clear
  // for those read in the other clock domain.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata,

  input  logic        irq_core,
  output logic        irq
);

  // --------------------------------------------------------------------------
  // Core reset as seen here
  // --------------------------------------------------------------------------
  // The readies take the core reset from this copy, not from the core
  // register itself, because a path from a clk_core launch to an AXI output
  // has only 8.3 ns and the port budget takes 9.2 ns of it. The copy has no
  // reset so that it keeps following the core through an AXI reset.
  logic in_reset;
  logic unit_clk;
  logic core_live;

  always_ff @(posedge unit_clk) begin
    core_live <= core_rst_n;
  end

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;

  logic        write_ready;
  logic        issue_write;
  logic        issue_read;
  logic        answer;
  logic        write_answer;
  logic        read_answer;
  logic        answer_error;

  logic        aw_clk;
  logic        w_clk;
  logic        ar_clk;
  logic        read_clk;
  logic        request_clk;

  // A missing write half is still taken while the core is in reset, so that
  // the write can be answered.
  assign s_axi_awready = rst_n & ~aw_held & ~s_axi_bvalid & (core_live | w_held);
  assign s_axi_wready  = rst_n & ~w_held & ~s_axi_bvalid & (core_live | aw_held);
  assign s_axi_arready = rst_n & ~ar_held & ~s_axi_rvalid & core_live;

  // Every clock gate is also open while the reset is low. A simulation that
  // starts with the reset already low sees no falling edge, and a gated
  // register then takes its reset value only on a clock edge.
  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // The front end runs from a valid on any request channel until the last
  // response is taken, and for one cycle on each change of the core reset or
  // of irq_core.
  logic        unit_busy;

  assign unit_busy = s_axi_awvalid | s_axi_wvalid | s_axi_arvalid | aw_held | w_held | ar_held
                   | req_valid | s_axi_bvalid | s_axi_rvalid
                   | (core_rst_n ^ core_live) | (irq_core ^ irq);

  bce_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (in_reset | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done  = s_axi_bvalid & s_axi_bready;
  assign r_done  = s_axi_rvalid & s_axi_rready;

  // --------------------------------------------------------------------------
  // Request and answer
  // --------------------------------------------------------------------------
  // A request starts only after the previous acknowledge has fallen. The
  // write goes first when a whole write and a read are both held.
  assign write_ready  = aw_held & w_held;
  assign issue_write  = core_rst_n & ~req_valid & ~ack & write_ready;
  assign issue_read   = core_rst_n & ~req_valid & ~ack & ~write_ready & ar_held;

  // Every held access is answered with SLVERR once the core reset is seen.
  assign answer       = core_rst_n ? req_valid & ack : 1'b1;
  assign write_answer = answer & write_ready & (req_write | ~core_rst_n);
  assign read_answer  = answer & ar_held & (~req_write | ~core_rst_n);
  assign answer_error = ~core_rst_n | ack_error;

  // --------------------------------------------------------------------------
  // Holding registers
  // --------------------------------------------------------------------------
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held  <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end else if (write_answer) begin
        aw_held <= 1'b0;
      end

      if (w_take) begin
        w_held <= 1'b1;
      end else if (write_answer) begin
        w_held <= 1'b0;
      end

      if (ar_take) begin
        ar_held <= 1'b1;
      end else if (read_answer) begin
        ar_held <= 1'b0;
      end
    end
  end

  bce_clock_gate u_aw_gate (
    .clk         (unit_clk),
    .enable      (in_reset | aw_take),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_addr <= '0;
    end else begin
      aw_addr <= s_axi_awaddr;
    end
  end

  bce_clock_gate u_w_gate (
    .clk         (unit_clk),
    .enable      (in_reset | w_take),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_data <= '0;
      w_strb <= '0;
    end else begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  bce_clock_gate u_ar_gate (
    .clk         (unit_clk),
    .enable      (in_reset | ar_take),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_addr <= '0;
    end else begin
      ar_addr <= s_axi_araddr;
    end
  end

  // --------------------------------------------------------------------------
  // Request to the core
  // --------------------------------------------------------------------------
  // These registers are read in the core domain, so they clear through their
  // data inputs and the reset reaches the core as a timed path.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (issue_write | issue_read) begin
      req_valid <= 1'b1;
    end else if (answer) begin
      req_valid <= 1'b0;
    end
  end

  bce_clock_gate u_request_gate (
    .clk         (unit_clk),
    .enable      (in_reset | issue_write | issue_read),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else if (issue_write) begin
      req_write <= 1'b1;
      req_addr  <= aw_addr;
      req_wdata <= w_data;
      req_wstrb <= w_strb;
    end else begin
      req_write <= 1'b0;
      req_addr  <= ar_addr;
      req_wdata <= '0;
      req_wstrb <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= AXI_OKAY;
    end else if (write_answer) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp  <= answer_error ? AXI_SLVERR : AXI_OKAY;
    end else if (b_done) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read response
  // --------------------------------------------------------------------------
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (read_answer) begin
      s_axi_rvalid <= 1'b1;
    end else if (r_done) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  bce_clock_gate u_read_gate (
    .clk         (unit_clk),
    .enable      (in_reset | read_answer),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rresp <= AXI_OKAY;
      s_axi_rdata <= '0;
    end else begin
      s_axi_rresp <= answer_error ? AXI_SLVERR : AXI_OKAY;
      s_axi_rdata <= answer_error ? 32'd0 : ack_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_core;
    end
  end

endmodule
