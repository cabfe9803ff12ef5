module mhx_checker
  import mhx_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,

  input  logic [KEY_W-1:0] key,
  input  logic drain,

  // S2M lanes from the link port
  input  logic hdr_valid,
  input  logic [S2M_HDR_W-1:0] hdr,
  output logic hdr_pop,
  input  logic data_valid,
  input  logic [BEAT_W-1:0] data,
  output logic data_pop,

  // tag tracker
  output logic [TAG_W-1:0] query_tag,
  input  logic query_outstanding,
  input  logic query_read,
  input  logic [EPOCH_W-1:0] query_epoch,
  output logic read_valid,
  output logic [TAG_W-1:0] read_tag,
  input  mhx_record_t read_record,
  input  logic timeout_valid,
  input  logic [TAG_W-1:0] timeout_tag,
  output logic timeout_take,

  // golden completion lanes, 0 write and 1 read, four credits each after reset
  output logic [1:0] lk_valid,
  output mhx_lookup_t [1:0] lk,
  input  logic [1:0] lk_pop,
  input  logic [1:0] rt_valid,
  input  mhx_entry_t [1:0] rt,

  // conflict table
  output logic ct_release,
  output logic [CT_ID_W-1:0] ct_release_entry,
  output logic ct_fail,
  output logic [CT_ID_W-1:0] ct_fail_entry,

  // results
  output logic fail_valid,
  output mhx_fail_t fail,
  output logic ev_write_done,
  output logic ev_read_pass,
  output logic ev_read_unchecked,
  output logic ev_devload,
  output logic ev_dropped,
  output logic idle
);

endmodule
