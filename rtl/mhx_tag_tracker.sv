module mhx_tag_tracker
  import mhx_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,

  // allocation at the M2S header
  output logic free_valid,
  output logic [TAG_W-1:0] free_tag,
  output logic [EPOCH_W-1:0] free_epoch,
  input  logic alloc,
  input  logic alloc_read,
  input  mhx_record_t alloc_record,

  // response screen
  input  logic [TAG_W-1:0] query_tag,
  output logic query_outstanding,
  output logic query_read,
  output logic [EPOCH_W-1:0] query_epoch,

  // record read and release
  input  logic read_valid,
  input  logic [TAG_W-1:0] read_tag,
  output mhx_record_t read_record,

  // time-out
  input  logic epoch_tick,
  output logic timeout_valid,
  output logic [TAG_W-1:0] timeout_tag,
  input  logic timeout_take,

  output logic idle
);

endmodule
