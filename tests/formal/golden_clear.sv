// bound into mhx_golden_bank: the sram is never read while initialization clears it
module clear_check (
  input logic clk,
  input logic rst,
  input logic clear,
  input logic read_valid
);
  logic past_valid = 1'b0;
  always_ff @(posedge clk) past_valid <= 1'b1;
  always_comb
    if (past_valid && !rst)
      assert (!(clear && read_valid));
endmodule

bind mhx_golden_bank clear_check u_clear_check (.clk(clk), .rst(rst), .clear(clear), .read_valid(read_valid));

(* blackbox *)
module fakeregfile_128x64 (
  input  wire rclk,
  input  wire ren_in,
  input  wire [6:0] raddr_in,
  output wire [63:0] rdata_out,
  input  wire wclk,
  input  wire wen_in,
  input  wire [6:0] waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);
endmodule

module golden_top
  import mhx_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic init_start,
  input logic [LANES-1:0] lk_valid,
  input mhx_lookup_t [LANES-1:0] lk
);
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (rst);

  logic init_busy;
  logic [LANES-1:0] lk_pop;
  logic [LANES-1:0] rt_valid;
  mhx_entry_t [LANES-1:0] rt;

  mhx_golden u_golden (.clk(clk), .rst(rst), .init_start(init_start), .init_busy(init_busy), .lk_valid(lk_valid),
                       .lk(lk), .lk_pop(lk_pop), .rt_valid(rt_valid), .rt(rt));
endmodule
