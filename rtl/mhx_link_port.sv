module mhx_link_port
  import mhx_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_link,
  input  logic open,

  // issued requests
  input  logic wr_valid,
  output logic wr_ready,
  input  mhx_issue_t wr,
  input  logic rd_valid,
  output logic rd_ready,
  input  mhx_issue_t rd,

  // tag allocation
  input  logic free_valid,
  input  logic [TAG_W-1:0] free_tag,
  input  logic [EPOCH_W-1:0] free_epoch,
  output logic alloc,
  output logic alloc_read,
  output mhx_record_t alloc_record,

  // pattern expander
  output logic expand_valid,
  output logic expand_beat,
  output logic [63:0] expand_word0,
  input  logic expanded_valid,
  input  logic expanded_beat,
  input  logic [BEAT_W-1:0] expanded_data,

  // M2S channel
  output logic [M2S_HDR_W-1:0] m2s_hdr,
  output logic m2s_hdr_valid,
  output logic [BEAT_W-1:0] m2s_data,
  output logic m2s_data_valid,
  input  logic m2s_hdr_credit,
  input  logic m2s_data_credit,

  // S2M channel
  input  logic [S2M_HDR_W-1:0] s2m_hdr,
  input  logic s2m_hdr_valid,
  input  logic [BEAT_W-1:0] s2m_data,
  input  logic s2m_data_valid,
  output logic s2m_hdr_credit,
  output logic s2m_data_credit,

  // to the checker
  output logic hdr_valid,
  output logic [S2M_HDR_W-1:0] hdr,
  input  logic hdr_pop,
  output logic data_valid,
  output logic [BEAT_W-1:0] data,
  input  logic data_pop,

  output logic ev_write_issued,
  output logic ev_read_issued
);

endmodule
