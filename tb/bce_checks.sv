// ============================================================================
// bce_checks.sv  White-box checks bound into the design units
// ============================================================================

// The sign-off bench may not reach inside the design, so this file is listed
// in tb/bce_tb.f alone. A failure counts as a bench error.

// ============================================================================
// Reset value after F2
// ============================================================================
// A reset that is low from time 0 has no falling edge, and its registers take
// their values only at the first clock edge. Only resets that fell from high
// are checked for that reason.
module bce_reset_value_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] value
);

  bit seen_high = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) seen_high <= 1'b1;
  end

  reset_value: assert property (@(posedge clk) (seen_high && rst_n === 1'b0) |-> value === '0)
    else bce_tb.fail($sformatf("white-box %m: %h inside a core reset", value));

endmodule

// ============================================================================
// Association unit
// ============================================================================
module bce_assoc_checks (
  input logic clk,
  input logic rst_n,
  input logic close,
  input logic ts_carry38,
  input logic unit_busy
);

  // record complete and track written by cycle 40 after a close
  localparam int CloseWindow = 40;

  bit started = 1'b0;
  int quiet;

  always @(posedge clk) begin
    if (rst_n === 1'b0) started <= 1'b1;
  end

  // cycles since the last close, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= CloseWindow + 1;
    end else if (close) begin
      quiet <= 0;
    end else if (quiet <= CloseWindow) begin
      quiet <= quiet + 1;
    end
  end

  unit_idle: assert property (@(posedge clk) disable iff (!started || rst_n !== 1'b1)
                              (quiet > CloseWindow && !close && !ts_carry38) |-> !unit_busy)
    else bce_tb.fail($sformatf("white-box %m: association clock enabled while the unit is idle"));

endmodule

// ============================================================================
// Record unit
// ============================================================================
module bce_record_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        close,
  input logic [5:0]  records_held,
  input logic        rec_valid,
  input logic        unit_busy,
  input logic        take_slot,
  input logic        write_now,
  input logic [3:0]  write_word,
  input logic [15:0] pending
);

  // record complete and track written by cycle 40 after a close
  localparam int CloseWindow = 40;

  bit          started = 1'b0;
  int          quiet;
  logic [15:0] unwritten;

  always @(posedge clk) begin
    if (rst_n === 1'b0) started <= 1'b1;
  end

  // cycles since the last close, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= CloseWindow + 1;
    end else if (close) begin
      quiet <= 0;
    end else if (quiet <= CloseWindow) begin
      quiet <= quiet + 1;
    end
  end

  // words of the record in the writer not yet written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwritten <= '0;
    end else if (take_slot) begin
      unwritten <= '1;
    end else if (write_now) begin
      unwritten[write_word] <= 1'b0;
    end
  end

  unit_idle: assert property (@(posedge clk) disable iff (!started || rst_n !== 1'b1)
                              (quiet > CloseWindow && !close && records_held == 6'd0 && !rec_valid) |-> !unit_busy)
    else bce_tb.fail($sformatf("white-box %m: record clock enabled while the unit is idle"));

  pending_words: assert property (@(posedge clk) disable iff (!started || rst_n !== 1'b1) pending == unwritten)
    else bce_tb.fail($sformatf("white-box %m: pending words %04h, unwritten %04h", pending, unwritten));

  single_write: assert property (@(posedge clk) disable iff (!started || rst_n !== 1'b1)
                                 (write_now && !take_slot) |-> unwritten[write_word])
    else bce_tb.fail($sformatf("white-box %m: record word %0d written twice", write_word));

endmodule

// ============================================================================
// Register file
// ============================================================================
module bce_regs_checks (
  input logic clk,
  input logic rst_n,
  input logic table_busy,
  input logic table_dropped
);

  bit started = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) started <= 1'b1;
  end

  dropped_in_access: assert property (@(posedge clk) disable iff (!started || rst_n !== 1'b1)
                                      !table_busy |-> !table_dropped)
    else bce_tb.fail($sformatf("white-box %m: table access marked dropped with none running"));

endmodule

// ============================================================================
// Record interrupt coalescing
// ============================================================================
module bce_coalesce_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        record_pulse,
  input logic [5:0]  level,
  input logic [15:0] holdoff,
  input logic [5:0]  pending,
  input logic [23:0] timer,
  input logic        record_bit
);

  bit started = 1'b0;
  int run_length;
  int run_holdoff;
  int count;
  int elapsed;
  int total;
  bit flush;

  always @(posedge clk) begin
    if (rst_n === 1'b0) started <= 1'b1;
  end

  // Cycles of the present run of a non-zero count. A HOLDOFF raised while
  // counting extends the run, so the bound takes the largest HOLDOFF in it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length  <= 0;
      run_holdoff <= 0;
    end else if (pending == 6'd0) begin
      run_length  <= 0;
      run_holdoff <= 0;
    end else begin
      run_length  <= run_length + 1;
      run_holdoff <= (int'(holdoff) > run_holdoff) ? int'(holdoff) : run_holdoff;
    end
  end

  pending_bound: assert property (@(posedge clk) disable iff (!started || rst_n !== 1'b1)
                                  run_length <= run_holdoff * 256 + 1)
    else bce_tb.fail($sformatf("white-box %m: count not 0 for %0d cycles with HOLDOFF at most %0d",
                               $sampled(run_length), $sampled(run_holdoff)));

  // flush rule
  assign total = count + int'(record_pulse);
  assign flush = total != 0 && (total >= int'(level) || holdoff == 16'd0 || elapsed >= int'(holdoff) * 256);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count   <= 0;
      elapsed <= 0;
    end else if (flush) begin
      count   <= 0;
      elapsed <= 0;
    end else begin
      count   <= total;
      elapsed <= elapsed + int'(count != 0 && holdoff != 16'd0);
    end
  end

  count_and_timer: assert property (@(posedge clk) disable iff (!started || rst_n !== 1'b1)
                                    int'(pending) == count && int'(timer) == elapsed)
    else bce_tb.fail($sformatf("white-box %m: count %0d timer %0d, the rule gives %0d and %0d",
                               $sampled(pending), $sampled(timer), $sampled(count), $sampled(elapsed)));

  flush_sets_record: assert property (@(posedge clk) disable iff (!started || rst_n !== 1'b1)
                                      flush |=> record_bit)
    else bce_tb.fail($sformatf("white-box %m: RECORD clear after a flush"));

  record_from_flush: assert property (@(posedge clk) disable iff (!started || rst_n !== 1'b1)
                                      $rose(record_bit) |-> $past(flush))
    else bce_tb.fail($sformatf("white-box %m: RECORD set without a flush"));

endmodule

// ============================================================================
// Bindings
// ============================================================================
bind bce_assoc bce_assoc_checks u_assoc_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .close      (close),
  .ts_carry38 (ts_carry38),
  .unit_busy  (unit_busy)
);

bind bce_assoc bce_reset_value_check #(.WIDTH(1)) u_sweep_reset_check (
  .clk   (clk),
  .rst_n (rst_n),
  .value (sweep_busy)
);

bind bce_assoc bce_reset_value_check #(.WIDTH(54 * NUM_TRACKS)) u_candidate_reset_check (
  .clk   (clk),
  .rst_n (rst_n),
  .value ({candidate_hop, candidate_duty, track_error})
);

bind bce_freq bce_reset_value_check #(.WIDTH(1)) u_product_reset_check (
  .clk   (clk),
  .rst_n (rst_n),
  .value (product_tag)
);

bind bce_record bce_record_checks u_record_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .close        (close),
  .records_held (records_held),
  .rec_valid    (rec_valid),
  .unit_busy    (unit_busy),
  .take_slot    (take_slot),
  .write_now    (write_now),
  .write_word   (write_word),
  .pending      (pending)
);

bind bce_regs bce_regs_checks u_regs_checks (
  .clk           (clk),
  .rst_n         (rst_n),
  .table_busy    (table_busy),
  .table_dropped (table_dropped)
);

bind bce_regs bce_coalesce_checks u_coalesce_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .record_pulse (record_pulse),
  .level        (coalesce_level),
  .holdoff      (coalesce_holdoff),
  .pending      (pending_records),
  .timer        (holdoff_timer),
  .record_bit   (irq_status[0])
);
