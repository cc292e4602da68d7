// ============================================================================
// bce_tb.sv  Self-checking testbench of bce_top
// ============================================================================

// The 100 fs resolution lets the two half periods add up to exactly 8.3333 ns.
`timescale 1ns/100fs

module bce_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int StartupAxiCycles = 8;
  localparam int BurstEndBound    = 48;
  localparam int IrqLag           = 4;
  localparam int AxiTimeout       = 4096;
  localparam int DrainIdle        = 64;
  localparam int DrainLimit       = 200000;
  localparam int DrainQuiet       = 2000;
  localparam int PrintLimit       = 40;
  localparam int IrqHistory       = 4096;

  localparam logic [11:0] AddrId          = 12'h000;
  localparam logic [11:0] AddrCtrl        = 12'h004;
  localparam logic [11:0] AddrIrqStatus   = 12'h00C;
  localparam logic [11:0] AddrIrqEnable   = 12'h010;
  localparam logic [11:0] AddrAlpha       = 12'h014;
  localparam logic [11:0] AddrHang        = 12'h020;
  localparam logic [11:0] AddrTsLo        = 12'h034;
  localparam logic [11:0] AddrDropCount   = 12'h040;
  localparam logic [11:0] AddrIrqCoalesce = 12'h048;
  localparam logic [11:0] AddrUnmapped    = 12'h04C;

  // Scorer run
  localparam logic [11:0] AddrStatus         = 12'h008;
  localparam logic [11:0] AddrThrOn          = 12'h018;
  localparam logic [11:0] AddrThrOff         = 12'h01C;
  localparam logic [11:0] AddrMatchThr       = 12'h030;
  localparam logic [11:0] AddrTrackInfo      = 12'h100;
  localparam logic [11:0] AddrResult         = 12'h1C0;
  localparam logic [11:0] AddrTable          = 12'h400;

  localparam logic [1:0] RespOkay   = 2'd0;
  localparam logic [1:0] RespSlverr = 2'd2;

  // Bursts of the coalescing runs, with ALPHA 0 and HANG 1: four samples of power 20,000
  // against THR_ON 4,096, closed by the fifth, which is n1.
  localparam int         BurstHigh      = 4;
  localparam logic [9:0] BurstAmplitude = 10'd100;
  localparam int         BurstPeriod    = 64;
  localparam int         FinishWindow   = 40;

  // Scorer run: tones of amplitude 300 (power 90,000 against THR_ON and THR_OFF of 1,000), each
  // replacing the next track. Twelve lie 4,000 samples apart, so every track is scored, and then a
  // train at the shortest spacing that the finish window allows outruns the scorer.
  localparam int          ScorerTracks   = 12;
  localparam logic [9:0]  ToneAmplitude  = 10'd300;
  localparam int          ToneThreshold  = 1000;
  localparam int          ToneGap        = 4000;
  localparam int          TrainPeriod    = 42;
  localparam int          TrainBursts    = 30;
  localparam int          ScoreWait      = 1000;
  localparam int          RecordWait     = 100;
  localparam logic [31:0] ResultScored   = 32'h0000_0FE1;

  // The track write comes 31 cycles after n1 and a scoring reads 256 table words, so no scoring of
  // the new track ends before n1 + 287. A RESULT read answered by n1 + ResultWindow must read 0.
  localparam int          ResultWindow   = 200;

  // Release 1.0 timing, in clk_core edges from the edge that takes word 0 of a record with the
  // stream idle and rec_ready high: the irq rise when that record sets RECORD (word 0 on an even
  // or an odd edge), and the latest W1C handshake whose clear lands in the record's completion
  // cycle. A flush in a record's completion cycle must keep both.
  localparam int RecordIrqLag [2] = '{2, 1};
  localparam int ClearInCompletion = -6;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef enum int { AccWrite, AccRead, AccStamp, AccSplitWrite, AccWriteRead, AccProbeWrite, AccProbeRead } access_kind_t;

  typedef struct {
    access_kind_t kind;
    logic [11:0]  addr;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [3:0]   strobe;
    logic [1:0]   resp;
    logic [31:0]  read_data;
    logic [1:0]   read_resp;
    int           gap;
    int           line;
  } access_t;

  typedef enum int { BoundWatching, BoundWaived, BoundMet } bound_t;

  typedef struct {
    bit               reset;
    int               number;
    int               line;
    logic [15:0][63:0] words;
    int               j1;
    bound_t           bound;
  } record_t;

  // Edges are absolute clk_core rising edges, counted from 0; clk_axi rises on the even ones.
  typedef struct {
    bit core;
    bit startup;
    int assert_edge;
    int release_edge;
    int accept_edge;
    bit accept_checked;
  } reset_t;

  // ==========================================================================
  // Run settings
  // ==========================================================================
  string test_name = "";
  string case_dir  = "tests/cases";
  real   period_ns = 8.3333;
  int    seed      = 0;
  int    watchdog  = 3000000;
  bit    trace     = 1'b0;
  bit    settings_ready = 1'b0;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_axi  = 1'b0;
  int   edge_index = -1;
  int   base_edge  = 0;
  bit   released   = 1'b0;

  logic        rst_core_n = 1'b0;
  logic        rst_axi_n  = 1'b0;
  logic [9:0]  adc_i      = '0;
  logic [9:0]  adc_q      = '0;
  logic        adc_valid  = 1'b0;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_last;
  logic        rec_ready  = 1'b0;

  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic        irq;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  bce_top dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .adc_valid     (adc_valid),
    .rec_data      (rec_data),
    .rec_valid     (rec_valid),
    .rec_last      (rec_last),
    .rec_ready     (rec_ready),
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
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int errors = 0;

  // Case file
  int    case_file   = 0;
  int    case_line   = 0;
  bit    draining    = 1'b0;
  byte   ready_mode  = "1";
  bit [31:0] random_state = 32'h1;

  // Records name the sample line of n1 by its count of S and I cycles; these map it to a case cycle.
  int    sample_count = 0;
  bit    sample_wanted [int];
  int    sample_cycle [int];
  int    irq_expect = -1;

  // Expected records and resets
  record_t expected [$];
  reset_t  resets [$];
  int      startup_accept = 1 << 30;
  int      core_resets   = 0;
  int      axi_resets    = 0;
  int      resets_taken  = 0;

  // Stream monitor
  int          word          = 0;
  bit          held          = 1'b0;
  logic [63:0] held_data     = '0;
  logic        held_last     = 1'b0;
  int          records_seen  = 0;
  int          records_lost  = 0;
  int          last_valid_cycle = 0;
  int          bounds_met    = 0;
  int          bounds_waived = 0;
  int          accepts_checked = 0;
  int          irq_checks    = 0;

  // AXI master
  access_t queue [$];
  int      accesses_done = 0;
  int      accesses_lost = 0;
  bit      probe_request = 1'b0;

  bit      write_busy  = 1'b0;
  access_t write_item;
  bit      write_aw    = 1'b0;
  bit      write_w     = 1'b0;
  int      write_w_edge = 0;
  int      write_start = 0;

  bit      read_busy   = 1'b0;
  access_t read_item;
  bit      read_ar     = 1'b0;
  int      read_start  = 0;
  int      read_ar_edge = 0;

  // Throughput reads
  longint  stamp_value [$];
  int      stamp_edge [$];
  int      stamps_queued = 0;

  // Interrupt expectation
  logic [3:0] irq_enable      = 4'h0;
  bit         irq_enable_sure = 1'b1;
  int         irq_zero_from   = 0;
  bit         irq_one         = 1'b0;
  int         irq_one_from    = 0;
  bit         irq_seen [IrqHistory];
  int         irq_low_from [$];
  int         irq_low_to [$];
  int         irq_low_line [$];
  int         irq_rises [$];
  int         irq_rise_count = 0;
  bit         irq_before     = 1'b0;

  // Scorer run: tone bursts, and fields 12 and 13 of each record by sequence number
  int          tone_starts [$];
  int          tone_ends [$];
  logic [31:0] track_fields [int];

  // Coalescing runs: records are counted, not compared
  bit          directed         = 1'b0;
  string       run_names [$];
  string       scenario         = "";
  int          burst_starts [$];
  int          burst_closes [$];
  int          last_close       = -1000;
  int          word0_latency    = -1;
  int          word0_edge       = 0;
  int          records_streamed = 0;
  int          sequence_next    = 0;
  int          sequence_gaps    = 0;
  int          write_edge       = 0;
  logic [31:0] read_value       = '0;
  bit          isr_on           = 1'b0;
  int          rises_served     = 0;

  // Flush rule in record time: a completion counts at the edge of its word 0, and a write lands at its
  // handshake less ClearInCompletion. Only valid with the stream idle and rec_ready high.
  typedef struct {
    int          at;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
  } landing_t;

  bit       model_on        = 1'b0;
  int       model_pending   = 0;
  int       model_timer     = 0;
  int       model_level     = 1;
  int       model_holdoff   = 0;
  bit       model_record    = 1'b0;
  int       model_flushes   = 0;
  int       model_completions [$];
  landing_t model_landings [$];
  int       predicted_rises [$];
  int       rises_matched   = 0;
  int       ignore_from     = 0;
  int       ignore_to       = -1;
  int       unannounced [$];
  int       holdoff_bound   = 0;

  // ==========================================================================
  // Messages
  // ==========================================================================
  function automatic int cycle_now();
    return edge_index - base_edge;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= PrintLimit)
      $error("%s: cycle %0d: %s", test_name, cycle_now(), message);
    else if (errors == PrintLimit + 1)
      $display("%s: further errors are counted, not printed", test_name);
  endfunction

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Edge arithmetic
  // ==========================================================================
  function automatic bit is_axi_edge(int e);
    return (e % 2) == 0;
  endfunction

  function automatic int axi_edge_after(int e);
    return is_axi_edge(e) ? e + 2 : e + 1;
  endfunction

  function automatic int ready_low_from(reset_t r);
    return r.core ? axi_edge_after(r.assert_edge + 4) : axi_edge_after(r.assert_edge) + 4;
  endfunction

  function automatic int ready_low_to(reset_t r);
    return r.accept_edge - 2;
  endfunction

  // ==========================================================================
  // Settings and files
  // ==========================================================================
  task automatic read_settings();
    string name;
    string first;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("cases=%s", name)) case_dir = name;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.3333;
    if (!$value$plusargs("watchdog=%d", watchdog)) watchdog = 3000000;
    trace = $test$plusargs("trace");

    // A run list such as axi_errors,irq_timer is split at the commas.
    name = "";
    foreach (test_name[k]) begin
      if (test_name[k] == ",") begin
        run_names.push_back(name);
        name = "";
      end else begin
        name = {name, test_name.substr(k, k)};
      end
    end
    run_names.push_back(name);
    first = run_names[0];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 7;
      foreach (first[k]) seed = seed * 31 + int'(first[k]);
    end
    random_state = (seed == 0) ? 32'h1234567 : seed;
    settings_ready = 1'b1;
  endtask

  function automatic bit load_records(string path);
    int      file;
    string   text;
    string   first;
    int      line = 0;
    int      count;
    record_t entry;
    logic [63:0] w [16];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while ($fgets(text, file) > 0) begin
      line++;
      if ($sscanf(text, "%s", first) < 1 || first.substr(0, 0) == "#") continue;
      entry = '{reset: 1'b0, number: 0, line: line, words: '0, j1: -1, bound: BoundWatching};
      if (first == "RESET") begin
        entry.reset = 1'b1;
        expected.push_back(entry);
        continue;
      end
      count = $sscanf(text, "%d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", entry.number,
                      w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7],
                      w[8], w[9], w[10], w[11], w[12], w[13], w[14], w[15]);
      if (count != 17) begin
        fail($sformatf("%s line %0d: a record needs a cycle and 16 words", path, line));
        continue;
      end
      for (int k = 0; k < 16; k++) entry.words[k] = w[k];
      sample_wanted[entry.number] = 1'b1;
      expected.push_back(entry);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic open_case(string name);
    case_file = $fopen({case_dir, "/", name, ".case"}, "r");
    if (case_file == 0) begin
      fail($sformatf("cannot open %s/%s.case", case_dir, name));
      finish_run();
    end
    if (!load_records({case_dir, "/", name, ".rec"})) finish_run();
  endtask

  // Case state of a later run of a list
  function automatic void next_case();
    directed         = 1'b0;
    model_on         = 1'b0;
    isr_on           = 1'b0;
    draining         = 1'b0;
    ready_mode       = "1";
    case_line        = 0;
    sample_count     = 0;
    last_valid_cycle = 0;
    irq_expect       = -1;
    word             = 0;
    held             = 1'b0;
    sample_wanted.delete();
    sample_cycle.delete();
    burst_starts.delete();
    burst_closes.delete();
  endfunction

  // Next event of the case file; comment and blank lines are skipped.
  function automatic bit next_event(output string text, output string op);
    while ($fgets(text, case_file) > 0) begin
      case_line++;
      if ($sscanf(text, "%s", op) < 1 || op.substr(0, 0) == "#") continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_axi toggles on every clk_core rising edge, so both rise together.
  initial begin
    realtime high;
    realtime low;
    wait (settings_ready);
    high = period_ns / 2.0;
    low  = period_ns - high;
    forever begin
      #(low);
      edge_index++;
      clk_core = 1'b1;
      clk_axi  = ~clk_axi;
      #(high);
      clk_core = 1'b0;
    end
  end

  task automatic advance();
    @(posedge clk_core);
    #(period_ns / 10.0);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic drive_idle(bit valid);
    bit [31:0] value;
    value     = next_random();
    adc_valid = valid;
    adc_i     = value[9:0];
    adc_q     = value[25:16];
  endtask

  task automatic drive_gap();
    if (directed) drive_sample();
    else drive_idle(1'b0);
  endtask

  function automatic void add_reset(bit core, bit startup, int assert_edge, int release_edge);
    reset_t r;
    r.core           = core;
    r.startup        = startup;
    r.assert_edge    = assert_edge;
    r.release_edge   = release_edge;
    r.accept_edge    = core ? axi_edge_after(release_edge + 2) + 2 : axi_edge_after(release_edge) + 4;
    r.accept_checked = 1'b0;
    resets.push_back(r);
  endfunction

  // Both resets are released just after the eighth clk_axi edge, so the windows are known from time 0.
  task automatic startup_reset();
    int release_edge;
    release_edge   = 2 * (StartupAxiCycles - 1);
    base_edge      = release_edge + 2;
    add_reset(1'b1, 1'b1, -1, release_edge);
    add_reset(1'b0, 1'b1, -1, release_edge);
    startup_accept = resets[1].accept_edge;
    irq_zero_from  = release_edge + 3 + IrqLag;
    rst_core_n     = 1'b0;
    rst_axi_n      = 1'b0;
    repeat (StartupAxiCycles) @(posedge clk_axi);
    #(period_ns / 10.0);
    if (edge_index != release_edge) fail($sformatf("start-up release at edge %0d", edge_index));
    rst_core_n    = 1'b1;
    rst_axi_n     = 1'b1;
    probe_request = 1'b1;
    released      = 1'b1;

    // Case cycle 0 is applied after core E2 and sampled at E3.
    @(posedge clk_core);
    advance();
  endtask

  // A later case run of a list starts from both resets again, released as at start-up, so that its
  // cycles and samples count from the same point as those of a first run.
  task automatic restart_reset();
    int assert_edge;
    int release_edge;
    while (!is_axi_edge(edge_index)) begin
      drive_idle(1'b0);
      advance();
    end
    assert_edge     = edge_index;
    release_edge    = assert_edge + 2 * StartupAxiCycles;
    base_edge       = release_edge + 2;
    add_reset(1'b1, 1'b1, assert_edge, release_edge);
    add_reset(1'b0, 1'b1, assert_edge, release_edge);
    startup_accept  = resets[$].accept_edge;
    irq_enable      = 4'h0;
    irq_enable_sure = 1'b1;
    irq_one         = 1'b0;
    irq_zero_from   = release_edge + 3 + IrqLag;
    rst_core_n      = 1'b0;
    rst_axi_n       = 1'b0;
    repeat (2 * StartupAxiCycles) begin
      drive_idle(1'b0);
      advance();
    end
    if (edge_index != release_edge) fail($sformatf("restart release at edge %0d", edge_index));
    rst_core_n    = 1'b1;
    rst_axi_n     = 1'b1;
    probe_request = 1'b1;

    @(posedge clk_core);
    advance();
  endtask

  task automatic core_reset(int cycles);
    core_resets++;
    add_reset(1'b1, 1'b0, edge_index, edge_index + cycles);
    irq_enable    = 4'h0;
    irq_zero_from = edge_index + 3 + IrqLag;
    irq_one       = 1'b0;
    rst_core_n    = 1'b0;
    repeat (cycles) begin
      drive_gap();
      advance();
    end
    rst_core_n    = 1'b1;
    probe_request = 1'b1;
  endtask

  task automatic axi_reset(int cycles);
    axi_resets++;
    add_reset(1'b0, 1'b0, edge_index, edge_index + 2 * cycles);
    irq_one   = 1'b0;
    rst_axi_n = 1'b0;
    repeat (2 * cycles) begin
      drive_gap();
      advance();
    end
    rst_axi_n     = 1'b1;
    probe_request = 1'b1;
  endtask

  function automatic bit axi_idle();
    return queue.size() == 0 && !write_busy && !read_busy && !probe_request;
  endfunction

  function automatic void queue_access(string text, string op);
    access_t     item;
    string       name;
    logic [31:0] a, d, m, s, r, g, v, rr;
    int          count;
    item = '{kind: AccWrite, addr: '0, data: '0, mask: '0, strobe: '0, resp: RespOkay,
             read_data: '0, read_resp: RespOkay, gap: 0, line: case_line};
    case (op)
      "W": begin
        count = $sscanf(text, "%s %h %h %h %h", name, a, d, s, r);
        if (count != 5) fail($sformatf("case line %0d: W needs address, data, strobes and response", case_line));
        item.kind = AccWrite;
      end
      "WS": begin
        count = $sscanf(text, "%s %h %h %h %h %d", name, a, d, s, r, g);
        if (count != 6) fail($sformatf("case line %0d: WS needs address, data, strobes, response and delay", case_line));
        item.kind = AccSplitWrite;
        item.gap  = g;
      end
      "WR": begin
        count = $sscanf(text, "%s %h %h %h %h %h %h %h", name, a, d, s, r, v, m, rr);
        if (count != 8) fail($sformatf("case line %0d: WR needs a write and a read expectation", case_line));
        item.kind      = AccWriteRead;
        item.read_data = v;
        item.mask      = m;
        item.read_resp = rr[1:0];
      end
      "R": begin
        count = $sscanf(text, "%s %h %h %h %h", name, a, d, m, r);
        if (count != 5) fail($sformatf("case line %0d: R needs address, data, mask and response", case_line));
        item.kind = AccRead;
        item.mask = m;
      end
      default: begin
        a = {20'h0, AddrTsLo};
        r = 0;
        item.kind = AccStamp;
        stamps_queued++;
      end
    endcase
    item.addr   = a[11:0];
    item.data   = d;
    item.strobe = s[3:0];
    item.resp   = r[1:0];
    if (item.kind == AccWriteRead || item.kind == AccRead) begin
      item.read_data = (item.kind == AccRead) ? d : item.read_data;
      item.read_resp = (item.kind == AccRead) ? r[1:0] : item.read_resp;
    end
    queue.push_back(item);
  endfunction

  task automatic run_case();
    string text;
    string op;
    string name;
    string mode;
    int    v, i, q, n;
    forever begin
      if (!next_event(text, op)) begin
        fail($sformatf("case file ends without E after line %0d", case_line));
        return;
      end
      case (op)
        "S": begin
          if ($sscanf(text, "%s %h %h %h", name, v, i, q) != 4)
            fail($sformatf("case line %0d: S needs valid, I and Q", case_line));
          adc_valid = v[0];
          adc_i     = i[9:0];
          adc_q     = q[9:0];
          if (v[0] && sample_wanted.exists(sample_count)) sample_cycle[sample_count] = cycle_now();
          sample_count++;
          advance();
        end
        "I": begin
          void'($sscanf(text, "%s %d", name, n));
          sample_count += n;
          repeat (n) begin
            drive_idle(1'b0);
            advance();
          end
        end
        "W", "WS", "WR", "R", "T": queue_access(text, op);
        "Q": begin
          if ($sscanf(text, "%s %d", name, n) != 2 || n < 0 || n > 1)
            fail($sformatf("case line %0d: Q needs 0 or 1", case_line));
          irq_expect = n;
        end
        "A": begin
          while (!axi_idle()) begin
            drive_idle(1'b0);
            advance();
          end
        end
        "RC": begin
          void'($sscanf(text, "%s %d", name, n));
          core_reset(n);
        end
        "RA": begin
          void'($sscanf(text, "%s %d", name, n));
          axi_reset(n);
        end
        "P": begin
          void'($sscanf(text, "%s %s", name, mode));
          if (mode != "0" && mode != "1" && mode != "r")
            fail($sformatf("case line %0d: unknown rec_ready pattern %s", case_line, mode));
          ready_mode = mode[0];
        end
        "E": return;
        default: fail($sformatf("case line %0d: unknown event %s", case_line, op));
      endcase
    end
  endtask

  // Drain with rec_ready high until the AXI queue and the expected records are empty.
  task automatic drain();
    int start;
    draining = 1'b1;
    start    = cycle_now();
    forever begin
      int quiet;
      drive_idle(1'b0);
      quiet = cycle_now() - ((last_valid_cycle > start) ? last_valid_cycle : start);
      if (axi_idle() && expected.size() == 0 && word == 0 && quiet > DrainIdle) return;
      if (quiet > DrainQuiet || cycle_now() - start > DrainLimit) begin
        fail($sformatf("stream stopped with %0d expected entries left", expected.size()));
        return;
      end
      advance();
    end
  endtask

  // ==========================================================================
  // Drivers: rec_ready and the AXI master
  // ==========================================================================
  task automatic start_write(access_t item);
    write_busy  = 1'b1;
    write_item  = item;
    write_aw    = 1'b1;
    write_w     = 1'b1;
    write_w_edge = (item.kind == AccSplitWrite) ? (1 << 30) : 0;
    write_start = edge_index;
    if (item.addr == AddrIrqEnable) irq_enable_sure = 1'b0;
    if (item.addr == AddrIrqEnable || item.addr == AddrIrqStatus) irq_one = 1'b0;
  endtask

  task automatic start_read(access_t item);
    read_busy  = 1'b1;
    read_item  = item;
    read_ar    = 1'b1;
    read_start = edge_index;
  endtask

  task automatic abandon_accesses();
    if (write_busy || read_busy) begin
      accesses_lost += int'(write_busy) + int'(read_busy);
      $display("%s: cycle %0d: AXI reset abandons the access of case line %0d", test_name, cycle_now(),
               write_busy ? write_item.line : read_item.line);
    end
    if (write_busy && write_item.addr == AddrIrqEnable) irq_enable_sure = 1'b0;
    write_busy = 1'b0;
    read_busy  = 1'b0;
  endtask

  task automatic drive_axi();
    access_t probe;
    if (rst_axi_n !== 1'b1) begin
      abandon_accesses();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_rready  = 1'b0;
      return;
    end

    // Probe after a reset: an ID write (SLVERR) and an ID read on whichever lane is free
    if (probe_request) begin
      probe = '{kind: AccProbeWrite, addr: AddrId, data: 32'hFFFF_FFFF, mask: 32'hFFFF_FF00,
                strobe: 4'hF, resp: RespSlverr, read_data: {16'h0BCE, bce_pkg::BCE_VERSION, 8'h00},
                read_resp: RespOkay, gap: 0, line: 0};
      if (!write_busy) start_write(probe);
      probe.kind = AccProbeRead;
      if (!read_busy) start_read(probe);
      probe_request = 1'b0;
    end

    // One case access at a time
    if (!write_busy && !read_busy && queue.size() > 0) begin
      access_t item;
      item = queue.pop_front();
      if (item.kind != AccRead && item.kind != AccStamp) start_write(item);
      if (item.kind == AccRead || item.kind == AccStamp || item.kind == AccWriteRead) start_read(item);
    end

    s_axi_awvalid = write_busy && write_aw;
    s_axi_awaddr  = write_busy ? write_item.addr : '0;
    s_axi_wvalid  = write_busy && write_w && edge_index >= write_w_edge;
    s_axi_wdata   = write_busy ? write_item.data : '0;
    s_axi_wstrb   = write_busy ? write_item.strobe : '0;
    s_axi_arvalid = read_busy && read_ar;
    s_axi_araddr  = read_busy ? read_item.addr : '0;
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
  endtask

  initial begin
    wait (settings_ready);
    forever begin
      @(posedge clk_core);
      #(period_ns / 5.0);
      case (draining ? "1" : ready_mode)
        "0":     rec_ready = 1'b0;
        "r":     rec_ready = next_random() >= 32'h8000_0000;
        default: rec_ready = 1'b1;
      endcase
      if (is_axi_edge(edge_index) && released) drive_axi();
    end
  end

  // ==========================================================================
  // AXI responses
  // ==========================================================================
  function automatic string access_name(access_t item);
    if (directed && item.kind != AccProbeWrite && item.kind != AccProbeRead)
      return $sformatf("%s: access of %03h", scenario, item.addr);
    case (item.kind)
      AccProbeWrite: return "probe write of ID";
      AccProbeRead:  return "probe read of ID";
      AccWriteRead:  return $sformatf("write and read of case line %0d (address %03h)", item.line, item.addr);
      default:       return $sformatf("access of case line %0d (address %03h)", item.line, item.addr);
    endcase
  endfunction

  function automatic void finish_write(int e);
    string name;
    name = access_name(write_item);
    if (s_axi_bresp !== write_item.resp)
      fail($sformatf("%s: bresp %0d, expected %0d", name, s_axi_bresp, write_item.resp));
    if (write_item.addr == AddrIrqEnable) begin
      if (s_axi_bresp === RespOkay && write_item.strobe[0]) irq_enable = write_item.data[3:0];
      irq_enable_sure = 1'b1;
      irq_zero_from   = e + IrqLag;
    end
    accesses_done++;
    write_busy = 1'b0;
  endfunction

  function automatic void finish_read(int e);
    string       name;
    logic [31:0] data;
    bit          matched;
    name = access_name(read_item);
    data = s_axi_rdata;
    read_value = data;
    if (s_axi_rresp !== read_item.read_resp)
      fail($sformatf("%s: rresp %0d, expected %0d", name, s_axi_rresp, read_item.read_resp));
    matched = (data & read_item.mask) === (read_item.read_data & read_item.mask) && s_axi_rresp === read_item.read_resp;
    if ((data & read_item.mask) !== (read_item.read_data & read_item.mask))
      fail($sformatf("%s: rdata %08h, expected %08h under mask %08h", name, data, read_item.read_data, read_item.mask));
    if (read_item.kind == AccProbeRead && (data[7:0] < 3 || data[7:0] > 6))
      fail($sformatf("%s: NUM_LAGS %0d outside 3 to 6", name, data[7:0]));
    if (read_item.kind == AccStamp) begin
      stamp_value.push_back(longint'(data));
      stamp_edge.push_back(read_ar_edge);
    end

    // Interrupt state where the read gives every enabled status bit
    if (matched && read_item.kind == AccRead && read_item.addr == AddrIrqStatus && read_item.read_resp == RespOkay &&
        irq_enable_sure && (read_item.mask[3:0] & irq_enable) == irq_enable) begin
      if ((read_item.read_data[3:0] & irq_enable) != 0) begin
        irq_one      = 1'b1;
        irq_one_from = e + IrqLag;
      end else begin
        irq_low_from.push_back(read_ar_edge);
        irq_low_to.push_back(e + IrqLag);
        irq_low_line.push_back(read_item.line);
      end
    end
    accesses_done++;
    read_busy = 1'b0;
  endfunction

  // Called at the sampling point before clk_axi edge e
  function automatic void sample_axi(int e);
    bit write_open;
    if (trace && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
      $display("%s: edge %0d: aw %b%b w %b%b b %b%b/%0d ar %b%b r %b%b/%0d %08h", test_name, e - base_edge,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid, s_axi_bready, s_axi_bresp,
               s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready, s_axi_rresp, s_axi_rdata);
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (!write_busy || write_aw || write_w) fail("B response without a complete write");
      else finish_write(e);
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (!read_busy || read_ar) fail("R response without a read");
      else finish_read(e);
    end
    write_open = write_busy && (write_aw || write_w);
    if (s_axi_awvalid && s_axi_awready === 1'b1) begin
      write_aw = 1'b0;
      if (write_item.kind == AccSplitWrite) write_w_edge = e + write_item.gap;
    end
    if (s_axi_wvalid && s_axi_wready === 1'b1) write_w = 1'b0;
    if (write_open && !write_aw && !write_w) write_taken(e);
    if (s_axi_arvalid && s_axi_arready === 1'b1) begin
      read_ar      = 1'b0;
      read_ar_edge = e;
    end

    if (write_busy && e - write_start > 2 * AxiTimeout) begin
      fail($sformatf("%s: no handshake or response in %0d clk_axi cycles", access_name(write_item), AxiTimeout));
      write_busy = 1'b0;
    end
    if (read_busy && e - read_start > 2 * AxiTimeout) begin
      fail($sformatf("%s: no handshake or response in %0d clk_axi cycles", access_name(read_item), AxiTimeout));
      read_busy = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Reset checks
  // ==========================================================================
  function automatic void drop_until_reset();
    int dropped = 0;
    if (directed) begin
      resets_taken++;
      drop_bursts();
      return;
    end
    resets_taken++;
    if (word != 0) dropped++;
    word = 0;
    held = 1'b0;
    while (expected.size() > 0 && !expected[0].reset) begin
      void'(expected.pop_front());
      dropped++;
    end
    if (expected.size() == 0) fail($sformatf("core reset %0d has no RESET line in the record file", resets_taken));
    else void'(expected.pop_front());
    records_lost += dropped;
  endfunction

  function automatic string reset_name(reset_t r);
    if (r.core) return "core";
    return "AXI";
  endfunction

  function automatic bit write_half_owed(bit address_half);
    return write_busy && (address_half ? (write_aw && !write_w) : (write_w && !write_aw));
  endfunction

  function automatic void check_accept(int index, int e);
    bit any;
    any = s_axi_awvalid || s_axi_wvalid || s_axi_arvalid;
    resets[index].accept_checked = 1'b1;
    accepts_checked++;
    if (!any) begin
      fail($sformatf("first accepting edge %0d after %s reset: no request presented, check not run",
                     e - base_edge, reset_name(resets[index])));
      return;
    end
    if ((s_axi_awvalid && s_axi_awready !== 1'b1) || (s_axi_wvalid && s_axi_wready !== 1'b1) ||
        (s_axi_arvalid && s_axi_arready !== 1'b1))
      fail($sformatf("first accepting edge %0d after %s reset: awready %b wready %b arready %b with valid %b%b%b",
                     e - base_edge, reset_name(resets[index]), s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid));
  endfunction

  function automatic void check_resets(int e, output bit core_held);
    core_held = 1'b0;
    for (int k = 0; k < resets.size(); k++) begin
      reset_t r;
      r = resets[k];
      if (r.core) begin
        if (e >= r.assert_edge + 3 && e <= r.release_edge + 3) core_held = 1'b1;
        if (!r.startup && e == r.assert_edge + 3) drop_until_reset();
        if (is_axi_edge(e) && e >= ready_low_from(r) && e <= ready_low_to(r)) begin
          if (s_axi_awready !== 1'b0 && !write_half_owed(1'b1))
            fail($sformatf("awready %b while the core is in reset", s_axi_awready));
          if (s_axi_wready !== 1'b0 && !write_half_owed(1'b0))
            fail($sformatf("wready %b while the core is in reset", s_axi_wready));
          if (s_axi_arready !== 1'b0)
            fail($sformatf("arready %b while the core is in reset", s_axi_arready));
        end
        if (e == r.accept_edge && !r.startup) check_accept(k, e);
      end else begin
        if (is_axi_edge(e) && e >= ready_low_from(r) && e <= ready_low_to(r)) begin
          if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq} !== 6'b0 ||
              {s_axi_bresp, s_axi_rresp, s_axi_rdata} !== '0)
            fail($sformatf("AXI outputs not 0 in AXI reset: ready %b%b%b bvalid %b rvalid %b irq %b",
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq));
        end
        if (e == r.accept_edge) check_accept(k, e);
      end
    end
  endfunction

  // ==========================================================================
  // Interrupt checks
  // ==========================================================================
  function automatic void check_irq(int e);
    bit axi_held;
    axi_held = 1'b0;
    foreach (resets[k])
      if (!resets[k].core && e >= ready_low_from(resets[k]) && e <= resets[k].accept_edge) axi_held = 1'b1;
    irq_seen[e % IrqHistory] = (irq === 1'b1);
    if (directed && irq === 1'b1 && !irq_before) begin
      irq_rises.push_back(e);
      irq_rise_count++;
      if (holdoff_bound > 0) announce(e);
    end
    irq_before = (irq === 1'b1);
    if (irq_expect >= 0) begin
      if (irq !== irq_expect[0]) fail($sformatf("irq %b, case expects %0d", irq, irq_expect));
      irq_checks++;
      irq_expect = -1;
    end
    if (axi_held || e <= startup_accept) return;
    if ($isunknown(irq)) fail("irq unknown");
    if (irq_enable_sure && irq_enable == 4'h0 && e >= irq_zero_from && irq !== 1'b0)
      fail("irq high while IRQ_ENABLE is 0");
    if (irq_one && e >= irq_one_from && irq !== 1'b1)
      fail("irq low while an enabled IRQ_STATUS bit is set");
    while (irq_low_to.size() > 0 && e >= irq_low_to[0]) begin
      bit low_seen = 1'b0;
      for (int k = irq_low_from[0]; k <= irq_low_to[0]; k += 2)
        if (!irq_seen[k % IrqHistory]) low_seen = 1'b1;
      if (!low_seen)
        fail($sformatf("irq never low around the IRQ_STATUS read of case line %0d", irq_low_line[0]));
      void'(irq_low_from.pop_front());
      void'(irq_low_to.pop_front());
      void'(irq_low_line.pop_front());
    end
  endfunction

  // ==========================================================================
  // Stream checks
  // ==========================================================================
  function automatic void take_word();
    if (directed) begin
      if (word == 3) track_fields[sequence_next - 1] = rec_data[31:0];
      take_free_word();
      return;
    end
    if (expected.size() == 0 || expected[0].reset) begin
      fail($sformatf("unexpected record word %016h (last %b)", rec_data, rec_last));
      return;
    end
    if (rec_data !== expected[0].words[word])
      fail($sformatf("record %0d (rec line %0d) word %0d: expected %016h, got %016h",
                     records_seen, expected[0].line, word, expected[0].words[word], rec_data));
    word++;
    if (word == 16) begin
      word = 0;
      records_seen++;
      void'(expected.pop_front());
    end
  endfunction

  // -1 while the sample line of the record is still ahead of the stimulus
  function automatic int burst_end_cycle(int k);
    if (expected[k].j1 < 0 && sample_cycle.exists(expected[k].number)) expected[k].j1 = sample_cycle[expected[k].number];
    if (expected[k].j1 < 0 && sample_count > expected[k].number && expected[k].bound == BoundWatching) begin
      fail($sformatf("rec line %0d: cycle %0d is not a sample line of the case", expected[k].line, expected[k].number));
      expected[k].bound = BoundWaived;
    end
    return expected[k].j1;
  endfunction

  // Word 0 must be on the stream by j1 + 48 when the host was ready and the stream idle since j1.
  function automatic void check_bound(int c);
    for (int k = 0; k < expected.size(); k++) begin
      int j1;
      if (expected[k].reset) break;
      j1 = burst_end_cycle(k);
      if (j1 < 0 || j1 > c) break;
      if (expected[k].bound != BoundWatching) continue;
      if (k == 0 && word == 0 && rec_valid === 1'b1) begin
        expected[k].bound = BoundMet;
        bounds_met++;
      end else if (!rec_ready || rec_valid === 1'b1) begin
        expected[k].bound = BoundWaived;
        bounds_waived++;
      end
      else if (c >= j1 + BurstEndBound) begin
        fail($sformatf("record of rec line %0d: word 0 not on the stream by cycle %0d (n1 on cycle %0d)",
                       expected[k].line, j1 + BurstEndBound, j1));
        expected[k].bound = BoundWaived;
      end
    end
  endfunction

  function automatic void check_stream(int c, bit core_held);
    if (core_held) begin
      if (rec_valid !== 1'b0) fail($sformatf("rec_valid %b during core reset", rec_valid));
      held = 1'b0;
      return;
    end
    if ($isunknown(rec_valid)) begin
      fail("rec_valid unknown");
      return;
    end
    if (held) begin
      if (rec_valid !== 1'b1) fail("rec_valid fell before its word was taken");
      else if (rec_data !== held_data || rec_last !== held_last)
        fail($sformatf("word changed while stalled: %016h last %b, was %016h last %b",
                       rec_data, rec_last, held_data, held_last));
    end
    check_bound(c);
    if (rec_valid === 1'b1) begin
      last_valid_cycle = c;
      if (rec_last !== (word == 15)) fail($sformatf("rec_last %b on word %0d", rec_last, word));
      held      = !rec_ready;
      held_data = rec_data;
      held_last = rec_last;
      if (rec_ready) take_word();
    end else begin
      held = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  // Everything is sampled mid-cycle, where the inputs applied after the last edge and the outputs
  // launched by it are both settled.
  initial begin
    bit core_held;
    wait (settings_ready);
    forever begin
      int e;
      @(negedge clk_core);
      e = edge_index + 1;
      if (e < 2) continue;
      if (edge_index > watchdog) begin
        fail($sformatf("watchdog: %0d clk_core cycles", watchdog));
        finish_run();
      end
      check_resets(e, core_held);
      check_stream(cycle_now(), core_held);
      if (directed) step_coalescing(e);
      if (is_axi_edge(e)) begin
        if (e > startup_accept && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("AXI handshake output unknown");
        check_irq(e);
        if (released) sample_axi(e);
      end
    end
  end

  // ==========================================================================
  // Coalescing runs: records and samples
  // ==========================================================================
  function automatic bit is_directed(string name);
    case (name)
      "irq_register", "irq_level", "irq_timer", "irq_edges",
      "irq_resets", "irq_traffic": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic int edge_cycle(int e);
    return e - 1 - base_edge;
  endfunction

  // Word 0 marks the completion in record time. Its sequence number counts closed bursts, so a
  // dropped record shows as a gap.
  function automatic void take_free_word();
    if (word == 0) begin
      int number;
      number     = int'(rec_data[15:0]);
      word0_edge = edge_index + 1;
      if (number < sequence_next) begin
        fail($sformatf("%s: record sequence number %0d after %0d", scenario, number, sequence_next - 1));
      end else begin
        sequence_gaps += number - sequence_next;
        repeat (number - sequence_next) if (burst_closes.size() > 0) void'(burst_closes.pop_front());
      end
      sequence_next = number + 1;
      record_arrived(word0_edge);
    end
    word++;
    if (word == 16) begin
      word = 0;
      records_streamed++;
    end
  endfunction

  function automatic void record_arrived(int e);
    int latency;
    if (burst_closes.size() == 0) begin
      fail($sformatf("%s: record without a burst", scenario));
      return;
    end
    latency = e - burst_closes.pop_front();
    if (!model_on) return;

    // Record time is only exact while word 0 keeps one distance from n1.
    if (latency > BurstEndBound)
      fail($sformatf("%s: word 0 %0d cycles after n1, above %0d", scenario, latency, BurstEndBound));
    if (word0_latency < 0) word0_latency = latency;
    else if (latency != word0_latency)
      fail($sformatf("%s: word 0 %0d cycles after n1, %0d before", scenario, latency, word0_latency));
    model_completions.push_back(e);
    if (holdoff_bound > 0) unannounced.push_back(e);
  endfunction

  // Records not yet streamed are lost in a core reset, and the registers take their reset values.
  function automatic void drop_bursts();
    if (word != 0) records_lost++;
    word = 0;
    held = 1'b0;
    tone_starts.delete();
    tone_ends.delete();
    records_lost += burst_closes.size();
    burst_closes.delete();
    burst_starts.delete();
    sequence_next = 0;
    model_on = 1'b0;
    model_resync(1, 0);
  endfunction

  task automatic drive_sample();
    bit high;
    bit tone;
    int next;
    next = edge_index + 1;
    while (burst_starts.size() > 0 && burst_starts[0] + BurstHigh <= next) void'(burst_starts.pop_front());
    while (tone_ends.size() > 0 && tone_ends[0] <= next) begin
      void'(tone_starts.pop_front());
      void'(tone_ends.pop_front());
    end
    high      = burst_starts.size() > 0 && burst_starts[0] <= next;
    tone      = tone_starts.size() > 0 && tone_starts[0] <= next;
    adc_valid = 1'b1;
    adc_i     = high ? BurstAmplitude : tone ? ToneAmplitude : 10'd0;
    adc_q     = high ? BurstAmplitude : 10'd0;
  endtask

  // The first high sample is taken at edge start, and n1 at start + BurstHigh.
  function automatic void burst_at(int start);
    if (start <= edge_index + 1)
      fail($sformatf("%s: burst start %0d already passed", scenario, edge_cycle(start)));
    if (start <= last_close + FinishWindow)
      fail($sformatf("%s: burst start %0d inside the finish window", scenario, edge_cycle(start)));
    burst_starts.push_back(start);
    burst_closes.push_back(start + BurstHigh);
    last_close = start + BurstHigh;
  endfunction

  function automatic int next_start();
    int start;
    start = edge_index + 8;
    if (start <= last_close + FinishWindow) start = last_close + FinishWindow + 1;
    return start;
  endfunction

  // ==========================================================================
  // Coalescing runs: time and register access
  // ==========================================================================
  task automatic serve_irq();
    if (isr_on && rises_served < irq_rise_count) begin
      rises_served = irq_rise_count;
      queue.push_back(register_access(AccWrite, AddrIrqStatus, 32'h1, 4'h1, RespOkay, '0));
    end
  endtask

  task automatic tick();
    drive_sample();
    serve_irq();
    advance();
  endtask

  task automatic wait_until(int e);
    while (edge_index < e) tick();
  endtask

  task automatic wait_axi();
    while (!axi_idle()) tick();
  endtask

  task automatic wait_records(int count);
    int start;
    start = edge_index;
    while (records_streamed < count) begin
      if (edge_index - start > 20000 + (count - records_streamed) * 2000) begin
        fail($sformatf("%s: %0d records streamed, %0d expected", scenario, records_streamed, count));
        return;
      end
      tick();
    end
  endtask

  task automatic send_bursts(int count, int period = BurstPeriod);
    int start;
    start = next_start();
    for (int k = 0; k < count; k++) burst_at(start + k * period);
    wait_records(records_streamed + count);
  endtask

  function automatic access_t register_access(access_kind_t kind, logic [11:0] address, logic [31:0] data,
                                              logic [3:0] strobe, logic [1:0] response, logic [31:0] mask);
    access_t item;
    item = '{kind: kind, addr: address, data: data, mask: mask, strobe: strobe, resp: response,
             read_data: data, read_resp: response, gap: 0, line: 0};
    return item;
  endfunction

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                logic [1:0] response = RespOkay);
    queue.push_back(register_access(AccWrite, address, data, strobe, response, '0));
    wait_axi();
  endtask

  task automatic read_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                               logic [1:0] response = RespOkay);
    queue.push_back(register_access(AccRead, address, expected, 4'h0, response, response == RespOkay ? mask : '0));
    wait_axi();
  endtask

  task automatic set_coalesce(int level, int holdoff);
    write_register(AddrIrqCoalesce, {16'(holdoff), 10'd0, 6'(level)});
  endtask

  // The write is presented just after edge at - 2 and must be taken at edge at.
  task automatic write_at(int at, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    wait_axi();
    if (!is_axi_edge(at) || at < edge_index + 2)
      fail($sformatf("%s: cannot present a write for edge %0d", scenario, edge_cycle(at)));
    wait_until(at - 2);
    queue.push_back(register_access(AccWrite, address, data, strobe, RespOkay, '0));
    wait_axi();
    if (write_edge != at)
      fail($sformatf("%s: write taken at cycle %0d, not %0d", scenario, edge_cycle(write_edge), edge_cycle(at)));
  endtask

  function automatic void write_taken(int e);
    write_edge = e;
    if (!directed || !model_on) return;
    if (write_item.addr == AddrIrqStatus || write_item.addr == AddrIrqCoalesce)
      model_landings.push_back('{at: e - ClearInCompletion, addr: write_item.addr, data: write_item.data,
                                 strobe: write_item.strobe});
  endfunction

  // ==========================================================================
  // Coalescing runs: flush rule
  // ==========================================================================
  function automatic void model_resync(int level, int holdoff);
    model_pending = 0;
    model_timer   = 0;
    model_level   = level;
    model_holdoff = holdoff;
    model_record  = 1'b0;
    model_completions.delete();
    model_landings.delete();
    predicted_rises.delete();
    irq_rises.delete();
    unannounced.delete();
  endfunction

  function automatic void step_model(int e);
    bit completion;
    bit flush;
    int total;
    completion = model_completions.size() > 0;
    model_completions.delete();

    total = model_pending + int'(completion);
    flush = total != 0 && (total >= model_level || model_holdoff == 0 || model_timer >= model_holdoff * 256);
    if (flush) begin
      if (!model_record) predicted_rises.push_back(e + RecordIrqLag[e % 2]);
      model_record  = 1'b1;
      model_flushes++;
      model_pending = 0;
      model_timer   = 0;
    end else begin
      if (model_pending != 0 && model_holdoff != 0) model_timer++;
      model_pending = total;
    end

    // Writes land after the rule has judged the cycle, and a flush wins over a clear.
    while (model_landings.size() > 0 && model_landings[0].at <= e) begin
      landing_t landing;
      landing = model_landings.pop_front();
      if (landing.at < e) fail($sformatf("%s: write landing at %0d passed unjudged", scenario, edge_cycle(landing.at)));
      if (landing.addr == AddrIrqStatus) begin
        if (landing.strobe[0] && landing.data[0] && !flush) model_record = 1'b0;
      end else begin
        logic [15:0] holdoff;
        holdoff = 16'(model_holdoff);
        if (landing.strobe[0]) model_level = (landing.data[5:0] == 6'd0) ? 1 : int'(landing.data[5:0]);
        if (landing.strobe[2]) holdoff[7:0] = landing.data[23:16];
        if (landing.strobe[3]) holdoff[15:8] = landing.data[31:24];
        model_holdoff = int'(holdoff);
      end
    end
  endfunction

  // A record is announced by the first irq rise that a flush in or after its completion cycle can
  // give, and that flush is due within HOLDOFF x 256 + 1 cycles. This leaves the flush rule out.
  function automatic int announce_limit(int completion);
    int lag;
    lag = RecordIrqLag[0] > RecordIrqLag[1] ? RecordIrqLag[0] : RecordIrqLag[1];
    return completion + holdoff_bound * 256 + 1 + lag;
  endfunction

  function automatic void announce(int rise);
    while (unannounced.size() > 0 && unannounced[0] + RecordIrqLag[unannounced[0] % 2] <= rise) begin
      if (rise > announce_limit(unannounced[0]))
        fail($sformatf("%s: record of cycle %0d announced by the irq rise at cycle %0d, over %0d cycles",
                       scenario, edge_cycle(unannounced[0]), edge_cycle(rise), holdoff_bound * 256 + 1));
      void'(unannounced.pop_front());
    end
  endfunction

  // Each flush that finds RECORD clear must raise irq at its release 1.0 distance, and no other
  // rise may happen. Rises inside an AXI reset are not judged.
  function automatic void match_rises(int e);
    forever begin
      int predicted;
      int observed;
      int first;
      predicted = predicted_rises.size() > 0 ? predicted_rises[0] : 1 << 30;
      observed  = irq_rises.size() > 0 ? irq_rises[0] : 1 << 30;
      first     = predicted < observed ? predicted : observed;
      if (first > e - 2) break;
      if (first >= ignore_from && first <= ignore_to) begin
        if (predicted == first) void'(predicted_rises.pop_front());
        if (observed == first) void'(irq_rises.pop_front());
      end else if (predicted == observed) begin
        void'(predicted_rises.pop_front());
        void'(irq_rises.pop_front());
        rises_matched++;
      end else if (predicted < observed) begin
        fail($sformatf("%s: no irq rise at cycle %0d", scenario, edge_cycle(predicted)));
        void'(predicted_rises.pop_front());
      end else begin
        fail($sformatf("%s: irq rose at cycle %0d with no flush due", scenario, edge_cycle(observed)));
        void'(irq_rises.pop_front());
      end
    end
  endfunction

  function automatic void step_coalescing(int e);
    if (!model_on) begin
      irq_rises.delete();
      return;
    end
    step_model(e);
    match_rises(e);
    if (holdoff_bound > 0 && unannounced.size() > 0 && e > announce_limit(unannounced[0]) + 2) begin
      fail($sformatf("%s: record of cycle %0d not announced within %0d cycles", scenario,
                     edge_cycle(unannounced[0]), holdoff_bound * 256 + 1));
      void'(unannounced.pop_front());
    end
  endfunction

  // ==========================================================================
  // Coalescing runs: scenarios
  // ==========================================================================
  int scenario_flushes = 0;

  task automatic begin_scenario(string name);
    scenario         = name;
    scenario_flushes = model_flushes;
  endtask

  // Waits until no record is pending and every due irq rise is judged.
  task automatic settle();
    int start;
    start = edge_index;
    wait_axi();
    while (model_on && (model_pending != 0 || model_landings.size() > 0 || predicted_rises.size() > 0)) begin
      if (edge_index - start > 100000) begin
        fail($sformatf("%s: %0d records still pending", scenario, model_pending));
        return;
      end
      tick();
    end
    repeat (16) tick();
    wait_axi();
    repeat (16) tick();
  endtask

  task automatic end_scenario(int flushes);
    settle();
    if (model_flushes - scenario_flushes != flushes)
      fail($sformatf("%s: %0d announcements, the scenario makes %0d", scenario,
                     model_flushes - scenario_flushes, flushes));
  endtask

  // ALPHA 0 makes the level the power itself, and HANG 1 closes a burst at its first quiet sample.
  task automatic setup_bursts();
    write_register(AddrAlpha, 32'h0);
    write_register(AddrHang, 32'h1);
    write_register(AddrCtrl, 32'h1);
    write_register(AddrIrqEnable, 32'h1);
    repeat (64) tick();
    model_resync(1, 0);
    model_on     = 1'b1;
    isr_on       = 1'b1;
    rises_served = irq_rise_count;
  endtask

  task automatic release_edge_check();
    begin_scenario("release 1.0 edge");
    send_bursts(4, BurstPeriod + 1);
    end_scenario(4);
  endtask

  // --------------------------------------------------------------------------
  // Register
  // --------------------------------------------------------------------------
  task automatic irq_register();
    begin_scenario("reset value");
    read_register(AddrIrqCoalesce, 32'h0000_0001);
    read_register(AddrId, {16'h0BCE, 8'd2, 8'h00}, 32'hFFFF_FF00);

    begin_scenario("write and read");
    write_register(AddrIrqCoalesce, 32'hABCD_0025);
    read_register(AddrIrqCoalesce, 32'hABCD_0025);
    write_register(AddrIrqCoalesce, 32'hFFFF_FFFF);
    read_register(AddrIrqCoalesce, 32'hFFFF_003F);
    queue.push_back(register_access(AccWriteRead, AddrIrqCoalesce, 32'h1234_0007, 4'hF, RespOkay, 32'hFFFF_FFFF));
    wait_axi();

    begin_scenario("LEVEL write of 0");
    write_register(AddrIrqCoalesce, 32'h0000_0000, 4'h1);
    read_register(AddrIrqCoalesce, 32'h1234_0001);
    write_register(AddrIrqCoalesce, 32'h0000_00C0, 4'h1);
    read_register(AddrIrqCoalesce, 32'h1234_0001);
    write_register(AddrIrqCoalesce, 32'h0000_00C5, 4'h1);
    read_register(AddrIrqCoalesce, 32'h1234_0005);

    begin_scenario("byte strobes");
    write_register(AddrIrqCoalesce, 32'hFFFF_FF3F, 4'h2);
    read_register(AddrIrqCoalesce, 32'h1234_0005);
    write_register(AddrIrqCoalesce, 32'h0012_0000, 4'h4);
    read_register(AddrIrqCoalesce, 32'h1212_0005);
    write_register(AddrIrqCoalesce, 32'h5600_0000, 4'h8);
    read_register(AddrIrqCoalesce, 32'h5612_0005);
    write_register(AddrIrqCoalesce, 32'hFFFF_FFFF, 4'h0);
    read_register(AddrIrqCoalesce, 32'h5612_0005);
    write_register(AddrIrqCoalesce, 32'h0000_003F, 4'h1);
    read_register(AddrIrqCoalesce, 32'h5612_003F);
    write_register(AddrIrqCoalesce, 32'h0000_0000, 4'hC);
    read_register(AddrIrqCoalesce, 32'h0000_003F);

    begin_scenario("neighbours");
    write_register(AddrIrqCoalesce + 12'h1, 32'h0, 4'hF, RespSlverr);
    read_register(AddrIrqCoalesce + 12'h2, 32'h0, 32'h0, RespSlverr);
    write_register(AddrUnmapped, 32'h0, 4'hF, RespSlverr);
    read_register(AddrUnmapped, 32'h0, 32'h0, RespSlverr);
    read_register(AddrIrqCoalesce, 32'h0000_003F);

    begin_scenario("core reset");
    write_register(AddrIrqCoalesce, 32'h0102_0304);
    core_reset_reads(32'h0000_0001, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Count against LEVEL
  // --------------------------------------------------------------------------
  task automatic irq_level();
    int first;
    int gaps;
    int start;

    setup_bursts();
    release_edge_check();

    begin_scenario("LEVEL 4, HOLDOFF 0");
    set_coalesce(4, 0);
    send_bursts(3);
    end_scenario(3);

    begin_scenario("LEVEL 2");
    set_coalesce(2, 16'hFFFF);
    send_bursts(6);
    end_scenario(3);

    begin_scenario("LEVEL 63");
    set_coalesce(63, 16'hFFFF);
    send_bursts(64);
    set_coalesce(63, 0);
    end_scenario(2);

    begin_scenario("LEVEL raised while counting");
    set_coalesce(3, 16'hFFFF);
    send_bursts(2);
    set_coalesce(5, 16'hFFFF);
    send_bursts(3);
    end_scenario(1);

    begin_scenario("LEVEL lowered to the count");
    set_coalesce(8, 16'hFFFF);
    send_bursts(5);
    set_coalesce(5, 16'hFFFF);
    end_scenario(1);

    begin_scenario("LEVEL lowered from 8 to 2 with a count of 5");
    set_coalesce(8, 16'hFFFF);
    send_bursts(5);
    set_coalesce(2, 16'hFFFF);
    end_scenario(1);

    begin_scenario("LEVEL lowered above the count");
    set_coalesce(8, 16'hFFFF);
    send_bursts(3);
    set_coalesce(6, 16'hFFFF);
    send_bursts(3);
    end_scenario(1);

    // With the host stalled the store fills at 32 records and the 33rd is dropped. Record time
    // does not hold while stalled, so the count is read back instead.
    begin_scenario("drop");
    set_coalesce(34, 16'hFFFF);
    model_on = 1'b0;
    isr_on   = 1'b0;
    write_register(AddrIrqStatus, 32'hF, 4'h1);
    write_register(AddrDropCount, 32'h0);
    ready_mode = "0";
    first = records_streamed;
    gaps  = sequence_gaps;
    start = next_start();
    for (int k = 0; k < 33; k++) burst_at(start + k * BurstPeriod);
    wait_until(last_close + 80);
    read_register(AddrIrqStatus, 32'h2, 32'h3);
    read_register(AddrDropCount, 32'h1);
    ready_mode = "1";
    wait_records(first + 32);
    send_bursts(1);
    read_register(AddrIrqStatus, 32'h0, 32'h1);
    send_bursts(1);
    read_register(AddrIrqStatus, 32'h1, 32'h1);
    if (sequence_gaps != gaps + 1)
      fail($sformatf("%s: %0d records missing from the stream, 1 expected", scenario, sequence_gaps - gaps));
    write_register(AddrIrqStatus, 32'hF, 4'h1);
    repeat (16) tick();
    model_resync(34, 16'hFFFF);
    model_on     = 1'b1;
    isr_on       = 1'b1;
    rises_served = irq_rise_count;
    end_scenario(0);
  endtask

  // --------------------------------------------------------------------------
  // Timer against HOLDOFF
  // --------------------------------------------------------------------------
  task automatic irq_timer();
    int start;

    setup_bursts();
    release_edge_check();

    begin_scenario("timer at its end");
    set_coalesce(63, 1);
    send_bursts(2, 357);
    settle();
    set_coalesce(63, 2);
    send_bursts(2, 613);
    end_scenario(4);

    // Completions one cycle before, at and one cycle after the timer end
    begin_scenario("completion at the timer end");
    set_coalesce(63, 1);
    for (int offset = 256; offset <= 258; offset++) begin
      start = next_start();
      burst_at(start);
      burst_at(start + offset);
      wait_records(records_streamed + 2);
      settle();
    end
    end_scenario(4);

    begin_scenario("HOLDOFF 0 with a count of 3");
    set_coalesce(4, 16'hFFFF);
    send_bursts(3);
    set_coalesce(4, 0);
    end_scenario(1);

    begin_scenario("LEVEL 4, HOLDOFF 2, three records");
    set_coalesce(4, 2);
    send_bursts(3);
    end_scenario(1);

    // The level flush comes with the timer at 1,023, one below its end.
    begin_scenario("timer cleared by a level flush");
    set_coalesce(2, 4);
    start = next_start();
    burst_at(start);
    burst_at(start + 1024);
    wait_records(records_streamed + 2);
    settle();
    send_bursts(1);
    end_scenario(2);

    begin_scenario("HOLDOFF raised while counting");
    set_coalesce(63, 2);
    send_bursts(1);
    wait_until(word0_edge + 300);
    set_coalesce(63, 4);
    end_scenario(1);

    begin_scenario("HOLDOFF lowered above the timer");
    set_coalesce(63, 4);
    send_bursts(1);
    wait_until(word0_edge + 300);
    set_coalesce(63, 3);
    end_scenario(1);

    begin_scenario("HOLDOFF lowered below the timer");
    set_coalesce(63, 4);
    send_bursts(1);
    wait_until(word0_edge + 600);
    set_coalesce(63, 2);
    end_scenario(1);
  endtask

  // --------------------------------------------------------------------------
  // Coincidences
  // --------------------------------------------------------------------------
  // Each point shifts one record's completion against a write taken at a fixed edge. A clear of
  // RECORD must leave it set up to and including the completion cycle of a record that flushes,
  // and a write of LEVEL must let a completion be judged with the old value up to and including the
  // cycle in which it lands. The two ranges therefore share exactly one offset.
  localparam int SweepHalf = 5;

  task automatic sweep_point(int offset, bit level_write, output int taken, output bit set);
    int at;
    int start;
    int lead;
    lead  = word0_latency + BurstHigh + ClearInCompletion + offset;
    start = next_start();
    at    = start + lead;
    if (at < edge_index + 8) at = edge_index + 8;
    if (!is_axi_edge(at)) at++;
    start = at - lead;
    burst_at(start);
    if (level_write) write_at(at, AddrIrqCoalesce, {16'hFFFF, 10'd0, 6'd63}, 4'hF);
    else write_at(at, AddrIrqStatus, 32'h1, 4'h1);
    wait_records(records_streamed + 1);
    taken = write_edge - word0_edge;
    read_register(AddrIrqStatus, 32'h0, 32'h0);
    set = read_value[0];
  endtask

  function automatic int sweep_edge(string name, int taken [], bit set [], bit set_below);
    int border;
    int found;
    string points;
    border = 1 << 30;
    found  = 0;
    points = "";
    foreach (taken[k]) points = {points, $sformatf(" %0d:%0d", taken[k], set[k])};
    for (int k = 1; k < taken.size(); k++) begin
      if (taken[k] != taken[k - 1] + 1) fail($sformatf("%s: offsets not consecutive:%s", name, points));
      if (set[k] != set[k - 1]) begin
        found++;
        border = set_below ? taken[k - 1] : taken[k];
        if (set[k - 1] != set_below) fail($sformatf("%s: RECORD the wrong way round:%s", name, points));
      end
    end
    if (found != 1) fail($sformatf("%s: %0d changes of RECORD in the sweep, 1 expected:%s", name, found, points));
    $display("%s: %s: offset of the coincidence %0d, offsets and RECORD%s", test_name, name, border, points);
    return border;
  endfunction

  task automatic irq_edges();
    int taken [];
    bit set [];
    int clear_edge;
    int level_edge;

    setup_bursts();
    release_edge_check();
    model_on = 1'b0;
    isr_on   = 1'b0;
    taken    = new[2 * SweepHalf + 1];
    set      = new[2 * SweepHalf + 1];

    begin_scenario("clear and flush");
    for (int k = 0; k < taken.size(); k++) sweep_point(k - SweepHalf, 1'b0, taken[k], set[k]);
    clear_edge = sweep_edge(scenario, taken, set, 1'b1);
    if (clear_edge != ClearInCompletion)
      fail($sformatf("%s: RECORD set at offset %0d, release 1.0 sets it at %0d", scenario, clear_edge,
                     ClearInCompletion));

    begin_scenario("completion and IRQ_COALESCE write");
    set_coalesce(2, 16'hFFFF);
    for (int k = 0; k < taken.size(); k++) begin
      write_register(AddrIrqStatus, 32'h1, 4'h1);
      send_bursts(1);
      read_register(AddrIrqStatus, 32'h0, 32'h1);
      sweep_point(k - SweepHalf, 1'b1, taken[k], set[k]);
      set_coalesce(2, 0);
      set_coalesce(2, 16'hFFFF);
    end
    level_edge = sweep_edge(scenario, taken, set, 1'b0);
    if (level_edge != clear_edge)
      fail($sformatf("%s: old LEVEL judged up to offset %0d, a clear lands in the completion cycle at %0d",
                     scenario, level_edge, clear_edge));

    // RECORD is set by a flush first, and each completion then counts without a flush.
    begin_scenario("clear and completion without a flush");
    send_bursts(2);
    for (int k = 0; k < taken.size(); k++) begin
      sweep_point(k - SweepHalf, 1'b0, taken[k], set[k]);
      if (set[k]) fail($sformatf("%s: RECORD set after a clear at offset %0d", scenario, taken[k]));
      set_coalesce(2, 0);
      set_coalesce(2, 16'hFFFF);
    end
    if (taken[0] > clear_edge || taken[taken.size() - 1] < clear_edge)
      fail($sformatf("%s: offsets %0d to %0d miss the completion cycle", scenario, taken[0], taken[taken.size() - 1]));
    write_register(AddrIrqStatus, 32'hF, 4'h1);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // The reads wait in the front end for the first accepting edge, so the first one is the first access.
  task automatic core_reset_reads(logic [31:0] coalesce, logic [31:0] status);
    wait_axi();
    fork
      core_reset(16);
      begin
        repeat (8) @(posedge clk_core);
        #(period_ns / 10.0);
        queue.push_back(register_access(AccRead, AddrIrqCoalesce, coalesce, 4'h0, RespOkay, 32'hFFFF_FFFF));
        queue.push_back(register_access(AccRead, AddrIrqStatus, status, 4'h0, RespOkay, 32'hFFFF_FFFF));
      end
    join
    wait_axi();
  endtask

  // The read takes the read lane before the probe, so it is the first read after the reset.
  task automatic axi_reset_read(int cycles, logic [31:0] coalesce);
    wait_axi();
    ignore_from = edge_index;
    ignore_to   = edge_index + 2 * cycles + 16;
    axi_reset(cycles);
    start_read(register_access(AccRead, AddrIrqCoalesce, coalesce, 4'h0, RespOkay, 32'hFFFF_FFFF));
    ignore_to = resets[$].accept_edge + IrqLag + 4;
  endtask

  task automatic irq_resets();
    int start;

    setup_bursts();

    begin_scenario("core reset while counting");
    set_coalesce(4, 2);
    send_bursts(2);
    isr_on = 1'b0;
    core_reset_reads(32'h0000_0001, 32'h0);
    setup_bursts();
    repeat (600) tick();
    set_coalesce(4, 2);
    send_bursts(3);
    end_scenario(1);

    begin_scenario("AXI reset while counting");
    set_coalesce(4, 2);
    send_bursts(2);
    burst_at(next_start());
    isr_on = 1'b0;
    axi_reset_read(40, 32'h0002_0004);
    wait_axi();
    rises_served = irq_rise_count;
    isr_on = 1'b1;
    end_scenario(1);

    begin_scenario("AXI reset over the flush");
    set_coalesce(63, 1);
    send_bursts(1);
    wait_until(word0_edge + 150);
    isr_on = 1'b0;
    axi_reset_read(100, 32'h0001_003F);
    wait_until(resets[$].accept_edge + IrqLag + 1);
    if (irq !== 1'b1) fail($sformatf("%s: irq %b after the AXI reset with RECORD set", scenario, irq));
    wait_axi();
    read_register(AddrIrqStatus, 32'h1, 32'hF);
    write_register(AddrIrqStatus, 32'h1, 4'h1);
    rises_served = irq_rise_count;
    isr_on = 1'b1;
    end_scenario(1);
  endtask

  // --------------------------------------------------------------------------
  // Sustained traffic
  // --------------------------------------------------------------------------
  localparam int TrafficRecords = 120;
  localparam int TrafficHoldoff = 3;

  task automatic irq_traffic();
    int start;
    int first;
    int rises;
    int level_flushes;

    setup_bursts();
    set_coalesce(8, TrafficHoldoff);
    settle();
    begin_scenario("traffic");
    holdoff_bound = TrafficHoldoff;
    first = records_streamed;
    rises = rises_matched;

    // Mostly short gaps, so that LEVEL flushes, and one in eight long enough for the timer
    start = next_start();
    for (int k = 0; k < TrafficRecords; k++) begin
      bit [31:0] draw;
      draw = next_random();
      burst_at(start);
      start += (draw[2:0] == 3'd0) ? 300 + int'(draw[12:3] % 700) : BurstHigh + FinishWindow + 1 + int'(draw[20:13] % 100);
    end
    wait_records(first + TrafficRecords);
    settle();
    if (unannounced.size() > 0) fail($sformatf("%s: %0d records not announced", scenario, unannounced.size()));
    $display("%s: %s: %0d records streamed, %0d irq rises, %0d announcements due, LEVEL 8, HOLDOFF %0d",
             test_name, scenario, records_streamed - first, rises_matched - rises, model_flushes - scenario_flushes,
             TrafficHoldoff);
    if (rises_matched - rises < TrafficRecords / 16)
      fail($sformatf("%s: only %0d irq rises", scenario, rises_matched - rises));
    holdoff_bound = 0;
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  task automatic run_directed(string name, bit after_run);
    int records;
    int rises;
    int flushes;
    int start;
    directed   = 1'b1;
    scenario   = name;
    draining   = 1'b0;
    ready_mode = "1";
    if (after_run) begin
      wait_axi();
      core_reset(8);
      repeat (8) tick();
    end
    records = records_streamed;
    rises   = rises_matched;
    flushes = model_flushes;
    start   = edge_index;
    case (name)
      "scorer_replaced": scorer_replaced();
      "irq_register": irq_register();
      "irq_level":    irq_level();
      "irq_timer":    irq_timer();
      "irq_edges":    irq_edges();
      "irq_resets":   irq_resets();
      default:        irq_traffic();
    endcase

    scenario = name;
    settle();
    wait_records(records_streamed + burst_closes.size());
    repeat (64) tick();
    if (burst_closes.size() > 0 || word != 0) fail($sformatf("%s: %0d bursts without a record", name, burst_closes.size()));
    $display("%s: %s: %0d cycles, %0d records, %0d irq rises matched, %0d announcements", test_name, name,
             edge_index - start, records_streamed - records, rises_matched - rises, model_flushes - flushes);
    model_on = 1'b0;
    isr_on   = 1'b0;
  endtask

  // ==========================================================================
  // Scorer run
  // ==========================================================================
  // The scorer run drives its own bursts, as the coalescing runs do, and has no case file either.
  function automatic bit has_case_file(string name);
    return !is_directed(name) && name != "scorer_replaced";
  endfunction

  // The first high sample is taken at edge start, and n1 at start + length.
  function automatic void tone_at(int start, int length);
    if (start <= edge_index + 1)
      fail($sformatf("%s: burst start %0d already passed", scenario, edge_cycle(start)));
    if (start <= last_close + FinishWindow)
      fail($sformatf("%s: burst start %0d inside the finish window", scenario, edge_cycle(start)));
    tone_starts.push_back(start);
    tone_ends.push_back(start + length);
    burst_closes.push_back(start + length);
    last_close = start + length;
  endfunction

  // Word 3 of the record of the burst closed by n1 holds fields 12 and 13.
  task automatic wait_track_fields(int number, int n1, output bit found, output logic [31:0] fields);
    found  = 1'b0;
    fields = 'x;
    while (!track_fields.exists(number)) begin
      if (edge_index > n1 + RecordWait) begin
        fail($sformatf("%s: word 3 of record %0d not streamed within %0d cycles of n1", scenario, number,
                       RecordWait));
        return;
      end
      tick();
    end
    found  = 1'b1;
    fields = track_fields[number];
  endtask

  // Word 3 is written after the track write, before a scoring of the new track can end, so the
  // record of a replaced track is never scored.
  function automatic void check_replaced(int number, int track, bit track_gen, logic [31:0] fields);
    logic [15:0] expected;
    expected = 16'h0020 | 16'(track_gen) << 4 | 16'(track);
    if (fields[15:0] !== expected)
      fail($sformatf("%s: record %0d (track %0d, new track): field 12 %04h, expected %04h", scenario, number,
                     track, fields[15:0], expected));
    if (fields[31:16] !== 16'h0000)
      fail($sformatf("%s: record %0d (track %0d, new track): field 13 %04h, expected 0000", scenario, number,
                     track, fields[31:16]));
  endfunction

  task automatic check_result(int track, logic [31:0] expected, string what);
    read_register(AddrResult + 12'(4 * track), 32'h0, 32'h0);
    if (read_value !== expected)
      fail($sformatf("%s: %s: RESULT[%0d] %08h, expected %08h", scenario, what, track, read_value, expected));
  endtask

  // MATCH_THR 0 lets no score match, so burst k replaces track k mod 12. Records 14 and 26 replace
  // track 2 while the scorer stays on tracks 0 and 1, which brings its generation back to the value
  // that its result from the first round was scored with.
  task automatic scorer_replaced();
    bit          track_gen [ScorerTracks];
    bit          scored_gen [ScorerTracks];
    logic [31:0] fields;
    bit          found;
    int          first;
    int          start;
    int          number;
    int          track;
    int          n1;
    int          latest;

    begin_scenario("settings");
    write_register(AddrAlpha, 32'h0);
    write_register(AddrHang, 32'h1);
    write_register(AddrThrOn, ToneThreshold);
    write_register(AddrThrOff, ToneThreshold);
    write_register(AddrMatchThr, 32'h0);

    // Word 0 of template j hits every track with weight 1 + j mod 15, so template 14 wins with 15.
    begin_scenario("table");
    for (int address = 0; address < 256; address++)
      write_register(AddrTable + 12'(4 * address),
                     (address % 16 == 0) ? {4'(1 + address / 16 % 15), 3'd7, 13'd0, 12'hFFF} : 32'h0);
    write_register(AddrCtrl, 32'h3);
    repeat (64) tick();
    track_fields.delete();
    first = sequence_next;

    begin_scenario("first round");
    start = next_start();
    for (int k = 0; k < ScorerTracks; k++) begin
      tone_at(start, 1 + k % 4);
      track_gen[k] = !track_gen[k];
      wait_track_fields(first + k, last_close, found, fields);
      if (found) check_replaced(first + k, k, track_gen[k], fields);
      wait_until(last_close + ScoreWait);
      check_result(k, ResultScored, "scored");
      read_register(AddrTrackInfo + 12'(16 * k), 32'h1, 32'h1);
      scored_gen[k] = read_value[1];
      if (scored_gen[k] != track_gen[k])
        fail($sformatf("%s: TRK_INFO[%0d] generation %b, record %0d gives %b", scenario, k, scored_gen[k],
                       first + k, track_gen[k]));
      start = last_close + ToneGap;
    end

    begin_scenario("train");
    for (int k = 0; k < TrainBursts; k++) tone_at(start + k * TrainPeriod, 1);
    for (int k = 0; k < TrainBursts; k++) begin
      number = first + ScorerTracks + k;
      track  = k % ScorerTracks;
      n1     = start + k * TrainPeriod + 1;
      track_gen[track] = !track_gen[track];
      wait_track_fields(number, n1, found, fields);
      if (!found) continue;
      if (number - first == 14 || number - first == 26) begin
        if (fields[3:0] !== 4'd2 || fields[5] !== 1'b1)
          fail($sformatf("%s: precondition: record %0d is track %0d with new track %b, not a replacement of track 2",
                         scenario, number, fields[3:0], fields[5]));
        if (fields[4] !== (scored_gen[2] ^ (number - first == 14)))
          fail($sformatf("%s: precondition: record %0d has generation %b, track 2 was scored with %b", scenario,
                         number, fields[4], scored_gen[2]));
      end
      check_replaced(number, track, track_gen[track], fields);
      check_result(track, 32'h0, $sformatf("record %0d", number));
      if (edge_index > n1 + ResultWindow)
        fail($sformatf("%s: RESULT[%0d] after record %0d answered %0d cycles after n1, above %0d", scenario, track,
                       number, edge_index - n1, ResultWindow));
      if (edge_index - n1 > latest) latest = edge_index - n1;
    end

    // Once the train has passed, the scorer catches up and every track reads as scored again.
    begin_scenario("scored again");
    wait_until(last_close + ToneGap);
    read_register(AddrStatus, 32'h0, 32'h4);
    for (int t = 0; t < ScorerTracks; t++) check_result(t, ResultScored, "after the train");
    $display("%s: %0d records of replaced tracks, %0d RESULT reads of replaced tracks, the latest %0d cycles after n1",
             test_name, ScorerTracks + TrainBursts, TrainBursts, latest);
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================
  task automatic finish_run();
    foreach (resets[k])
      if (!resets[k].accept_checked && !(resets[k].core && resets[k].startup))
        fail($sformatf("first accepting edge after the %s reset at cycle %0d never reached",
                       reset_name(resets[k]), resets[k].assert_edge - base_edge));
    if (expected.size() > 0 || word != 0)
      fail($sformatf("%0d expected entries left unchecked, first from rec line %0d", expected.size(),
                     expected.size() > 0 ? expected[0].line : 0));
    if (resets_taken != core_resets)
      fail($sformatf("%0d core resets but %0d taken", core_resets, resets_taken));
    if (stamps_queued > 0) begin
      if (stamp_value.size() < 2) begin
        fail("fewer than two timestamp reads completed");
      end else begin
        longint samples;
        int     cycles;
        samples = (stamp_value[$] - stamp_value[0]) & 64'hFFFF_FFFF;
        cycles  = stamp_edge[$] - stamp_edge[0];
        if (cycles <= 0) fail("timestamp reads have no cycles between them");
        else $display("FIGURE samples_per_cycle %0.6f", real'(samples) / real'(cycles));
      end
    end
    $display("%s: %0d records checked, %0d lost to core resets, %0d within the burst-end bound, %0d not timed",
             test_name, records_seen, records_lost, bounds_met, bounds_waived);
    $display("%s: %0d AXI accesses, %0d abandoned, %0d first accepting edges, %0d irq checks, %0d errors",
             test_name, accesses_done, accesses_lost, accepts_checked, irq_checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    read_settings();
    if (test_name == "") begin
      fail("no +test=NAME");
      finish_run();
    end

    if (has_case_file(run_names[0])) open_case(run_names[0]);
    startup_reset();
    foreach (run_names[k]) begin
      if (!has_case_file(run_names[k])) begin
        run_directed(run_names[k], k > 0);
      end else begin
        if (k > 0) begin
          wait_axi();
          next_case();
          open_case(run_names[k]);
          restart_reset();
        end
        run_case();
        drain();
        $fclose(case_file);
      end
    end
    finish_run();
  end

endmodule
