module mhx_conflict_table
  import mhx_pkg::*;
#(
  parameter int CONFLICT_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,

  // P1 lookups of both ports, decided in the same cycle
  input  logic [1:0] lookup_valid,
  input  logic [1:0][LINE_W-1:0] lookup_line,
  output logic [1:0][1:0] result,
  output logic [1:0][CT_ID_W-1:0] entry,
  output logic [1:0] full,

  // completions and time-outs of both ports
  input  logic [1:0] release_valid,
  input  logic [1:0][CT_ID_W-1:0] release_entry,
  input  logic [1:0] fail_valid,
  input  logic [1:0][CT_ID_W-1:0] fail_entry,

  output logic dead
);

endmodule
