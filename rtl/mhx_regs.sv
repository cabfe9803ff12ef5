module mhx_regs
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic aclk,
  input  logic rst,
  input  logic rst_axi,

  // register access on aclk; read data is valid one aclk cycle after reg_read
  input  logic reg_write,
  input  logic [11:0] reg_write_addr,
  input  logic [31:0] reg_write_data,
  input  logic [3:0] reg_write_strobe,
  input  logic [2:0] reg_write_prot,
  input  logic reg_read,
  input  logic [11:0] reg_read_addr,
  input  logic [2:0] reg_read_prot,
  output logic [31:0] reg_read_data,

  // hosts
  output logic [7:0] host_run,
  output mhx_host_cfg_t [7:0] host_cfg,
  output mhx_window_t [7:0] private_window,
  output mhx_window_t shared_window,
  input  logic [7:0] host_done,

  // core control
  output logic [KEY_W-1:0] key,
  output logic init_start,
  input  logic init_busy,
  output logic drain,
  output logic open,
  output logic epoch_tick,
  input  logic [1:0] issue_idle,
  input  logic [1:0] tracker_idle,
  input  logic [1:0] checker_idle,
  input  logic ct_dead,

  // events of both ports
  input  logic [1:0] ev_write_issued,
  input  logic [1:0] ev_read_issued,
  input  logic [1:0] ev_write_done,
  input  logic [1:0] ev_read_pass,
  input  logic [1:0] ev_read_unchecked,
  input  logic [1:0] ev_retry,
  input  logic [1:0] ev_skip,
  input  logic [1:0] ev_full,
  input  logic [1:0] ev_devload,
  input  logic [1:0] ev_dropped,
  input  logic [1:0] fail_valid,
  input  mhx_fail_t [1:0] fail
);

endmodule
