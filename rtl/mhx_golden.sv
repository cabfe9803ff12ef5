module mhx_golden
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic init_start,
  output logic init_busy,

  // lane 4*port + 2*completion + read; each lane holds four credits after reset
  input  logic [LANES-1:0] lk_valid,
  input  mhx_lookup_t [LANES-1:0] lk,
  output logic [LANES-1:0] lk_pop,
  output logic [LANES-1:0] rt_valid,
  output mhx_entry_t [LANES-1:0] rt
);

endmodule
