module mhx_axil_driver
  import mhx_tb_pkg::*;
(
  input  logic clk,
  input  logic aclk_en,
  input  logic axi_aresetn,

  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [11:0] axi_awaddr,
  output logic [2:0] axi_awprot,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0] axi_wstrb,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [1:0] axi_bresp,
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [11:0] axi_araddr,
  output logic [2:0] axi_arprot,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0] axi_rresp
);

  int reset_edges;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 0;
    reset_edges = 0;
  end

  // aclk_en is high at a falling edge of clk when the next rising edge is an aclk edge
  task automatic before_edge();
    do
      @(negedge clk);
    while (!aclk_en);
  endtask

  task automatic after_edge();
    do
      @(negedge clk);
    while (aclk_en);
  endtask

  // nothing is accepted or answered while the AXI reset is in progress
  always @(negedge clk) begin
    if (aclk_en) begin
      if (!axi_aresetn) begin
        if (reset_edges >= 4 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
          fail("AXI port active during its reset");
        reset_edges++;
      end else begin
        reset_edges = 0;
      end
    end
  end

  // one server process per direction lets a write and a read overlap, and a transfer starts on the falling
  // edge right after an aclk edge, at once if the request comes on one
  initial begin
    axi_request_t request;
    bit address_done;
    bit data_done;
    bit response_done;
    bit address_now;
    bit data_now;
    bit response_now;
    logic [1:0] response;
    int address_start;
    int data_start;
    int waited;
    axi_writes_queued = 0;
    axi_writes_done = 0;
    forever begin
      while (axi_write_queue.size() == 0)
        @(axi_write_kick);
      request = axi_write_queue.pop_front();
      if (aclk_en)
        after_edge();
      address_start = request.data_lag < 0 ? -request.data_lag : 0;
      data_start = request.data_lag > 0 ? request.data_lag : 0;
      axi_awaddr = request.address;
      axi_awprot = request.prot;
      axi_wdata = request.data;
      axi_wstrb = request.strobe;
      address_done = 0;
      data_done = 0;
      response_done = 0;
      waited = 0;

      while (!response_done) begin
        if (waited == address_start && !address_done)
          axi_awvalid = 1;
        if (waited == data_start && !data_done)
          axi_wvalid = 1;
        if (waited == request.response_lag)
          axi_bready = 1;
        before_edge();
        address_now = axi_awvalid && axi_awready;
        data_now = axi_wvalid && axi_wready;
        response_now = axi_bvalid && axi_bready;
        response = axi_bresp;
        if (address_now)
          axi_write_address_cycle = cycle;
        if (response_now && !(address_done && data_done))
          fail($sformatf("AXI write response to %h before its address and data", request.address));
        after_edge();
        if (address_now) begin
          axi_awvalid = 0;
          address_done = 1;
        end
        if (data_now) begin
          axi_wvalid = 0;
          data_done = 1;
        end
        if (response_now) begin
          axi_bready = 0;
          response_done = 1;
          if (response != 2'b00)
            fail($sformatf("AXI write to %h answered %0d", request.address, response));
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("AXI write to %h not answered", request.address));
          axi_awvalid = 0;
          axi_wvalid = 0;
          axi_bready = 0;
          break;
        end
      end
      axi_writes_done++;
    end
  end

  initial begin
    axi_request_t request;
    bit address_done;
    bit response_done;
    bit address_now;
    bit response_now;
    logic [1:0] response;
    logic [31:0] value;
    int waited;
    axi_reads_queued = 0;
    axi_reads_done = 0;
    forever begin
      while (axi_read_queue.size() == 0)
        @(axi_read_kick);
      request = axi_read_queue.pop_front();
      if (aclk_en)
        after_edge();
      axi_arvalid = 1;
      axi_araddr = request.address;
      axi_arprot = request.prot;
      address_done = 0;
      response_done = 0;
      waited = 0;
      value = '0;

      while (!response_done) begin
        if (waited == request.response_lag)
          axi_rready = 1;
        before_edge();
        address_now = axi_arvalid && axi_arready;
        response_now = axi_rvalid && axi_rready;
        response = axi_rresp;
        if (address_now)
          axi_read_address_cycle = cycle;
        if (response_now)
          value = axi_rdata;
        if (response_now && !address_done)
          fail($sformatf("AXI read data from %h before its address", request.address));
        after_edge();
        if (address_now) begin
          axi_arvalid = 0;
          address_done = 1;
        end
        if (response_now) begin
          axi_rready = 0;
          response_done = 1;
          if (response != 2'b00)
            fail($sformatf("AXI read of %h answered %0d", request.address, response));
        end
        waited++;
        if (waited > 200) begin
          fail($sformatf("AXI read of %h not answered", request.address));
          axi_arvalid = 0;
          axi_rready = 0;
          break;
        end
      end
      axi_read_results.push_back(value);
      axi_reads_done++;
    end
  end

endmodule
