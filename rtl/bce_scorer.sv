// ============================================================================
// bce_scorer.sv  Track scoring against the template table
// ============================================================================

module bce_scorer
  import bce_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         scorer_en,

  input  logic [NUM_TRACKS-1:0]        trk_valid,
  input  logic [NUM_TRACKS-1:0]        trk_gen,
  input  logic [NUM_TRACKS-1:0]        trk_hop_valid,
  input  logic [NUM_TRACKS-1:0][4:0]   trk_freq,
  input  logic [NUM_TRACKS-1:0][5:0]   trk_bw,
  input  logic [NUM_TRACKS-1:0][11:0]  trk_dur,
  input  logic [NUM_TRACKS-1:0][7:0]   trk_count,
  // The features use hop >> 12 and duty >> 4 only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_TRACKS-1:0][31:0]  trk_hop,
  input  logic [NUM_TRACKS-1:0][15:0]  trk_duty,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         trk_write,
  input  logic [3:0]                   trk_write_index,
  input  logic                         trk_replace,

  input  logic                         tbl_req,
  input  logic                         tbl_write,
  input  logic [7:0]                   tbl_addr,
  input  logic [31:0]                  tbl_wdata,
  input  logic [3:0]                   tbl_wstrb,
  output logic                         tbl_ack,
  output logic [31:0]                  tbl_rdata,

  output logic [NUM_TRACKS-1:0]        res_scored,
  output logic [NUM_TRACKS-1:0][3:0]   res_tech,
  output logic [NUM_TRACKS-1:0][7:0]   res_score,
  output logic                         scorer_busy
);

  // Every clock gate is also open while the reset is low. A simulation that
  // starts with the reset already low sees no falling edge, and a gated
  // register then takes its reset value only on a clock edge.
  logic                         in_reset;

  assign in_reset = !rst_n;

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  // scorer_busy covers the pending and active tracks, and the access tags
  // cover each table access until its acknowledge or its addend is taken.
  // The addend register then only loads while the unit runs, which changes
  // no output because it is read only after rule_ready.
  logic                         enable_q;
  logic                         reading;
  logic                         mem_en;
  logic                         rule_at_port;
  logic                         rule_arriving;
  logic                         rule_ready;
  logic                         table_at_port;
  logic                         table_arriving;
  logic                         read_arriving;
  logic                         addend_valid;
  logic                         finish;
  logic                         unit_busy;
  logic                         unit_clk;

  assign unit_busy = (scorer_en ^ enable_q) | trk_write | tbl_req | scorer_busy
                   | reading | mem_en | rule_at_port | rule_arriving | rule_ready
                   | table_at_port | table_arriving | tbl_ack | read_arriving
                   | addend_valid | finish;

  bce_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (in_reset | unit_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // --------------------------------------------------------------------------
  // Pending tracks
  // --------------------------------------------------------------------------
  logic                         enable_rise;
  logic [NUM_TRACKS-1:0]        pending;
  logic [NUM_TRACKS-1:0]        pending_next;
  logic [NUM_TRACKS-1:0]        pending_set;
  logic [NUM_TRACKS-1:0]        pick;
  logic                         active;
  logic                         active_next;
  logic                         take;

  assign enable_rise = scorer_en & !enable_q;
  assign take        = scorer_en & !active & (|pending);

  // lowest pending track
  always_comb begin
    pick = '0;
    for (int t = NUM_TRACKS - 1; t >= 0; t--) begin
      if (pending[t]) begin
        pick = '0;
        pick[t] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < NUM_TRACKS; t++) begin
      pending_set[t] = (trk_write && trk_write_index == 4'(t)) || (enable_rise && trk_valid[t]);
    end
  end

  // a write in the snapshot cycle sets the bit again
  assign pending_next = scorer_en ? ((pending & ~({NUM_TRACKS{take}} & pick)) | pending_set) : '0;
  assign active_next  = scorer_en & (take | (active & !finish));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q    <= 1'b0;
      pending     <= '0;
      active      <= 1'b0;
      scorer_busy <= 1'b0;
    end else begin
      enable_q    <= scorer_en;
      pending     <= pending_next;
      active      <= active_next;
      scorer_busy <= active_next | (|pending_next);
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------
  logic [3:0]                   pick_index;
  logic                         pick_gen;
  logic                         pick_hop_valid;
  logic [19:0]                  pick_hop;
  logic [4:0]                   pick_freq;
  logic [5:0]                   pick_bw;
  logic [11:0]                  pick_duty;
  logic [11:0]                  pick_dur;
  logic [7:0]                   pick_count;
  logic [11:0]                  pick_hop_feature;

  always_comb begin
    pick_index     = '0;
    pick_gen       = 1'b0;
    pick_hop_valid = 1'b0;
    pick_hop       = '0;
    pick_freq      = '0;
    pick_bw        = '0;
    pick_duty      = '0;
    pick_dur       = '0;
    pick_count     = '0;
    for (int t = 0; t < NUM_TRACKS; t++) begin
      pick_index     = pick_index     | ({4{pick[t]}} & 4'(t));
      pick_gen       = pick_gen       | (pick[t] & trk_gen[t]);
      pick_hop_valid = pick_hop_valid | (pick[t] & trk_hop_valid[t]);
      pick_hop       = pick_hop       | ({20{pick[t]}} & trk_hop[t][31:12]);
      pick_freq      = pick_freq      | ({5{pick[t]}}  & trk_freq[t]);
      pick_bw        = pick_bw        | ({6{pick[t]}}  & trk_bw[t]);
      pick_duty      = pick_duty      | ({12{pick[t]}} & trk_duty[t][15:4]);
      pick_dur       = pick_dur       | ({12{pick[t]}} & trk_dur[t]);
      pick_count     = pick_count     | ({8{pick[t]}}  & trk_count[t]);
    end
  end

  always_comb begin
    if (!pick_hop_valid) begin
      pick_hop_feature = '0;
    end else if (|pick_hop[19:12]) begin
      pick_hop_feature = '1;
    end else begin
      pick_hop_feature = pick_hop[11:0];
    end
  end

  logic                         snap_clk;
  logic [3:0]                   snap_index;
  logic                         snap_gen;
  logic [4:0]                   snap_freq;
  logic [5:0]                   snap_bw;
  logic [11:0]                  snap_duty;
  logic [11:0]                  snap_hop;
  logic [11:0]                  snap_dur;
  logic [7:0]                   snap_count;

  bce_clock_gate u_snap_gate (
    .clk         (unit_clk),
    .enable      (in_reset | take),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_index <= '0;
      snap_gen   <= 1'b0;
      snap_freq  <= '0;
      snap_bw    <= '0;
      snap_duty  <= '0;
      snap_hop   <= '0;
      snap_dur   <= '0;
      snap_count <= '0;
    end else begin
      snap_index <= pick_index;
      snap_gen   <= pick_gen;
      snap_freq  <= pick_freq;
      snap_bw    <= pick_bw;
      snap_duty  <= pick_duty;
      snap_hop   <= pick_hop_feature;
      snap_dur   <= pick_dur;
      snap_count <= pick_count;
    end
  end

  // --------------------------------------------------------------------------
  // Table reads
  // --------------------------------------------------------------------------
  logic [7:0]                   read_addr;
  logic                         rule_read;

  assign rule_read = reading & scorer_en & !tbl_req;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_addr <= '0;
    end else if (!scorer_en) begin
      reading   <= 1'b0;
      read_addr <= '0;
    end else if (take) begin
      reading   <= 1'b1;
      read_addr <= '0;
    end else if (rule_read) begin
      reading   <= (read_addr != '1);
      read_addr <= read_addr + 8'd1;
    end
  end

  // SRAM port registers, software first
  logic                         mem_we;
  logic [7:0]                   mem_addr;
  logic [31:0]                  mem_wdata;
  logic [3:0]                   mem_wstrb;
  logic [31:0]                  mem_rdata;

  logic                         address_clk;
  logic                         write_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_en <= tbl_req | rule_read;
      mem_we <= tbl_req & tbl_write;
    end
  end

  bce_clock_gate u_address_gate (
    .clk         (unit_clk),
    .enable      (in_reset | tbl_req | rule_read),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else if (tbl_req) begin
      mem_addr <= tbl_addr;
    end else begin
      mem_addr <= read_addr;
    end
  end

  bce_clock_gate u_write_gate (
    .clk         (unit_clk),
    .enable      (in_reset | tbl_req),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
      mem_wstrb <= '0;
    end else begin
      mem_wdata <= tbl_wdata;
      mem_wstrb <= tbl_wstrb;
    end
  end

  bce_sram_1p256x32 u_table (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .wstrb (mem_wstrb),
    .rdata (mem_rdata)
  );

  // access tags

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_at_port   <= 1'b0;
      rule_arriving  <= 1'b0;
      rule_ready     <= 1'b0;
      table_at_port  <= 1'b0;
      table_arriving <= 1'b0;
      tbl_ack        <= 1'b0;
      read_arriving  <= 1'b0;
    end else begin
      rule_at_port   <= rule_read;
      rule_arriving  <= rule_at_port & scorer_en;
      rule_ready     <= rule_arriving & scorer_en;
      table_at_port  <= tbl_req;
      table_arriving <= table_at_port;
      tbl_ack        <= table_arriving;
      read_arriving  <= mem_en & !mem_we;
    end
  end

  // read data capture, no logic in front
  logic                         capture_clk;
  logic [31:0]                  rule_word;

  bce_clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (in_reset | read_arriving),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_word <= '0;
    end else begin
      rule_word <= mem_rdata;
    end
  end

  assign tbl_rdata = rule_word;

  // --------------------------------------------------------------------------
  // Rule evaluation
  // --------------------------------------------------------------------------
  logic [3:0]                   rule_weight;
  logic [2:0]                   rule_select;
  logic [11:0]                  rule_lo;
  logic [11:0]                  rule_hi;
  logic [11:0]                  feature;
  logic                         rule_hit;

  assign rule_weight = rule_word[31:28];
  assign rule_select = rule_word[27:25];
  assign rule_lo     = rule_word[23:12];
  assign rule_hi     = rule_word[11:0];

  always_comb begin
    case (rule_select)
      3'd0:    feature = {7'd0, snap_freq};
      3'd1:    feature = {6'd0, snap_bw};
      3'd2:    feature = snap_duty;
      3'd3:    feature = snap_hop;
      3'd4:    feature = snap_dur;
      3'd5:    feature = {4'd0, snap_count};
      default: feature = '0;
    endcase
  end

  assign rule_hit = (rule_lo <= feature) && (feature <= rule_hi);

  logic [3:0]                   addend;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      addend_valid <= 1'b0;
      addend       <= '0;
    end else begin
      addend_valid <= rule_ready & scorer_en;
      addend       <= rule_hit ? rule_weight : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Template scores and best template
  // --------------------------------------------------------------------------
  logic [7:0]                   rule_count;
  logic [7:0]                   template_sum;
  logic [7:0]                   template_score;
  logic [7:0]                   best_score;
  logic [3:0]                   best_tech;
  logic                         template_last;

  assign template_score = template_sum + {4'd0, addend};
  assign template_last  = (rule_count[3:0] == '1);

  logic                         template_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else if (take) begin
      finish <= 1'b0;
    end else begin
      finish <= addend_valid & scorer_en & (rule_count == '1);
    end
  end

  bce_clock_gate u_template_gate (
    .clk         (unit_clk),
    .enable      (in_reset | take | addend_valid),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  always_ff @(posedge template_clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_count   <= '0;
      template_sum <= '0;
      best_score   <= '0;
      best_tech    <= '0;
    end else if (take) begin
      rule_count   <= '0;
      template_sum <= '0;
      best_score   <= '0;
      best_tech    <= '0;
    end else begin
      rule_count   <= rule_count + 8'd1;
      template_sum <= template_last ? '0 : template_score;
      if (template_last && template_score > best_score) begin
        best_score <= template_score;
        best_tech  <= rule_count[7:4];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  logic [NUM_TRACKS-1:0]        result_valid;
  logic [NUM_TRACKS-1:0]        result_set;
  logic [NUM_TRACKS-1:0]        result_clear;
  logic [NUM_TRACKS-1:0]        result_gen;
  logic [NUM_TRACKS-1:0][3:0]   result_tech;
  logic [NUM_TRACKS-1:0][7:0]   result_score;

  always_comb begin
    for (int t = 0; t < NUM_TRACKS; t++) begin
      result_set[t]   = finish && snap_index == 4'(t);
      result_clear[t] = trk_replace && trk_write_index == 4'(t);
    end
  end

  // a replacement wins over a finish of the same track
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
    end else if (!scorer_en) begin
      result_valid <= '0;
    end else begin
      result_valid <= (result_valid | result_set) & ~result_clear;
    end
  end

  for (genvar t = 0; t < NUM_TRACKS; t++) begin : gen_result
    logic       result_clk;
    logic       gen_q;
    logic [3:0] tech_q;
    logic [7:0] score_q;

    bce_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (in_reset | (finish && scorer_en && snap_index == 4'(t))),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        gen_q   <= 1'b0;
        tech_q  <= '0;
        score_q <= '0;
      end else begin
        gen_q   <= snap_gen;
        tech_q  <= best_tech;
        score_q <= best_score;
      end
    end

    assign result_gen[t]   = gen_q;
    assign result_tech[t]  = tech_q;
    assign result_score[t] = score_q;
  end

  // A scoring whose snapshot was taken before a replacement ends after the
  // clear and sets the valid bit again, with the old generation. The compare
  // keeps that result out.
  always_comb begin
    for (int t = 0; t < NUM_TRACKS; t++) begin
      res_scored[t] = result_valid[t] & (result_gen[t] == trk_gen[t]) & trk_valid[t];
      res_tech[t]   = res_scored[t] ? result_tech[t] : '0;
      res_score[t]  = res_scored[t] ? result_score[t] : '0;
    end
  end

endmodule
