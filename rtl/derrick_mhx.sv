module derrick_mhx
  import mhx_pkg::*;
#(
  parameter int CONFLICT_DEPTH = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic aclk_en,
  input  logic axi_aresetn,

  // port 0 M2S
  output logic [95:0] p0_m2s_hdr,
  output logic p0_m2s_hdr_valid,
  output logic [255:0] p0_m2s_data,
  output logic p0_m2s_data_valid,
  input  logic p0_m2s_hdr_credit,
  input  logic p0_m2s_data_credit,

  // port 0 S2M
  input  logic [63:0] p0_s2m_hdr,
  input  logic p0_s2m_hdr_valid,
  input  logic [255:0] p0_s2m_data,
  input  logic p0_s2m_data_valid,
  output logic p0_s2m_hdr_credit,
  output logic p0_s2m_data_credit,

  // port 1 M2S
  output logic [95:0] p1_m2s_hdr,
  output logic p1_m2s_hdr_valid,
  output logic [255:0] p1_m2s_data,
  output logic p1_m2s_data_valid,
  input  logic p1_m2s_hdr_credit,
  input  logic p1_m2s_data_credit,

  // port 1 S2M
  input  logic [63:0] p1_s2m_hdr,
  input  logic p1_s2m_hdr_valid,
  input  logic [255:0] p1_s2m_data,
  input  logic p1_s2m_data_valid,
  output logic p1_s2m_hdr_credit,
  output logic p1_s2m_data_credit,

  // AXI4-Lite on aclk
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0] axi_awprot,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0] axi_arprot,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  // scan, stitched after synthesis
  input  logic scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  // clocks
  logic aclk;

  mhx_clock_gate u_aclk_gate (
    .clk(clk),
    .enable(aclk_en),
    .test_enable(scan_en),
    .gated_clk(aclk)
  );

  // resets
  logic rst_sync;
  logic rst_axi;

  mhx_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(rst_sync)
  );

  mhx_reset_sync u_axi_reset_sync (
    .clk(aclk),
    .reset_n(axi_aresetn),
    .reset(rst_axi)
  );

  // one fan-out register per floorplan region; the link credit counters take rst_sync itself
  (* keep *) logic rst_hosts;
  (* keep *) logic rst_issue;
  (* keep *) logic rst_golden;
  (* keep *) logic rst_regs;
  (* keep *) logic [1:0] rst_port;

  always_ff @(posedge clk) begin
    rst_hosts <= rst_sync;
    rst_issue <= rst_sync;
    rst_golden <= rst_sync;
    rst_regs <= rst_sync;
    rst_port <= {2{rst_sync}};
  end

  // port-level buses
  logic [1:0][95:0] m2s_hdr;
  logic [1:0] m2s_hdr_valid;
  logic [1:0][255:0] m2s_data;
  logic [1:0] m2s_data_valid;
  logic [1:0] m2s_hdr_credit;
  logic [1:0] m2s_data_credit;
  logic [1:0][63:0] s2m_hdr;
  logic [1:0] s2m_hdr_valid;
  logic [1:0][255:0] s2m_data;
  logic [1:0] s2m_data_valid;
  logic [1:0] s2m_hdr_credit;
  logic [1:0] s2m_data_credit;

  assign p0_m2s_hdr = m2s_hdr[0];
  assign p0_m2s_hdr_valid = m2s_hdr_valid[0];
  assign p0_m2s_data = m2s_data[0];
  assign p0_m2s_data_valid = m2s_data_valid[0];
  assign m2s_hdr_credit[0] = p0_m2s_hdr_credit;
  assign m2s_data_credit[0] = p0_m2s_data_credit;
  assign s2m_hdr[0] = p0_s2m_hdr;
  assign s2m_hdr_valid[0] = p0_s2m_hdr_valid;
  assign s2m_data[0] = p0_s2m_data;
  assign s2m_data_valid[0] = p0_s2m_data_valid;
  assign p0_s2m_hdr_credit = s2m_hdr_credit[0];
  assign p0_s2m_data_credit = s2m_data_credit[0];

  assign p1_m2s_hdr = m2s_hdr[1];
  assign p1_m2s_hdr_valid = m2s_hdr_valid[1];
  assign p1_m2s_data = m2s_data[1];
  assign p1_m2s_data_valid = m2s_data_valid[1];
  assign m2s_hdr_credit[1] = p1_m2s_hdr_credit;
  assign m2s_data_credit[1] = p1_m2s_data_credit;
  assign s2m_hdr[1] = p1_s2m_hdr;
  assign s2m_hdr_valid[1] = p1_s2m_hdr_valid;
  assign s2m_data[1] = p1_s2m_data;
  assign s2m_data_valid[1] = p1_s2m_data_valid;
  assign p1_s2m_hdr_credit = s2m_hdr_credit[1];
  assign p1_s2m_data_credit = s2m_data_credit[1];

  // scan outputs stay low until the chains are stitched
  assign scan_out = '0;

  // register block
  logic reg_write;
  logic [11:0] reg_write_addr;
  logic [31:0] reg_write_data;
  logic [3:0] reg_write_strobe;
  logic [2:0] reg_write_prot;
  logic reg_read;
  logic [11:0] reg_read_addr;
  logic [2:0] reg_read_prot;
  logic [31:0] reg_read_data;

  mhx_axil_slave u_axil (
    .aclk(aclk),
    .rst(rst_axi),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(axi_awprot),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .reg_write(reg_write),
    .reg_write_addr(reg_write_addr),
    .reg_write_data(reg_write_data),
    .reg_write_strobe(reg_write_strobe),
    .reg_write_prot(reg_write_prot),
    .reg_read(reg_read),
    .reg_read_addr(reg_read_addr),
    .reg_read_prot(reg_read_prot),
    .reg_read_data(reg_read_data)
  );

  logic [7:0] host_run;
  mhx_host_cfg_t [7:0] host_cfg;
  mhx_window_t [7:0] private_window;
  mhx_window_t shared_window;
  logic [7:0] host_done;
  logic [KEY_W-1:0] key;
  logic init_start;
  logic init_busy;
  logic drain;
  logic open;
  logic epoch_tick;
  logic [1:0] issue_idle;
  logic [1:0] tracker_idle;
  logic [1:0] tags_spent;
  logic [1:0] checker_idle;
  logic ct_dead;
  logic [1:0] ev_write_issued;
  logic [1:0] ev_read_issued;
  logic [1:0] ev_write_done;
  logic [1:0] ev_read_pass;
  logic [1:0] ev_read_unchecked;
  logic [1:0] ev_retry;
  logic [1:0] ev_skip;
  logic [1:0] ev_full;
  logic [1:0] ev_devload;
  logic [1:0] ev_dropped;
  logic [1:0] fail_valid;
  mhx_fail_t [1:0] fail;

  mhx_regs u_regs (
    .clk(clk),
    .aclk(aclk),
    .rst(rst_regs),
    .rst_axi(rst_axi),
    .reg_write(reg_write),
    .reg_write_addr(reg_write_addr),
    .reg_write_data(reg_write_data),
    .reg_write_strobe(reg_write_strobe),
    .reg_write_prot(reg_write_prot),
    .reg_read(reg_read),
    .reg_read_addr(reg_read_addr),
    .reg_read_prot(reg_read_prot),
    .reg_read_data(reg_read_data),
    .host_run(host_run),
    .host_cfg(host_cfg),
    .private_window(private_window),
    .shared_window(shared_window),
    .host_done(host_done),
    .key(key),
    .init_start(init_start),
    .init_busy(init_busy),
    .drain(drain),
    .open(open),
    .epoch_tick(epoch_tick),
    .issue_idle(issue_idle),
    .tracker_idle(tracker_idle),
    .checker_idle(checker_idle),
    .ct_dead(ct_dead),
    .ev_write_issued(ev_write_issued),
    .ev_read_issued(ev_read_issued),
    .ev_write_done(ev_write_done),
    .ev_read_pass(ev_read_pass),
    .ev_read_unchecked(ev_read_unchecked),
    .ev_retry(ev_retry),
    .ev_skip(ev_skip),
    .ev_full(ev_full),
    .ev_devload(ev_devload),
    .ev_dropped(ev_dropped),
    .fail_valid(fail_valid),
    .fail(fail)
  );

  // hosts
  logic [7:0] host_valid;
  mhx_req_t [7:0] host_req;
  logic [7:0] host_pick;
  logic [7:0] host_result_valid;
  logic [1:0][1:0] host_result;

  for (genvar h = 0; h < 8; h++) begin : g_host
    mhx_host_gen #(
      .HOST(h)
    ) u_host (
      .clk(clk),
      .rst(rst_hosts),
      .run(host_run[h]),
      .cfg(host_cfg[h]),
      .private_window(private_window[h]),
      .shared_window(shared_window),
      .req_valid(host_valid[h]),
      .req(host_req[h]),
      .pick(host_pick[h]),
      .result_valid(host_result_valid[h]),
      .result(host_result[h / 4]),
      .done(host_done[h])
    );
  end

  // conflict table
  logic [1:0] ct_valid;
  logic [1:0][LINE_W-1:0] ct_line;
  logic [1:0][2:0] ct_host;
  logic [1:0] ct_drop;
  logic [1:0][1:0] ct_result;
  logic [1:0][CT_ID_W-1:0] ct_entry;
  logic [1:0] ct_full;
  logic [1:0] ct_release;
  logic [1:0][CT_ID_W-1:0] ct_release_entry;
  logic [1:0] ct_fail;
  logic [1:0][CT_ID_W-1:0] ct_fail_entry;

  mhx_conflict_table #(
    .CONFLICT_DEPTH(CONFLICT_DEPTH)
  ) u_conflict (
    .clk(clk),
    .rst(rst_issue),
    .lookup_valid(ct_valid),
    .lookup_line(ct_line),
    .lookup_host(ct_host),
    .result(ct_result),
    .entry(ct_entry),
    .full(ct_full),
    .release_valid(ct_release),
    .release_entry(ct_release_entry),
    .fail_valid(ct_fail),
    .fail_entry(ct_fail_entry),
    .host_run(host_run),
    .drop(ct_drop),
    .dead(ct_dead)
  );

  // golden image
  logic [LANES-1:0] lk_valid;
  mhx_lookup_t [LANES-1:0] lk;
  logic [LANES-1:0] lk_pop;
  logic [LANES-1:0] rt_valid;
  mhx_entry_t [LANES-1:0] rt;

  mhx_golden u_golden (
    .clk(clk),
    .rst(rst_golden),
    .init_start(init_start),
    .init_busy(init_busy),
    .lk_valid(lk_valid),
    .lk(lk),
    .lk_pop(lk_pop),
    .rt_valid(rt_valid),
    .rt(rt)
  );

  // The crossbar takes each lookup's operation from its lane (4 * port + 2 * completion + read), and an issue
  // write's port bit of the writer from the lane's port, and queues neither, so every requester keeps to the map.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_map
    localparam logic [2:0] LANE_ID = 3'(lane);

    assert property (@(posedge clk) !lk_valid[lane] || lk[lane].op == LANE_ID[1:0]);
    assert property (@(posedge clk) !lk_valid[lane] || lk[lane].op != OP_ISSUE_WRITE
                                    || lk[lane].writer[HOST_W-1] == LANE_ID[2]);
  end

  // ports
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic wr_valid;
    logic wr_ready;
    mhx_issue_t wr;
    logic rd_valid;
    logic rd_ready;
    mhx_issue_t rd;
    logic free_valid;
    logic [TAG_W-1:0] free_tag;
    logic [EPOCH_W-1:0] free_epoch;
    logic alloc;
    logic alloc_read;
    mhx_record_t alloc_record;
    logic [TAG_W-1:0] query_tag;
    logic query_outstanding;
    logic query_read;
    logic [EPOCH_W-1:0] query_epoch;
    logic read_valid;
    logic [TAG_W-1:0] read_tag;
    mhx_record_t read_record;
    logic timeout_valid;
    logic [TAG_W-1:0] timeout_tag;
    logic timeout_take;
    logic expand_valid;
    logic expand_beat;
    logic [63:0] expand_word0;
    logic expanded_valid;
    logic expanded_beat;
    logic [BEAT_W-1:0] expanded_data;
    logic hdr_valid;
    logic [S2M_HDR_W-1:0] hdr;
    logic hdr_pop;
    logic data_valid;
    logic [BEAT_W-1:0] data;
    logic data_pop;

    mhx_issue_arb #(
      .PORT(p)
    ) u_arb (
      .clk(clk),
      .rst(rst_issue),
      .host_valid(host_valid[4*p +: 4]),
      .host_req(host_req[4*p +: 4]),
      .host_pick(host_pick[4*p +: 4]),
      .host_result_valid(host_result_valid[4*p +: 4]),
      .host_result(host_result[p]),
      .ct_valid(ct_valid[p]),
      .ct_line(ct_line[p]),
      .ct_host(ct_host[p]),
      .ct_result(ct_result[p]),
      .ct_entry(ct_entry[p]),
      .ct_full(ct_full[p]),
      .lk_valid(lk_valid[4*p +: 2]),
      .lk(lk[4*p +: 2]),
      .lk_pop(lk_pop[4*p +: 2]),
      .rt_valid(rt_valid[4*p +: 2]),
      .rt(rt[4*p +: 2]),
      .wr_valid(wr_valid),
      .wr_ready(wr_ready),
      .wr(wr),
      .rd_valid(rd_valid),
      .rd_ready(rd_ready),
      .rd(rd),
      .tags_spent(tags_spent[p]),
      .flush(init_start),
      .dropped(ct_drop[p]),
      .idle(issue_idle[p]),
      .ev_retry(ev_retry[p]),
      .ev_skip(ev_skip[p]),
      .ev_full(ev_full[p])
    );

    mhx_tag_tracker #(
      .PORT(p)
    ) u_tracker (
      .clk(clk),
      .rst(rst_port[p]),
      .free_valid(free_valid),
      .free_tag(free_tag),
      .free_epoch(free_epoch),
      .alloc(alloc),
      .alloc_read(alloc_read),
      .alloc_record(alloc_record),
      .query_tag(query_tag),
      .query_outstanding(query_outstanding),
      .query_read(query_read),
      .query_epoch(query_epoch),
      .read_valid(read_valid),
      .read_tag(read_tag),
      .read_record(read_record),
      .epoch_tick(epoch_tick),
      .timeout_valid(timeout_valid),
      .timeout_tag(timeout_tag),
      .timeout_take(timeout_take),
      .idle(tracker_idle[p]),
      .spent(tags_spent[p])
    );

    mhx_expander u_expander (
      .clk(clk),
      .rst(rst_port[p]),
      .key(key),
      .in_valid(expand_valid),
      .in_beat(expand_beat),
      .in_word0(expand_word0),
      .out_valid(expanded_valid),
      .out_beat(expanded_beat),
      .out_data(expanded_data)
    );

    mhx_link_port #(
      .PORT(p)
    ) u_link (
      .clk(clk),
      .rst(rst_port[p]),
      .rst_link(rst_sync),
      .open(open),
      .wr_valid(wr_valid),
      .wr_ready(wr_ready),
      .wr(wr),
      .rd_valid(rd_valid),
      .rd_ready(rd_ready),
      .rd(rd),
      .free_valid(free_valid),
      .free_tag(free_tag),
      .free_epoch(free_epoch),
      .alloc(alloc),
      .alloc_read(alloc_read),
      .alloc_record(alloc_record),
      .expand_valid(expand_valid),
      .expand_beat(expand_beat),
      .expand_word0(expand_word0),
      .expanded_valid(expanded_valid),
      .expanded_beat(expanded_beat),
      .expanded_data(expanded_data),
      .m2s_hdr(m2s_hdr[p]),
      .m2s_hdr_valid(m2s_hdr_valid[p]),
      .m2s_data(m2s_data[p]),
      .m2s_data_valid(m2s_data_valid[p]),
      .m2s_hdr_credit(m2s_hdr_credit[p]),
      .m2s_data_credit(m2s_data_credit[p]),
      .s2m_hdr(s2m_hdr[p]),
      .s2m_hdr_valid(s2m_hdr_valid[p]),
      .s2m_data(s2m_data[p]),
      .s2m_data_valid(s2m_data_valid[p]),
      .s2m_hdr_credit(s2m_hdr_credit[p]),
      .s2m_data_credit(s2m_data_credit[p]),
      .hdr_valid(hdr_valid),
      .hdr(hdr),
      .hdr_pop(hdr_pop),
      .data_valid(data_valid),
      .data(data),
      .data_pop(data_pop),
      .ev_write_issued(ev_write_issued[p]),
      .ev_read_issued(ev_read_issued[p])
    );

    mhx_checker #(
      .PORT(p)
    ) u_checker (
      .clk(clk),
      .rst(rst_port[p]),
      .key(key),
      .drain(drain),
      .hdr_valid(hdr_valid),
      .hdr(hdr),
      .hdr_pop(hdr_pop),
      .data_valid(data_valid),
      .data(data),
      .data_pop(data_pop),
      .query_tag(query_tag),
      .query_outstanding(query_outstanding),
      .query_read(query_read),
      .query_epoch(query_epoch),
      .read_valid(read_valid),
      .read_tag(read_tag),
      .read_record(read_record),
      .timeout_valid(timeout_valid),
      .timeout_tag(timeout_tag),
      .timeout_take(timeout_take),
      .lk_valid(lk_valid[4*p+2 +: 2]),
      .lk(lk[4*p+2 +: 2]),
      .lk_pop(lk_pop[4*p+2 +: 2]),
      .rt_valid(rt_valid[4*p+2 +: 2]),
      .rt(rt[4*p+2 +: 2]),
      .ct_release(ct_release[p]),
      .ct_release_entry(ct_release_entry[p]),
      .ct_fail(ct_fail[p]),
      .ct_fail_entry(ct_fail_entry[p]),
      .fail_valid(fail_valid[p]),
      .fail(fail[p]),
      .ev_write_done(ev_write_done[p]),
      .ev_read_pass(ev_read_pass[p]),
      .ev_read_unchecked(ev_read_unchecked[p]),
      .ev_devload(ev_devload[p]),
      .ev_dropped(ev_dropped[p]),
      .idle(checker_idle[p])
    );
  end

endmodule
