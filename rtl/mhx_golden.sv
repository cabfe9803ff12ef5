module mhx_golden
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic init_start,
  output logic init_busy,

  // lane 4*port + 2*completion + read; each lane holds six credits after reset
  input  logic [LANES-1:0] lk_valid,
  input  mhx_lookup_t [LANES-1:0] lk,
  output logic [LANES-1:0] lk_pop,
  output logic [LANES-1:0] rt_valid,
  output mhx_entry_t [LANES-1:0] rt
);

  logic [6:0] init_word;
  logic busy_next;

  logic [15:0] bank_valid;
  logic [15:0][1:0] bank_op;
  logic [15:0][7:0] bank_slot;
  logic [15:0][VER_W-1:0] bank_operand;
  logic [15:0][2:0] bank_lane;
  logic [15:0][LANES-1:0] result_select;
  mhx_entry_t [15:0] result_entry;

  // initialization, the same word of every bank in each cycle
  assign busy_next = init_start || (init_busy && init_word != 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b0;
      init_word <= 7'd0;
    end else begin
      init_busy <= busy_next;
      init_word <= init_start ? 7'd0 : init_word + 7'(init_busy);
    end
  end

  mhx_golden_xbar u_xbar (
    .clk(clk),
    .rst(rst),
    .init_start(init_start),
    .init_busy(init_busy),
    .busy_next(busy_next),
    .lk_valid(lk_valid),
    .lk(lk),
    .lk_pop(lk_pop),
    .rt_valid(rt_valid),
    .rt(rt),
    .bank_valid(bank_valid),
    .bank_op(bank_op),
    .bank_slot(bank_slot),
    .bank_operand(bank_operand),
    .bank_lane(bank_lane),
    .result_select(result_select),
    .result_entry(result_entry)
  );

  for (genvar b = 0; b < 16; b++) begin : g_bank
    mhx_golden_bank u_bank (
      .clk(clk),
      .rst(rst),
      .clear(init_busy),
      .clear_word(init_word),
      .lookup_valid(bank_valid[b]),
      .lookup_op(bank_op[b]),
      .lookup_slot(bank_slot[b]),
      .lookup_operand(bank_operand[b]),
      .lookup_lane(bank_lane[b]),
      .result_select(result_select[b]),
      .result_entry(result_entry[b])
    );
  end

endmodule
