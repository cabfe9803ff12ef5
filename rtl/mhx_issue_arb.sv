module mhx_issue_arb
  import mhx_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,

  // hosts 4*PORT to 4*PORT+3
  input  logic [3:0] host_valid,
  input  mhx_req_t [3:0] host_req,
  output logic [3:0] host_pick,
  output logic [3:0] host_result_valid,
  output logic [1:0] host_result,

  // conflict check in P1
  output logic ct_valid,
  output logic [LINE_W-1:0] ct_line,
  input  logic [1:0] ct_result,
  input  logic [CT_ID_W-1:0] ct_entry,
  input  logic ct_full,

  // golden issue lanes, 0 write and 1 read, four credits each after reset
  output logic [1:0] lk_valid,
  output mhx_lookup_t [1:0] lk,
  input  logic [1:0] lk_pop,
  input  logic [1:0] rt_valid,
  input  mhx_entry_t [1:0] rt,

  // to the link port
  output logic wr_valid,
  input  logic wr_ready,
  output mhx_issue_t wr,
  output logic rd_valid,
  input  logic rd_ready,
  output mhx_issue_t rd,

  output logic idle,
  output logic ev_retry,
  output logic ev_skip,
  output logic ev_full
);

endmodule
