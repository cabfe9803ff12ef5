module mhx_expander
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [KEY_W-1:0] key,
  input  logic in_valid,
  input  logic in_beat,
  input  logic [63:0] in_word0,

  // MIX_LATENCY cycles after the input
  output logic out_valid,
  output logic out_beat,
  output logic [BEAT_W-1:0] out_data
);

endmodule
