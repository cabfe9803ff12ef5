`timescale 1ns / 1ps

module derrick_mhx_tb;
  import mhx_tb_pkg::*;
  import mhx_tests_pkg::*;

  logic clk;
  logic rst_n;
  logic aclk_en;
  logic axi_aresetn;

  logic [95:0] p0_m2s_hdr;
  logic p0_m2s_hdr_valid;
  logic [255:0] p0_m2s_data;
  logic p0_m2s_data_valid;
  logic p0_m2s_hdr_credit;
  logic p0_m2s_data_credit;
  logic [63:0] p0_s2m_hdr;
  logic p0_s2m_hdr_valid;
  logic [255:0] p0_s2m_data;
  logic p0_s2m_data_valid;
  logic p0_s2m_hdr_credit;
  logic p0_s2m_data_credit;

  logic [95:0] p1_m2s_hdr;
  logic p1_m2s_hdr_valid;
  logic [255:0] p1_m2s_data;
  logic p1_m2s_data_valid;
  logic p1_m2s_hdr_credit;
  logic p1_m2s_data_credit;
  logic [63:0] p1_s2m_hdr;
  logic p1_s2m_hdr_valid;
  logic [255:0] p1_s2m_data;
  logic p1_s2m_data_valid;
  logic p1_s2m_hdr_credit;
  logic p1_s2m_data_credit;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0] axi_arprot;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  derrick_mhx dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk_en(aclk_en),
    .axi_aresetn(axi_aresetn),
    .p0_m2s_hdr(p0_m2s_hdr),
    .p0_m2s_hdr_valid(p0_m2s_hdr_valid),
    .p0_m2s_data(p0_m2s_data),
    .p0_m2s_data_valid(p0_m2s_data_valid),
    .p0_m2s_hdr_credit(p0_m2s_hdr_credit),
    .p0_m2s_data_credit(p0_m2s_data_credit),
    .p0_s2m_hdr(p0_s2m_hdr),
    .p0_s2m_hdr_valid(p0_s2m_hdr_valid),
    .p0_s2m_data(p0_s2m_data),
    .p0_s2m_data_valid(p0_s2m_data_valid),
    .p0_s2m_hdr_credit(p0_s2m_hdr_credit),
    .p0_s2m_data_credit(p0_s2m_data_credit),
    .p1_m2s_hdr(p1_m2s_hdr),
    .p1_m2s_hdr_valid(p1_m2s_hdr_valid),
    .p1_m2s_data(p1_m2s_data),
    .p1_m2s_data_valid(p1_m2s_data_valid),
    .p1_m2s_hdr_credit(p1_m2s_hdr_credit),
    .p1_m2s_data_credit(p1_m2s_data_credit),
    .p1_s2m_hdr(p1_s2m_hdr),
    .p1_s2m_hdr_valid(p1_s2m_hdr_valid),
    .p1_s2m_data(p1_s2m_data),
    .p1_s2m_data_valid(p1_s2m_data_valid),
    .p1_s2m_hdr_credit(p1_s2m_hdr_credit),
    .p1_s2m_data_credit(p1_s2m_data_credit),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mhx_device_model #(.PORT(0)) u_device0 (
    .clk(clk),
    .rst_n(rst_n),
    .m2s_hdr(p0_m2s_hdr),
    .m2s_hdr_valid(p0_m2s_hdr_valid),
    .m2s_data(p0_m2s_data),
    .m2s_data_valid(p0_m2s_data_valid),
    .m2s_hdr_credit(p0_m2s_hdr_credit),
    .m2s_data_credit(p0_m2s_data_credit),
    .s2m_hdr(p0_s2m_hdr),
    .s2m_hdr_valid(p0_s2m_hdr_valid),
    .s2m_data(p0_s2m_data),
    .s2m_data_valid(p0_s2m_data_valid),
    .s2m_hdr_credit(p0_s2m_hdr_credit),
    .s2m_data_credit(p0_s2m_data_credit)
  );

  mhx_device_model #(.PORT(1)) u_device1 (
    .clk(clk),
    .rst_n(rst_n),
    .m2s_hdr(p1_m2s_hdr),
    .m2s_hdr_valid(p1_m2s_hdr_valid),
    .m2s_data(p1_m2s_data),
    .m2s_data_valid(p1_m2s_data_valid),
    .m2s_hdr_credit(p1_m2s_hdr_credit),
    .m2s_data_credit(p1_m2s_data_credit),
    .s2m_hdr(p1_s2m_hdr),
    .s2m_hdr_valid(p1_s2m_hdr_valid),
    .s2m_data(p1_s2m_data),
    .s2m_data_valid(p1_s2m_data_valid),
    .s2m_hdr_credit(p1_s2m_hdr_credit),
    .s2m_data_credit(p1_s2m_data_credit)
  );

  mhx_axil_driver u_axi (
    .clk(clk),
    .aclk_en(aclk_en),
    .axi_aresetn(axi_aresetn),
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
    .axi_rresp(axi_rresp)
  );

  real period_ns;

  assign rst_n = core_reset_n;
  assign axi_aresetn = axi_reset_n;

  // aclk_en toggles on the falling edge, so every other rising edge of clk is an aclk edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    clk = 0;
    aclk_en = 0;
    aclk_phase = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      aclk_en = !aclk_en;
      aclk_phase = aclk_en;
      -> tick;
    end
  end

  always @(posedge clk)
    cycle++;

  always @(posedge clk)
    if (cycle - test_start > watchdog_limit) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle - test_start);
      $finish;
    end

  // peak tags outstanding per port in a measurement window
  always @(negedge clk)
    if (measuring)
      for (int p = 0; p < PORTS; p++)
        if (outstanding[p] > peak_outstanding[p])
          peak_outstanding[p] = outstanding[p];

  initial begin
    scan_en = 0;
    scan_in = '0;
    core_reset_n = 0;
    axi_reset_n = 0;
    clear_bench_state();
    watchdog_limit = 40000;
    mhx_tests::default_config();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    @(negedge clk);

    mhx_tests::run_list(test_name);

    $display("SUMMARY %s: %0d cycles, %0d register accesses, %0d faults injected, %0d errors", test_name, cycle,
             axi_accesses, fault_log.size(), error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    $finish;
  end

endmodule
