// ============================================================================
// bce_regs.sv  Register file and interrupt status
// ============================================================================

module bce_regs
  import bce_pkg::*;
(
  input  logic                             clk,
  // The reset is asynchronous for most registers and a synchronous clear
  // for those read in the other clock domain.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                             scan_en,

  input  logic                             req_valid,
  input  logic                             req_write,
  input  logic [11:0]                      req_addr,
  input  logic [31:0]                      req_wdata,
  input  logic [3:0]                       req_wstrb,
  output logic                             ack,
  output logic                             ack_error,
  output logic [31:0]                      ack_rdata,

  output logic                             det_en,
  output logic                             scorer_en,
  output logic [3:0]                       alpha,
  output logic [19:0]                      thr_on,

  input  logic                             open_pulse,
  output logic [19:0]                      bst_thr_off,
  output logic [15:0]                      bst_hang,
  output logic [19:0]                      bst_burst_max,
  output logic [31:0]                      bst_cyc_freq,
  output logic [15:0]                      bst_bw_thresh,
  output logic [11:0]                      bst_match_thr,
  output logic [NUM_LAGS-1:0][8:0]         bst_lag,

  output logic                             ts_load,
  output logic [39:0]                      ts_load_value,
  input  logic [39:0]                      ts_value,

  output logic [15:0]                      burst_count,
  output logic                             irq_core,

  input  logic                             burst_open,
  input  logic                             finish_window,
  input  logic                             scorer_busy,
  input  logic [5:0]                       records_held,
  input  logic                             close,
  input  logic                             record_pulse,
  input  logic                             drop_pulse,
  input  logic                             blocked_pulse,
  input  logic                             long_pulse,

  input  logic [NUM_TRACKS-1:0]            trk_valid,
  input  logic [NUM_TRACKS-1:0]            trk_gen,
  input  logic [NUM_TRACKS-1:0][1:0]       trk_age,
  input  logic [NUM_TRACKS-1:0][39:0]      trk_start,
  input  logic [NUM_TRACKS-1:0][31:0]      trk_hop,
  input  logic [NUM_TRACKS-1:0]            trk_hop_valid,
  input  logic [NUM_TRACKS-1:0][4:0]       trk_freq,
  input  logic [NUM_TRACKS-1:0][5:0]       trk_bw,
  input  logic [NUM_TRACKS-1:0][15:0]      trk_duty,
  input  logic [NUM_TRACKS-1:0][7:0]       trk_count,

  input  logic [NUM_TRACKS-1:0]            res_scored,
  input  logic [NUM_TRACKS-1:0][3:0]       res_tech,
  input  logic [NUM_TRACKS-1:0][7:0]       res_score,

  output logic                             tbl_req,
  output logic                             tbl_write,
  output logic [7:0]                       tbl_addr,
  output logic [31:0]                      tbl_wdata,
  output logic [3:0]                       tbl_wstrb,
  input  logic                             tbl_ack,
  input  logic [31:0]                      tbl_rdata
);

  // --------------------------------------------------------------------------
  // Register offsets, as word indexes
  // --------------------------------------------------------------------------
  localparam logic [4:0] REG_ID         = 5'h00;
  localparam logic [4:0] REG_CTRL       = 5'h01;
  localparam logic [4:0] REG_STATUS     = 5'h02;
  localparam logic [4:0] REG_IRQ_STATUS = 5'h03;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'h04;
  localparam logic [4:0] REG_ALPHA      = 5'h05;
  localparam logic [4:0] REG_THR_ON     = 5'h06;
  localparam logic [4:0] REG_THR_OFF    = 5'h07;
  localparam logic [4:0] REG_HANG       = 5'h08;
  localparam logic [4:0] REG_BURST_MAX  = 5'h09;
  localparam logic [4:0] REG_CYC_FREQ   = 5'h0A;
  localparam logic [4:0] REG_BW_THRESH  = 5'h0B;
  localparam logic [4:0] REG_MATCH_THR  = 5'h0C;
  localparam logic [4:0] REG_TS_LO      = 5'h0D;
  localparam logic [4:0] REG_TS_HI      = 5'h0E;
  localparam logic [4:0] REG_BURST_CNT  = 5'h0F;
  localparam logic [4:0] REG_DROP_CNT   = 5'h10;
  localparam logic [4:0] REG_BLOCK_CNT  = 5'h11;
  localparam logic [4:0] REG_IRQ_COALESCE = 5'h12;

  // sixteen rule words per template
  localparam int TABLE_WORDS = NUM_TEMPLATES * 16;

  // --------------------------------------------------------------------------
  // Reset values
  // --------------------------------------------------------------------------
  localparam logic [3:0]  ALPHA_RESET     = 4'd4;
  localparam logic [19:0] THR_ON_RESET    = 20'h01000;
  localparam logic [19:0] THR_OFF_RESET   = 20'h00800;
  localparam logic [15:0] HANG_RESET      = 16'd16;
  localparam logic [19:0] BURST_MAX_RESET = 20'hFFFFF;
  localparam logic [15:0] BW_THRESH_RESET = 16'h0800;
  localparam logic [11:0] MATCH_THR_RESET = 12'd256;
  localparam logic [5:0]  LEVEL_RESET     = 6'd1;

  // --------------------------------------------------------------------------
  // Software registers
  // --------------------------------------------------------------------------
  logic [3:0]                     irq_status;
  logic [3:0]                     irq_enable;
  logic [19:0]                    thr_off;
  logic [15:0]                    hang;
  logic [19:0]                    burst_max;
  logic [31:0]                    cyc_freq;
  logic [15:0]                    bw_thresh;
  logic [11:0]                    match_thr;
  logic [NUM_LAGS-1:0][8:0]       lag;
  logic [31:0]                    ts_lo_load;
  logic [7:0]                     ts_hi_load;
  logic [7:0]                     ts_hi_copy;
  logic [15:0]                    drop_count;
  logic [15:0]                    block_count;
  logic [5:0]                     coalesce_level;
  logic [15:0]                    coalesce_holdoff;

  // --------------------------------------------------------------------------
  // Gated clocks
  // --------------------------------------------------------------------------
  // Every clock gate is also open while the reset is low. A simulation that
  // starts with the reset already low sees no falling edge, and a gated
  // register then takes its reset value only on a clock edge.
  logic                           in_reset;
  logic                           thr_on_clk;
  logic                           thr_off_clk;
  logic                           hang_clk;
  logic                           burst_max_clk;
  logic                           cyc_freq_clk;
  logic                           bw_thresh_clk;
  logic                           match_thr_clk;
  logic                           framer_copy_clk;
  logic                           burst_copy_clk;
  logic                           ts_lo_clk;
  logic                           ts_hi_clk;
  logic                           ts_copy_clk;
  logic                           burst_count_clk;
  logic                           drop_count_clk;
  logic                           block_count_clk;
  logic                           table_clk;
  logic                           read_data_clk;
  logic                           coalesce_clk;
  logic                           pending_clk;
  logic                           holdoff_clk;

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // Outside a request the registers change only on the event pulses, on
  // open_pulse, and where a framer copy or irq_core differs from the value
  // that it follows.
  logic                           table_busy;
  logic                           copy_stale;
  logic                           irq_next;
  logic                           unit_busy;
  logic                           unit_clk;
  logic                           holdoff_running;

  assign copy_stale = (bst_thr_off != thr_off) | (bst_hang != hang) | (bst_burst_max != burst_max);
  assign irq_next   = (irq_status & irq_enable) != 4'b0000;
  assign unit_busy  = req_valid | ack | table_busy | tbl_req | ts_load
                    | open_pulse | close | record_pulse | drop_pulse | blocked_pulse | long_pulse
                    | (copy_stale & !burst_open) | (irq_next ^ irq_core) | holdoff_running;

  bce_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (in_reset | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Request decode
  // --------------------------------------------------------------------------
  logic                           table_dropped;
  logic                           start;
  logic                           aligned;
  logic [4:0]                     word;
  logic                           in_low;
  logic                           in_lag;
  logic                           in_track;
  logic                           in_result;
  logic                           in_table;
  logic [3:0]                     track;
  logic                           mapped;
  logic                           read_only;
  logic                           access_error;
  logic                           strobed;
  logic                           table_start;
  logic                           reg_read;
  logic [31:0]                    strobe_mask;

  // A request is new while it is up and not yet acknowledged or on the table.
  assign start     = req_valid & ~ack & ~table_busy;

  assign aligned   = req_addr[1:0] == 2'b00;
  assign word      = req_addr[6:2];
  assign track     = req_addr[7:4];
  assign in_low    = req_addr[11:7] == 5'b00000;
  assign in_lag    = req_addr[11:7] == 5'b00001;
  assign in_track  = req_addr[11:8] == 4'b0001 & req_addr[7:6] != 2'b11;
  assign in_result = req_addr[11:6] == 6'b000111;
  assign in_table  = req_addr[11:10] == 2'b01;

  assign mapped    = (in_low & word <= REG_IRQ_COALESCE)
                   | (in_lag & 32'(word) < NUM_LAGS)
                   | in_track
                   | (in_result & 32'(req_addr[5:2]) < NUM_TRACKS)
                   | (in_table & 32'(req_addr[9:2]) < TABLE_WORDS);

  assign read_only = (in_low & (word == REG_ID | word == REG_STATUS | word == REG_BURST_CNT))
                   | in_track
                   | in_result;

  assign access_error = ~aligned
                      | ~mapped
                      | (in_table & scorer_en)
                      | (req_write & read_only);

  assign strobed     = req_wstrb != 4'b0000;
  assign table_start = start & ~access_error & in_table & (~req_write | strobed);
  assign reg_read    = start & ~access_error & ~in_table & ~req_write;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      strobe_mask[8*b +: 8] = {8{req_wstrb[b]}};
    end
  end

  // --------------------------------------------------------------------------
  // Write selects
  // --------------------------------------------------------------------------
  // Each select decodes its own address rather than waiting for the error
  // decode, which a writable address never raises. The selects of the
  // read-only registers are left unused.
  logic                           write_start;
  logic                           write_low [19];
  logic [NUM_LAGS-1:0]            write_lag;

  assign write_start = start & req_write & aligned;

  always_comb begin
    for (int r = 0; r < 19; r++) begin
      write_low[r] = write_start & in_low & word == 5'(r);
    end
    for (int k = 0; k < NUM_LAGS; k++) begin
      write_lag[k] = write_start & in_lag & word == 5'(k);
    end
  end

  // --------------------------------------------------------------------------
  // Control and detector settings
  // --------------------------------------------------------------------------
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_en    <= 1'b0;
      scorer_en <= 1'b0;
    end else if (write_low[REG_CTRL] & req_wstrb[0]) begin
      det_en    <= req_wdata[0];
      scorer_en <= req_wdata[1];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_low[REG_IRQ_ENABLE] & req_wstrb[0]) begin
      irq_enable <= req_wdata[3:0];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= ALPHA_RESET;
    end else if (write_low[REG_ALPHA] & req_wstrb[0]) begin
      alpha <= req_wdata[3:0];
    end
  end

  bce_clock_gate u_thr_on_gate (
    .clk         (unit_clk),
    .enable      (in_reset | write_low[REG_THR_ON]),
    .test_enable (scan_en),
    .gated_clk   (thr_on_clk)
  );

  always_ff @(posedge thr_on_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_on <= THR_ON_RESET;
    end else begin
      thr_on <= (thr_on & ~strobe_mask[19:0]) | (req_wdata[19:0] & strobe_mask[19:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Burst settings
  // --------------------------------------------------------------------------
  bce_clock_gate u_thr_off_gate (
    .clk         (unit_clk),
    .enable      (in_reset | write_low[REG_THR_OFF]),
    .test_enable (scan_en),
    .gated_clk   (thr_off_clk)
  );

  always_ff @(posedge thr_off_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_off <= THR_OFF_RESET;
    end else begin
      thr_off <= (thr_off & ~strobe_mask[19:0]) | (req_wdata[19:0] & strobe_mask[19:0]);
    end
  end

  bce_clock_gate u_hang_gate (
    .clk         (unit_clk),
    .enable      (in_reset | write_low[REG_HANG]),
    .test_enable (scan_en),
    .gated_clk   (hang_clk)
  );

  always_ff @(posedge hang_clk or negedge rst_n) begin
    if (!rst_n) begin
      hang <= HANG_RESET;
    end else begin
      hang <= (hang & ~strobe_mask[15:0]) | (req_wdata[15:0] & strobe_mask[15:0]);
    end
  end

  bce_clock_gate u_burst_max_gate (
    .clk         (unit_clk),
    .enable      (in_reset | write_low[REG_BURST_MAX]),
    .test_enable (scan_en),
    .gated_clk   (burst_max_clk)
  );

  always_ff @(posedge burst_max_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_max <= BURST_MAX_RESET;
    end else begin
      burst_max <= (burst_max & ~strobe_mask[19:0]) | (req_wdata[19:0] & strobe_mask[19:0]);
    end
  end

  bce_clock_gate u_cyc_freq_gate (
    .clk         (unit_clk),
    .enable      (in_reset | write_low[REG_CYC_FREQ]),
    .test_enable (scan_en),
    .gated_clk   (cyc_freq_clk)
  );

  always_ff @(posedge cyc_freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      cyc_freq <= '0;
    end else begin
      cyc_freq <= (cyc_freq & ~strobe_mask) | (req_wdata & strobe_mask);
    end
  end

  bce_clock_gate u_bw_thresh_gate (
    .clk         (unit_clk),
    .enable      (in_reset | write_low[REG_BW_THRESH]),
    .test_enable (scan_en),
    .gated_clk   (bw_thresh_clk)
  );

  always_ff @(posedge bw_thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_thresh <= BW_THRESH_RESET;
    end else begin
      bw_thresh <= (bw_thresh & ~strobe_mask[15:0]) | (req_wdata[15:0] & strobe_mask[15:0]);
    end
  end

  bce_clock_gate u_match_thr_gate (
    .clk         (unit_clk),
    .enable      (in_reset | write_low[REG_MATCH_THR]),
    .test_enable (scan_en),
    .gated_clk   (match_thr_clk)
  );

  always_ff @(posedge match_thr_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_thr <= MATCH_THR_RESET;
    end else begin
      match_thr <= (match_thr & ~strobe_mask[11:0]) | (req_wdata[11:0] & strobe_mask[11:0]);
    end
  end

  // A lag of 0 would read and write one lag-line address in one cycle, so a
  // written 0 is stored as 1.
  for (genvar k = 0; k < NUM_LAGS; k++) begin : gen_lag
    logic       lag_clk;
    logic [8:0] lag_q;
    logic [8:0] lag_written;

    assign lag_written = (lag_q & ~strobe_mask[8:0]) | (req_wdata[8:0] & strobe_mask[8:0]);

    bce_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (in_reset | write_lag[k]),
      .test_enable (scan_en),
      .gated_clk   (lag_clk)
    );

    always_ff @(posedge lag_clk or negedge rst_n) begin
      if (!rst_n) begin
        lag_q <= 9'(k + 1);
      end else begin
        lag_q <= lag_written == 9'd0 ? 9'd1 : lag_written;
      end
    end

    assign lag[k] = lag_q;
  end

  // --------------------------------------------------------------------------
  // Burst copies
  // --------------------------------------------------------------------------
  // The framer decides on the sample after n0 in the cycle of open_pulse,
  // one cycle before a load on open_pulse would land. Its three settings
  // therefore follow the registers while no burst is open and freeze at the
  // edge that opens one, which latches the same values at n0.
  bce_clock_gate u_framer_copy_gate (
    .clk         (unit_clk),
    .enable      (in_reset | !burst_open),
    .test_enable (scan_en),
    .gated_clk   (framer_copy_clk)
  );

  always_ff @(posedge framer_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      bst_thr_off   <= THR_OFF_RESET;
      bst_hang      <= HANG_RESET;
      bst_burst_max <= BURST_MAX_RESET;
    end else begin
      bst_thr_off   <= thr_off;
      bst_hang      <= hang;
      bst_burst_max <= burst_max;
    end
  end

  // The other settings serve the record after the close, so they load
  // on open_pulse alone.
  bce_clock_gate u_burst_copy_gate (
    .clk         (unit_clk),
    .enable      (in_reset | open_pulse),
    .test_enable (scan_en),
    .gated_clk   (burst_copy_clk)
  );

  always_ff @(posedge burst_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      bst_cyc_freq  <= '0;
      bst_bw_thresh <= BW_THRESH_RESET;
      bst_match_thr <= MATCH_THR_RESET;
      for (int k = 0; k < NUM_LAGS; k++) begin
        bst_lag[k] <= 9'(k + 1);
      end
    end else begin
      bst_cyc_freq  <= cyc_freq;
      bst_bw_thresh <= bw_thresh;
      bst_match_thr <= match_thr;
      bst_lag       <= lag;
    end
  end

  // --------------------------------------------------------------------------
  // Timestamp load and read copy
  // --------------------------------------------------------------------------
  bce_clock_gate u_ts_lo_gate (
    .clk         (unit_clk),
    .enable      (in_reset | write_low[REG_TS_LO]),
    .test_enable (scan_en),
    .gated_clk   (ts_lo_clk)
  );

  always_ff @(posedge ts_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_lo_load <= '0;
    end else begin
      ts_lo_load <= (ts_lo_load & ~strobe_mask) | (req_wdata & strobe_mask);
    end
  end

  bce_clock_gate u_ts_hi_gate (
    .clk         (unit_clk),
    .enable      (in_reset | (write_low[REG_TS_HI] & req_wstrb[0])),
    .test_enable (scan_en),
    .gated_clk   (ts_hi_clk)
  );

  always_ff @(posedge ts_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_hi_load <= '0;
    end else begin
      ts_hi_load <= req_wdata[7:0];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_load <= 1'b0;
    end else begin
      ts_load <= write_low[REG_TS_HI] & req_wstrb[0];
    end
  end

  assign ts_load_value = {ts_hi_load, ts_lo_load};

  bce_clock_gate u_ts_copy_gate (
    .clk         (unit_clk),
    .enable      (in_reset | (reg_read & in_low & word == REG_TS_LO)),
    .test_enable (scan_en),
    .gated_clk   (ts_copy_clk)
  );

  always_ff @(posedge ts_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_hi_copy <= '0;
    end else begin
      ts_hi_copy <= ts_value[39:32];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  bce_clock_gate u_burst_count_gate (
    .clk         (unit_clk),
    .enable      (in_reset | close),
    .test_enable (scan_en),
    .gated_clk   (burst_count_clk)
  );

  always_ff @(posedge burst_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_count <= '0;
    end else begin
      burst_count <= burst_count + 16'd1;
    end
  end

  // A clear and a step in one cycle leave the counter at 1.
  logic drop_clear;
  logic drop_step;
  logic block_clear;
  logic block_step;

  assign drop_clear  = write_low[REG_DROP_CNT] & strobed;
  assign drop_step   = drop_pulse & drop_count != 16'hFFFF;
  assign block_clear = write_low[REG_BLOCK_CNT] & strobed;
  assign block_step  = blocked_pulse & block_count != 16'hFFFF;

  bce_clock_gate u_drop_count_gate (
    .clk         (unit_clk),
    .enable      (in_reset | drop_clear | drop_step),
    .test_enable (scan_en),
    .gated_clk   (drop_count_clk)
  );

  always_ff @(posedge drop_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= {15'd0, drop_pulse};
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  bce_clock_gate u_block_count_gate (
    .clk         (unit_clk),
    .enable      (in_reset | block_clear | block_step),
    .test_enable (scan_en),
    .gated_clk   (block_count_clk)
  );

  always_ff @(posedge block_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
    end else if (block_clear) begin
      block_count <= {15'd0, blocked_pulse};
    end else begin
      block_count <= block_count + 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Record interrupt coalescing
  // --------------------------------------------------------------------------
  // A write of 0 to LEVEL stores 1, as for LAG[k].
  logic [5:0]  level_written;

  assign level_written = (coalesce_level & ~strobe_mask[5:0]) | (req_wdata[5:0] & strobe_mask[5:0]);

  bce_clock_gate u_coalesce_gate (
    .clk         (unit_clk),
    .enable      (in_reset | write_low[REG_IRQ_COALESCE]),
    .test_enable (scan_en),
    .gated_clk   (coalesce_clk)
  );

  always_ff @(posedge coalesce_clk or negedge rst_n) begin
    if (!rst_n) begin
      coalesce_level   <= LEVEL_RESET;
      coalesce_holdoff <= '0;
    end else begin
      coalesce_level   <= level_written == 6'd0 ? 6'd1 : level_written;
      coalesce_holdoff <= (coalesce_holdoff & ~strobe_mask[31:16]) | (req_wdata[31:16] & strobe_mask[31:16]);
    end
  end

  // Completed records not yet announced, and the cycles since the first of
  // them. The count never passes LEVEL, which is at most 63, and the timer
  // stops at HOLDOFF x 256, which is below 2^24.
  logic [5:0]  pending_records;
  logic [23:0] holdoff_timer;
  logic        holdoff_carry;
  logic [5:0]  pending_next;
  logic        pending_flush;

  assign pending_next    = pending_records + 6'(record_pulse);
  assign holdoff_running = (pending_records != 6'd0) & (coalesce_holdoff != 16'd0);
  assign pending_flush   = (pending_next != 6'd0)
                         & ((pending_next >= coalesce_level)
                            | (coalesce_holdoff == 16'd0)
                            | (holdoff_timer[23:8] >= coalesce_holdoff));

  bce_clock_gate u_pending_gate (
    .clk         (unit_clk),
    .enable      (in_reset | record_pulse | pending_flush),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_records <= '0;
    end else if (pending_flush) begin
      pending_records <= '0;
    end else begin
      pending_records <= pending_next;
    end
  end

  bce_clock_gate u_holdoff_gate (
    .clk         (unit_clk),
    .enable      (in_reset | pending_flush | holdoff_running),
    .test_enable (scan_en),
    .gated_clk   (holdoff_clk)
  );

  // The upper 16 bits step on a carry taken one edge early, when the lower
  // byte reaches 254, so that no adder spans all 24 bits in one cycle. The
  // carry is 1 exactly while the lower byte is 255.
  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff_timer <= '0;
      holdoff_carry <= 1'b0;
    end else if (pending_flush) begin
      holdoff_timer <= '0;
      holdoff_carry <= 1'b0;
    end else begin
      holdoff_timer[7:0]  <= holdoff_timer[7:0] + 8'd1;
      holdoff_timer[23:8] <= holdoff_timer[23:8] + 16'(holdoff_carry);
      holdoff_carry       <= holdoff_timer[7:0] == 8'hFE;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt status
  // --------------------------------------------------------------------------
  logic [3:0] irq_events;
  logic [3:0] irq_clear;

  assign irq_events = {long_pulse, blocked_pulse, drop_pulse, pending_flush};
  assign irq_clear  = write_low[REG_IRQ_STATUS] & req_wstrb[0] ? req_wdata[3:0] : 4'b0000;

  // A new event wins over a clear of its bit.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else if ((irq_events | irq_clear) != 4'b0000) begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
    end
  end

  // Read in the AXI domain, so cleared through the data input.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= irq_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] low_data;
  logic [31:0] lag_data;
  logic [31:0] track_data;
  logic [31:0] result_data;
  logic [31:0] read_data;

  always_comb begin
    case (word)
      REG_ID:         low_data = {BCE_PART, BCE_VERSION, 8'(NUM_LAGS)};
      REG_CTRL:       low_data = {30'd0, scorer_en, det_en};
      REG_STATUS:     low_data = {18'd0, records_held, 5'd0, scorer_busy, finish_window, burst_open};
      REG_IRQ_STATUS: low_data = {28'd0, irq_status};
      REG_IRQ_ENABLE: low_data = {28'd0, irq_enable};
      REG_ALPHA:      low_data = {28'd0, alpha};
      REG_THR_ON:     low_data = {12'd0, thr_on};
      REG_THR_OFF:    low_data = {12'd0, thr_off};
      REG_HANG:       low_data = {16'd0, hang};
      REG_BURST_MAX:  low_data = {12'd0, burst_max};
      REG_CYC_FREQ:   low_data = cyc_freq;
      REG_BW_THRESH:  low_data = {16'd0, bw_thresh};
      REG_MATCH_THR:  low_data = {20'd0, match_thr};
      REG_TS_LO:      low_data = ts_value[31:0];
      REG_TS_HI:      low_data = {24'd0, ts_hi_copy};
      REG_BURST_CNT:  low_data = {16'd0, burst_count};
      REG_DROP_CNT:   low_data = {16'd0, drop_count};
      REG_BLOCK_CNT:  low_data = {16'd0, block_count};
      REG_IRQ_COALESCE: low_data = {coalesce_holdoff, 10'd0, coalesce_level};
      default:        low_data = 32'd0;
    endcase
  end

  always_comb begin
    lag_data = 32'd0;
    for (int k = 0; k < NUM_LAGS; k++) begin
      if (word == 5'(k)) begin
        lag_data = {23'd0, lag[k]};
      end
    end
  end

  always_comb begin
    track_data = 32'd0;
    for (int t = 0; t < NUM_TRACKS; t++) begin
      if (track == 4'(t)) begin
        case (req_addr[3:2])
          2'd0:    track_data = {trk_count[t], 2'd0, trk_bw[t], 3'd0, trk_freq[t],
                                 3'd0, trk_hop_valid[t], trk_age[t], trk_gen[t], trk_valid[t]};
          2'd1:    track_data = trk_start[t][31:0];
          2'd2:    track_data = {trk_duty[t], 8'd0, trk_start[t][39:32]};
          default: track_data = trk_hop[t];
        endcase
      end
    end
  end

  always_comb begin
    result_data = 32'd0;
    for (int t = 0; t < NUM_TRACKS; t++) begin
      if (req_addr[5:2] == 4'(t)) begin
        result_data = {16'd0, res_score[t], res_tech[t], 3'd0, res_scored[t]};
      end
    end
  end

  always_comb begin
    if (in_low) begin
      read_data = low_data;
    end else if (in_lag) begin
      read_data = lag_data;
    end else if (in_track) begin
      read_data = track_data;
    end else begin
      read_data = result_data;
    end
  end

  // --------------------------------------------------------------------------
  // Template table port
  // --------------------------------------------------------------------------
  // A table access whose request falls while it runs (an AXI reset) is
  // finished without an acknowledge.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy    <= 1'b0;
      table_dropped <= 1'b0;
    end else if (table_start) begin
      table_busy    <= 1'b1;
      table_dropped <= 1'b0;
    end else if (table_busy & tbl_ack) begin
      table_busy    <= 1'b0;
      table_dropped <= 1'b0;
    end else if (table_busy & ~req_valid) begin
      table_dropped <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
    end else begin
      tbl_req <= table_start;
    end
  end

  bce_clock_gate u_table_gate (
    .clk         (unit_clk),
    .enable      (in_reset | table_start),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
      tbl_addr  <= '0;
      tbl_wdata <= '0;
      tbl_wstrb <= '0;
    end else begin
      tbl_write <= req_write;
      tbl_addr  <= req_addr[9:2];
      tbl_wdata <= req_wdata;
      tbl_wstrb <= req_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------
  // The acknowledge is read in the AXI domain, so it clears through its data
  // input. It stays up until the request has fallen.
  logic table_done;
  logic reg_done;

  assign table_done = table_busy & tbl_ack & req_valid & ~table_dropped;
  assign reg_done   = start & ~table_start;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (table_done | reg_done) begin
      ack <= 1'b1;
    end else if (!req_valid) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ack_error <= 1'b0;
    end else if (table_done) begin
      ack_error <= 1'b0;
    end else if (reg_done) begin
      ack_error <= access_error;
    end
  end

  // The read data is taken at the start of every request, without the
  // decode, to keep the crossing path short. The front end uses it only
  // for a read answered OKAY, and a table read overwrites it.
  bce_clock_gate u_read_data_gate (
    .clk         (unit_clk),
    .enable      (in_reset | table_done | start),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!rst_n) begin
      ack_rdata <= '0;
    end else if (table_done) begin
      ack_rdata <= tbl_rdata;
    end else begin
      ack_rdata <= read_data;
    end
  end

endmodule
