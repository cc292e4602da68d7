// ============================================================================
// eco11_delta.sv  Read data and unit clock changes of release 1.1
// ============================================================================

module eco11_delta (
  input  logic        rst_n,
  input  logic        table_busy,
  input  logic        tbl_ack,
  input  logic        req_valid,
  input  logic        table_dropped,
  input  logic [11:2] req_addr,
  input  logic [5:0]  coalesce_level,
  input  logic [15:0] coalesce_holdoff,
  input  logic [5:0]  pending_records,
  input  logic [5:0]  old_low,
  input  logic [1:0]  old_id,
  input  logic [15:0] old_high,
  input  logic        old_enable,
  output logic [5:0]  new_low,
  output logic [1:0]  new_id,
  output logic [15:0] new_high,
  output logic        new_enable
);

  // --------------------------------------------------------------------------
  // Register reads
  // --------------------------------------------------------------------------
  logic table_done;
  logic low_read;
  logic coalesce_read;
  logic id_read;

  assign table_done    = table_busy & tbl_ack & req_valid & ~table_dropped;
  assign low_read      = rst_n & ~table_done & req_addr[11:7] == 5'h00;
  assign coalesce_read = low_read & req_addr[6:2] == 5'h12;
  assign id_read       = low_read & req_addr[6:2] == 5'h00;

  // Word 18 read 0 before, and the version field goes from 1 to 2.
  assign new_low  = old_low | ({6{coalesce_read}} & coalesce_level);
  assign new_high = old_high | ({16{coalesce_read}} & coalesce_holdoff);
  assign new_id   = old_id ^ {2{id_read}};

  // --------------------------------------------------------------------------
  // Unit clock
  // --------------------------------------------------------------------------
  assign new_enable = old_enable | ((pending_records != 6'd0) & (coalesce_holdoff != 16'd0));

endmodule
