// ============================================================================
// power_tb.sv  Activity dump of a testbench run for power
// ============================================================================

`timescale 1ns/100fs

module power_tb;

  bce_tb bench ();

  // ==========================================================================
  // Interrupt coalescing
  // ==========================================================================
  // +coalesce_level=N with +coalesce_holdoff=N writes IRQ_COALESCE (LEVEL in
  // bits 5:0, HOLDOFF in bits 31:16) and reads it back ahead of the case's
  // own set-up. Both go through the bench's AXI queue, so the bench checks
  // the responses and the read data, and a netlist without the register
  // fails the run.
  localparam logic [11:0] AddrIrqCoalesce = 12'h048;

  int          coalesce_level   = 0;
  int          coalesce_holdoff = 0;
  bit          coalescing       = 1'b0;
  logic [31:0] coalesce_value;

  initial begin
    bit level_given;
    bit holdoff_given;
    level_given   = $value$plusargs("coalesce_level=%d", coalesce_level);
    holdoff_given = $value$plusargs("coalesce_holdoff=%d", coalesce_holdoff);
    coalescing    = level_given || holdoff_given;
    if (coalescing) begin
      if (!level_given || !holdoff_given)
        $fatal(1, "+coalesce_level and +coalesce_holdoff go together");
      if (coalesce_level < 1 || coalesce_level > 63 || coalesce_holdoff < 0 || coalesce_holdoff > 65535)
        $fatal(1, "LEVEL %0d or HOLDOFF %0d out of range", coalesce_level, coalesce_holdoff);
      coalesce_value = {16'(coalesce_holdoff), 10'd0, 6'(coalesce_level)};

      // The bench queues the case's accesses after the start-up reset.
      wait (bench.settings_ready);
      bench.queue.push_back('{kind: bench.AccWrite, addr: AddrIrqCoalesce, data: coalesce_value, mask: '0,
                              strobe: 4'hF, resp: 2'd0, read_data: '0, read_resp: 2'd0, gap: 0, line: 0});
      bench.queue.push_back('{kind: bench.AccRead, addr: AddrIrqCoalesce, data: coalesce_value, mask: '1,
                              strobe: 4'h0, resp: 2'd0, read_data: coalesce_value, read_resp: 2'd0, gap: 0, line: 0});
      $display("power_tb: IRQ_COALESCE %08h, LEVEL %0d, HOLDOFF %0d", coalesce_value, coalesce_level,
               coalesce_holdoff);
    end
  end

  // ==========================================================================
  // Traffic window
  // ==========================================================================
  // The dump opens at the first clk_core edge that takes a valid sample, after
  // the start-up reset and the register set-up, and closes when the run ends.
  // A coalescing run is named apart from the plain run of the same case.
  string run_name;
  string dump_file;

  initial begin
    if (!$value$plusargs("test=%s", run_name)) run_name = "run";
    if ($test$plusargs("coalesce_level=") || $test$plusargs("coalesce_holdoff=")) run_name = {run_name, "_coalesced"};
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $error("no +dump=FILE for the activity");
      $finish;
    end
    @(posedge bench.clk_core iff bench.adc_valid === 1'b1);
    $display("FIGURE power_window_%s_from_ns %0.1f", run_name, $realtime);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

  final $display("FIGURE power_window_%s_to_ns %0.1f", run_name, $realtime);

endmodule
