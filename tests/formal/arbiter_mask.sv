// bound into mhx_issue_arb: a host whose shared write is in P1 never presents a request
module busy_check (
  input logic clk,
  input logic rst,
  input logic p1_shared_write,
  input logic [1:0] p1_host,
  input logic p2_shared_write,
  input logic [1:0] p2_host,
  input logic [3:0] host_valid
);
  logic past_valid = 1'b0;
  always_ff @(posedge clk) past_valid <= 1'b1;
  always_comb begin
    if (past_valid && !rst) begin
      assert (!(p1_shared_write && host_valid[p1_host]));
      p2_held: assert (!(p2_shared_write && host_valid[p2_host]));
    end
  end
endmodule

bind mhx_issue_arb busy_check u_busy_check (
  .clk(clk), .rst(rst), .p1_shared_write(p1_shared_write), .p1_host(p1_entry.host),
  .p2_shared_write(p2_shared_write), .p2_host(p2_host), .host_valid(host_valid));

// one port's arbiter and its four hosts, every other input free; both sides leave one reset register
module arb_hosts
  import mhx_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic [3:0] run,
  input mhx_host_cfg_t [3:0] cfg,
  input mhx_window_t [3:0] private_window,
  input mhx_window_t shared_window,
  input logic [1:0] ct_result,
  input logic [CT_ID_W-1:0] ct_entry,
  input logic ct_full,
  input logic [1:0] lk_pop,
  input logic [1:0] rt_valid,
  input mhx_entry_t [1:0] rt,
  input logic wr_ready,
  input logic rd_ready
);
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (rst);

  logic [3:0] host_valid;
  mhx_req_t [3:0] host_req;
  logic [3:0] host_pick;
  logic [3:0] host_result_valid;
  logic [1:0] host_result;
  logic [3:0] done;

  for (genvar h = 0; h < 4; h++) begin : g_host
    mhx_host_gen #(.HOST(h)) u_host (
      .clk(clk), .rst(rst), .run(run[h]), .cfg(cfg[h]), .private_window(private_window[h]),
      .shared_window(shared_window), .req_valid(host_valid[h]), .req(host_req[h]), .pick(host_pick[h]),
      .result_valid(host_result_valid[h]), .result(host_result), .done(done[h]));
  end

  logic ct_valid;
  logic [LINE_W-1:0] ct_line;
  logic [1:0] lk_valid;
  mhx_lookup_t [1:0] lk;
  logic wr_valid, rd_valid, idle, ev_retry, ev_skip, ev_full;
  mhx_issue_t wr, rd;

  mhx_issue_arb #(.PORT(0)) u_arb (
    .clk(clk), .rst(rst), .host_valid(host_valid), .host_req(host_req), .host_pick(host_pick),
    .host_result_valid(host_result_valid), .host_result(host_result), .ct_valid(ct_valid), .ct_line(ct_line),
    .ct_result(ct_result), .ct_entry(ct_entry), .ct_full(ct_full), .lk_valid(lk_valid), .lk(lk), .lk_pop(lk_pop),
    .rt_valid(rt_valid), .rt(rt), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr(wr), .rd_valid(rd_valid),
    .rd_ready(rd_ready), .rd(rd), .idle(idle), .ev_retry(ev_retry), .ev_skip(ev_skip), .ev_full(ev_full));
endmodule
