module mhx_host_gen
  import mhx_pkg::*;
#(
  parameter int HOST = 0
) (
  input  logic clk,
  input  logic rst,

  input  logic run,
  input  mhx_host_cfg_t cfg,
  input  mhx_window_t private_window,
  input  mhx_window_t shared_window,

  output logic req_valid,
  output mhx_req_t req,
  input  logic pick,
  input  logic result_valid,
  input  logic [1:0] result,

  output logic done
);

endmodule
