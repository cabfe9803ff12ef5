module mhx_axil_slave (
  input  logic aclk,
  input  logic rst,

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

  // register file side, one access per aclk cycle each way
  output logic reg_write,
  output logic [11:0] reg_write_addr,
  output logic [31:0] reg_write_data,
  output logic [3:0] reg_write_strobe,
  output logic [2:0] reg_write_prot,
  output logic reg_read,
  output logic [11:0] reg_read_addr,
  output logic [2:0] reg_read_prot,
  input  logic [31:0] reg_read_data
);

  logic aw_full;
  logic w_full;
  logic ar_full;
  logic write_response;
  logic read_response;

  // ready only from flops, so no input reaches another output
  assign axi_awready = !aw_full & !rst;
  assign axi_wready = !w_full & !rst;
  assign axi_arready = !ar_full & !rst;

  // write address and data, accepted independently
  always_ff @(posedge aclk) begin
    if (rst) begin
      aw_full <= 1'b0;
    end else if (axi_awvalid & axi_awready) begin
      aw_full <= 1'b1;
    end else if (reg_write) begin
      aw_full <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_awvalid & axi_awready) begin
      reg_write_addr <= axi_awaddr;
      reg_write_prot <= axi_awprot;
    end
  end

  always_ff @(posedge aclk) begin
    if (rst) begin
      w_full <= 1'b0;
    end else if (axi_wvalid & axi_wready) begin
      w_full <= 1'b1;
    end else if (reg_write) begin
      w_full <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_wvalid & axi_wready) begin
      reg_write_data <= axi_wdata;
      reg_write_strobe <= axi_wstrb;
    end
  end

  // write, then response
  assign reg_write = aw_full & w_full & !write_response;

  always_ff @(posedge aclk) begin
    if (rst) begin
      write_response <= 1'b0;
    end else if (reg_write) begin
      write_response <= 1'b1;
    end else if (axi_bready) begin
      write_response <= 1'b0;
    end
  end

  // a response pending when the reset comes is dropped in its first cycle
  assign axi_bvalid = write_response & !rst;

  assign axi_bresp = 2'b00;

  // read address
  always_ff @(posedge aclk) begin
    if (rst) begin
      ar_full <= 1'b0;
    end else if (axi_arvalid & axi_arready) begin
      ar_full <= 1'b1;
    end else if (reg_read) begin
      ar_full <= 1'b0;
    end
  end

  always_ff @(posedge aclk) begin
    if (axi_arvalid & axi_arready) begin
      reg_read_addr <= axi_araddr;
      reg_read_prot <= axi_arprot;
    end
  end

  // the register file holds its read data until the next read, so it drives rdata directly
  assign reg_read = ar_full & !read_response;

  always_ff @(posedge aclk) begin
    if (rst) begin
      read_response <= 1'b0;
    end else if (reg_read) begin
      read_response <= 1'b1;
    end else if (axi_rready) begin
      read_response <= 1'b0;
    end
  end

  assign axi_rvalid = read_response & !rst;
  assign axi_rdata = reg_read_data;
  assign axi_rresp = 2'b00;

endmodule
