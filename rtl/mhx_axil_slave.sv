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

endmodule
