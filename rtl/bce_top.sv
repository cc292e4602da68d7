// ============================================================================
// bce_top.sv  Burst classification engine top level
// ============================================================================

module bce_top
  import bce_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_axi,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,

  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_valid,

  output logic [63:0] rec_data,
  output logic        rec_valid,
  output logic        rec_last,
  input  logic        rec_ready,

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
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  // The chains are stitched after placement, which connects scan_in.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic axi_rst_n;

  bce_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  bce_reset_sync u_reset_axi (
    .clk       (clk_axi),
    .rst_pin_n (rst_axi_n),
    .test_mode (test_mode),
    .rst_n     (axi_rst_n)
  );

  assign scan_out = 8'd0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  // sample input
  logic                             in_valid;
  logic [9:0]                       in_i;
  logic [9:0]                       in_q;
  logic [39:0]                      in_ts;
  logic                             dl_valid;
  logic [9:0]                       dl_i;
  logic [9:0]                       dl_q;
  logic [9:0]                       burst_i;
  logic [9:0]                       burst_q;
  logic [9:0]                       burst_prev_i;
  logic [9:0]                       burst_prev_q;
  logic [39:0]                      ts_value;
  logic                             ts_carry38;

  // framer
  logic                             tag;
  logic                             tag_next;
  logic                             tag_first;
  logic                             open_pulse;
  logic                             close;
  logic [39:0]                      res_start;
  logic [19:0]                      res_duration;
  logic [39:0]                      res_power_sum;
  logic [19:0]                      res_peak;
  logic                             res_long;
  logic [4:0]                       res_len_log2;
  logic                             burst_open;
  logic                             finish_window;
  logic                             blocked_pulse;
  logic                             long_pulse;

  // frequency path
  logic                             hist_word_valid;
  logic [2:0]                       hist_word_index;
  logic [63:0]                      hist_word;
  logic                             freq_done;
  logic [4:0]                       center;
  logic [5:0]                       bandwidth;

  // cyclic path
  logic                             cyc_done;
  logic [NUM_LAGS-1:0][15:0]        cyc_re;
  logic [NUM_LAGS-1:0][15:0]        cyc_im;

  // tracks
  logic [NUM_TRACKS-1:0]            trk_valid;
  logic [NUM_TRACKS-1:0]            trk_gen;
  logic [NUM_TRACKS-1:0][1:0]       trk_age;
  logic [NUM_TRACKS-1:0][39:0]      trk_start;
  logic [NUM_TRACKS-1:0][31:0]      trk_hop;
  logic [NUM_TRACKS-1:0]            trk_hop_valid;
  logic [NUM_TRACKS-1:0][4:0]       trk_freq;
  logic [NUM_TRACKS-1:0][5:0]       trk_bw;
  logic [NUM_TRACKS-1:0][15:0]      trk_duty;
  logic [NUM_TRACKS-1:0][11:0]      trk_dur;
  logic [NUM_TRACKS-1:0][7:0]       trk_count;
  logic                             trk_write;
  logic [3:0]                       trk_write_index;
  logic                             trk_replace;
  logic                             assoc_done;
  logic [3:0]                       assoc_track;
  logic                             assoc_gen;
  logic                             assoc_replaced;
  logic [15:0]                      assoc_duty;
  logic [31:0]                      assoc_hop;

  // scorer
  logic [NUM_TRACKS-1:0]            res_scored;
  logic [NUM_TRACKS-1:0][3:0]       res_tech;
  logic [NUM_TRACKS-1:0][7:0]       res_score;
  logic                             scorer_busy;
  logic                             tbl_req;
  logic                             tbl_write;
  logic [7:0]                       tbl_addr;
  logic [31:0]                      tbl_wdata;
  logic [3:0]                       tbl_wstrb;
  logic                             tbl_ack;
  logic [31:0]                      tbl_rdata;

  // record writer
  logic                             record_pulse;
  logic                             drop_pulse;
  logic [5:0]                       records_held;

  // settings
  logic                             det_en;
  logic                             scorer_en;
  logic [3:0]                       alpha;
  logic [19:0]                      thr_on;
  logic [19:0]                      bst_thr_off;
  logic [15:0]                      bst_hang;
  logic [19:0]                      bst_burst_max;
  logic [31:0]                      bst_cyc_freq;
  logic [15:0]                      bst_bw_thresh;
  logic [11:0]                      bst_match_thr;
  logic [NUM_LAGS-1:0][8:0]         bst_lag;
  logic                             ts_load;
  logic [39:0]                      ts_load_value;
  logic [15:0]                      burst_count;
  logic                             irq_core;

  // register requests
  logic                             req_valid;
  logic                             req_write;
  logic [11:0]                      req_addr;
  logic [31:0]                      req_wdata;
  logic [3:0]                       req_wstrb;
  logic                             ack;
  logic                             ack_error;
  logic [31:0]                      ack_rdata;

  // ==========================================================================
  // Sample input and framer
  // ==========================================================================
  bce_input u_input (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .adc_valid     (adc_valid),
    .ts_load       (ts_load),
    .ts_load_value (ts_load_value),
    .tag_next      (tag_next),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_ts         (in_ts),
    .dl_valid      (dl_valid),
    .dl_i          (dl_i),
    .dl_q          (dl_q),
    .burst_i       (burst_i),
    .burst_q       (burst_q),
    .burst_prev_i  (burst_prev_i),
    .burst_prev_q  (burst_prev_q),
    .ts_value      (ts_value),
    .ts_carry38    (ts_carry38)
  );

  bce_energy u_energy (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_ts         (in_ts),
    .det_en        (det_en),
    .alpha         (alpha),
    .thr_on        (thr_on),
    .bst_thr_off   (bst_thr_off),
    .bst_hang      (bst_hang),
    .bst_burst_max (bst_burst_max),
    .tag           (tag),
    .tag_next      (tag_next),
    .tag_first     (tag_first),
    .open_pulse    (open_pulse),
    .close         (close),
    .res_start     (res_start),
    .res_duration  (res_duration),
    .res_power_sum (res_power_sum),
    .res_peak      (res_peak),
    .res_long      (res_long),
    .res_len_log2  (res_len_log2),
    .burst_open    (burst_open),
    .finish_window (finish_window),
    .blocked_pulse (blocked_pulse),
    .long_pulse    (long_pulse)
  );

  // ==========================================================================
  // Measurement paths
  // ==========================================================================
  bce_freq u_freq (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dl_valid        (dl_valid),
    .burst_i         (burst_i),
    .burst_q         (burst_q),
    .burst_prev_i    (burst_prev_i),
    .burst_prev_q    (burst_prev_q),
    .tag             (tag),
    .tag_first       (tag_first),
    .close           (close),
    .res_len_log2    (res_len_log2),
    .bst_bw_thresh   (bst_bw_thresh),
    .hist_word_valid (hist_word_valid),
    .hist_word_index (hist_word_index),
    .hist_word       (hist_word),
    .freq_done       (freq_done),
    .center          (center),
    .bandwidth       (bandwidth)
  );

  bce_cyclic u_cyclic (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dl_valid     (dl_valid),
    .dl_i         (dl_i),
    .dl_q         (dl_q),
    .burst_i      (burst_i),
    .burst_q      (burst_q),
    .tag          (tag),
    .tag_first    (tag_first),
    .close        (close),
    .res_len_log2 (res_len_log2),
    .bst_cyc_freq (bst_cyc_freq),
    .bst_lag      (bst_lag),
    .cyc_done     (cyc_done),
    .cyc_re       (cyc_re),
    .cyc_im       (cyc_im)
  );

  // ==========================================================================
  // Association and scoring
  // ==========================================================================
  bce_assoc u_assoc (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .close           (close),
    .res_start       (res_start),
    .res_duration    (res_duration),
    .freq_done       (freq_done),
    .center          (center),
    .bandwidth       (bandwidth),
    .bst_match_thr   (bst_match_thr),
    .ts_carry38      (ts_carry38),
    .trk_valid       (trk_valid),
    .trk_gen         (trk_gen),
    .trk_age         (trk_age),
    .trk_start       (trk_start),
    .trk_hop         (trk_hop),
    .trk_hop_valid   (trk_hop_valid),
    .trk_freq        (trk_freq),
    .trk_bw          (trk_bw),
    .trk_duty        (trk_duty),
    .trk_dur         (trk_dur),
    .trk_count       (trk_count),
    .trk_write       (trk_write),
    .trk_write_index (trk_write_index),
    .trk_replace     (trk_replace),
    .assoc_done      (assoc_done),
    .assoc_track     (assoc_track),
    .assoc_gen       (assoc_gen),
    .assoc_replaced  (assoc_replaced),
    .assoc_duty      (assoc_duty),
    .assoc_hop       (assoc_hop)
  );

  bce_scorer u_scorer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scorer_en       (scorer_en),
    .trk_valid       (trk_valid),
    .trk_gen         (trk_gen),
    .trk_hop_valid   (trk_hop_valid),
    .trk_freq        (trk_freq),
    .trk_bw          (trk_bw),
    .trk_dur         (trk_dur),
    .trk_count       (trk_count),
    .trk_hop         (trk_hop),
    .trk_duty        (trk_duty),
    .trk_write       (trk_write),
    .trk_write_index (trk_write_index),
    .trk_replace     (trk_replace),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_wstrb       (tbl_wstrb),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .res_scored      (res_scored),
    .res_tech        (res_tech),
    .res_score       (res_score),
    .scorer_busy     (scorer_busy)
  );

  // ==========================================================================
  // Record writer and stream
  // ==========================================================================
  bce_record u_record (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .close           (close),
    .res_start       (res_start),
    .res_duration    (res_duration),
    .res_power_sum   (res_power_sum),
    .res_peak        (res_peak),
    .res_long        (res_long),
    .res_len_log2    (res_len_log2),
    .burst_count     (burst_count),
    .hist_word_valid (hist_word_valid),
    .hist_word_index (hist_word_index),
    .hist_word       (hist_word),
    .freq_done       (freq_done),
    .center          (center),
    .bandwidth       (bandwidth),
    .cyc_done        (cyc_done),
    .cyc_re          (cyc_re),
    .cyc_im          (cyc_im),
    .bst_cyc_freq    (bst_cyc_freq),
    .assoc_done      (assoc_done),
    .assoc_track     (assoc_track),
    .assoc_gen       (assoc_gen),
    .assoc_replaced  (assoc_replaced),
    .assoc_duty      (assoc_duty),
    .assoc_hop       (assoc_hop),
    .res_scored      (res_scored),
    .res_tech        (res_tech),
    .res_score       (res_score),
    .rec_ready       (rec_ready),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_last        (rec_last),
    .record_pulse    (record_pulse),
    .drop_pulse      (drop_pulse),
    .records_held    (records_held)
  );

  // ==========================================================================
  // Registers and AXI front end
  // ==========================================================================
  bce_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .ack             (ack),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata),
    .det_en          (det_en),
    .scorer_en       (scorer_en),
    .alpha           (alpha),
    .thr_on          (thr_on),
    .open_pulse      (open_pulse),
    .bst_thr_off     (bst_thr_off),
    .bst_hang        (bst_hang),
    .bst_burst_max   (bst_burst_max),
    .bst_cyc_freq    (bst_cyc_freq),
    .bst_bw_thresh   (bst_bw_thresh),
    .bst_match_thr   (bst_match_thr),
    .bst_lag         (bst_lag),
    .ts_load         (ts_load),
    .ts_load_value   (ts_load_value),
    .ts_value        (ts_value),
    .burst_count     (burst_count),
    .irq_core        (irq_core),
    .burst_open      (burst_open),
    .finish_window   (finish_window),
    .scorer_busy     (scorer_busy),
    .records_held    (records_held),
    .close           (close),
    .record_pulse    (record_pulse),
    .drop_pulse      (drop_pulse),
    .blocked_pulse   (blocked_pulse),
    .long_pulse      (long_pulse),
    .trk_valid       (trk_valid),
    .trk_gen         (trk_gen),
    .trk_age         (trk_age),
    .trk_start       (trk_start),
    .trk_hop         (trk_hop),
    .trk_hop_valid   (trk_hop_valid),
    .trk_freq        (trk_freq),
    .trk_bw          (trk_bw),
    .trk_duty        (trk_duty),
    .trk_count       (trk_count),
    .res_scored      (res_scored),
    .res_tech        (res_tech),
    .res_score       (res_score),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_wstrb       (tbl_wstrb),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata)
  );

  bce_axi u_axi (
    .clk           (clk_axi),
    .rst_n         (axi_rst_n),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .irq_core      (irq_core),
    .irq           (irq)
  );

endmodule
