module mhx_failure_log
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic [1:0] fail_valid,
  input  mhx_fail_t [1:0] fail,
  output logic log_valid,
  output logic log_port,
  output mhx_fail_t log_entry
);

  // port 0 wins a tie, and a failure in the clear cycle is logged
  logic take;

  assign take = (|fail_valid) & (!log_valid | clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      log_valid <= 1'b0;
      log_port <= 1'b0;
      log_entry <= '0;
    end else if (take) begin
      log_valid <= 1'b1;
      log_port <= !fail_valid[0];
      log_entry <= fail_valid[0] ? fail[0] : fail[1];
    end else if (clear) begin
      log_valid <= 1'b0;
      log_port <= 1'b0;
      log_entry <= '0;
    end
  end

endmodule
