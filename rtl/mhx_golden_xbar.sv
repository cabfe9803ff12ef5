module mhx_golden_xbar
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // no lane may win while the image is initialized
  input  logic hold,

  // requester lanes
  input  logic [LANES-1:0] lk_valid,
  input  mhx_lookup_t [LANES-1:0] lk,
  output logic [LANES-1:0] lk_pop,
  output logic [LANES-1:0] rt_valid,
  output mhx_entry_t [LANES-1:0] rt,

  // to the banks, registered there
  output logic [15:0] bank_valid,
  output logic [15:0][1:0] bank_op,
  output logic [15:0][7:0] bank_slot,
  output logic [15:0][VER_W-1:0] bank_operand,
  output logic [15:0][2:0] bank_lane,

  // from the bank output registers
  input  logic [15:0] result_valid,
  input  logic [15:0][2:0] result_lane,
  input  mhx_entry_t [15:0] result_entry
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0] op;
    logic [3:0] bank;
    logic [7:0] slot;
    logic [VER_W-1:0] operand;
  } queue_entry_t;

  queue_entry_t [LANES-1:0][DEPTH-1:0] queue;
  logic [LANES-1:0][2:0] queue_count;
  queue_entry_t [LANES-1:0] incoming;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] won;
  logic [15:0][LANES-1:0] request;
  logic [15:0][LANES-1:0] grant;
  logic [15:0][2:0] pointer;
  logic [LANES-1:0][15:0] returning;

  // lane queues, head at position 0
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign incoming[lane].op = lk[lane].op;
    assign incoming[lane].bank = lk[lane].index[3:0] ^ lk[lane].index[7:4] ^ lk[lane].index[11:8];
    assign incoming[lane].slot = lk[lane].index[11:4];
    assign incoming[lane].operand = (lk[lane].op == OP_ISSUE_WRITE) ? VER_W'(lk[lane].writer) : lk[lane].version;

    assign head_valid[lane] = (queue_count[lane] != 3'd0) && !hold;

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[lane] <= 3'd0;
      end else begin
        queue_count[lane] <= queue_count[lane] + 3'(lk_valid[lane]) - 3'(won[lane]);
      end
    end

    // the pop selects between two early choices, since it settles late
    for (genvar position = 0; position < DEPTH; position++) begin : g_position
      queue_entry_t kept;
      queue_entry_t shifted;

      always_comb begin
        kept = queue[lane][position];
        if (lk_valid[lane] && queue_count[lane] == 3'(position)) begin
          kept = incoming[lane];
        end
      end

      always_comb begin
        shifted = queue[lane][(position + 1) % DEPTH];
        if (lk_valid[lane] && queue_count[lane] == 3'(position + 1)) begin
          shifted = incoming[lane];
        end
      end

      always_ff @(posedge clk) begin
        queue[lane][position] <= won[lane] ? shifted : kept;
      end
    end

    always_comb begin
      won[lane] = 1'b0;
      for (int bank = 0; bank < 16; bank++) begin
        won[lane] = won[lane] | grant[bank][lane];
      end
    end

    // credit return
    always_ff @(posedge clk) begin
      if (rst) begin
        lk_pop[lane] <= 1'b0;
      end else begin
        lk_pop[lane] <= won[lane];
      end
    end

    assert property (@(posedge clk) disable iff (rst) lk_valid[lane] |-> (queue_count[lane] != 3'(DEPTH)) || won[lane]);
  end

  // bank arbiters, round robin from the lane after the last winner
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [2:0] winner;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign request[bank][lane] = head_valid[lane] && (queue[lane][0].bank == 4'(bank));
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic blocked;
        blocked = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          if (3'(other - pointer[bank]) < 3'(lane - pointer[bank])) begin
            blocked = blocked | request[bank][other];
          end
        end
        grant[bank][lane] = request[bank][lane] && !blocked;
      end
    end

    always_comb begin
      winner = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[bank][lane]) begin
          winner = winner | 3'(lane);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer[bank] <= 3'd0;
      end else if (|grant[bank]) begin
        pointer[bank] <= winner + 3'd1;
      end
    end

    // winning head to the bank
    always_comb begin
      bank_op[bank] = 2'd0;
      bank_slot[bank] = 8'd0;
      bank_operand[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[bank][lane]) begin
          bank_op[bank] = bank_op[bank] | queue[lane][0].op;
          bank_slot[bank] = bank_slot[bank] | queue[lane][0].slot;
          bank_operand[bank] = bank_operand[bank] | queue[lane][0].operand;
        end
      end
    end

    assign bank_valid[bank] = |grant[bank];
    assign bank_lane[bank] = winner;

    assert property (@(posedge clk) disable iff (rst) $onehot0(grant[bank]));
  end

  // results back to the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    mhx_entry_t selected;

    for (genvar bank = 0; bank < 16; bank++) begin : g_source
      assign returning[lane][bank] = result_valid[bank] && (result_lane[bank] == 3'(lane));
    end

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < 16; bank++) begin
        if (returning[lane][bank]) begin
          selected = selected | result_entry[bank];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rt_valid[lane] <= 1'b0;
      end else begin
        rt_valid[lane] <= |returning[lane];
      end
    end

    always_ff @(posedge clk) begin
      rt[lane] <= selected;
    end

    // fixed latency after the pop keeps every lane in order
    assert property (@(posedge clk) disable iff (rst) $onehot0(returning[lane]));
    assert property (@(posedge clk) disable iff (rst)
      $past(lk_pop[lane] && !rst, 4) && $past(!rst, 3) && $past(!rst, 2) && $past(!rst, 1) |-> rt_valid[lane]);
    assert property (@(posedge clk) disable iff (rst) rt_valid[lane] |-> $past(lk_pop[lane], 4));
  end

endmodule
