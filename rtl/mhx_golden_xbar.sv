module mhx_golden_xbar
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // no lane may win while the image is initialized; busy_next is init_busy of the next cycle
  input  logic init_start,
  input  logic init_busy,
  input  logic busy_next,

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
  input  logic [15:0][LANES-1:0] result_select,
  input  mhx_entry_t [15:0] result_entry
);

  localparam int DEPTH = 6;

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  typedef struct packed {
    logic [1:0] op;
    logic [7:0] slot;
    logic [VER_W-1:0] operand;
  } payload_t;

  // what a lane queue stores of a lookup; the operation is not part of it, since the lane fixes it
  typedef struct packed {
    logic [7:0] slot;
    logic [VER_W-1:0] operand;
  } stored_t;

  // assertion window
  // Flops start random, so the checks wait for a reset and for the pipelines behind it to run empty.
  // The reset is remembered in eight flops, so that a random start passes for one only by rare chance.
  logic [7:0] reset_mark;
  logic [3:0] settle;
  logic checking;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= '1;
      settle <= '0;
    end else if (settle != 4'd15) begin
      settle <= settle + 4'd1;
    end
  end

  assign checking = (&reset_mark) && settle == 4'd15 && !rst;

  stored_t [LANES-1:0][DEPTH-1:0] queue;
  logic [LANES-1:0][DEPTH-1:0][3:0] queue_bank;
  logic [LANES-1:0][2:0] head;
  logic [LANES-1:0][2:0] tail;
  logic [LANES-1:0][2:0] count;
  logic [LANES-1:0] occupied;
  logic [LANES-1:0][15:0] head_request;
  payload_t [LANES-1:0] head_payload;
  logic [LANES-1:0] won;
  logic [15:0][LANES-1:0] request;
  logic [15:0][LANES-1:0] grant;

  // lane queues, circular; the bank request of the head is kept one-hot in its own register, and is
  // zero while the lane is empty or held, so that a win only chooses between two prepared values
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // The lane map (4 * port + 2 * completion + read) fixes a lane's operation: each requester sends its writes
    // on one lane and its reads on the other. The operation is therefore taken from the lane and never queued, so
    // that no register holds a lane's constant.
    // An issue write's operand is its writer, whose upper bit is the lane's port, so that bit is not queued either.
    localparam logic [2:0] LANE_ID = 3'(lane);
    localparam logic [1:0] LANE_OP = LANE_ID[1:0];
    localparam bit ISSUE_WRITE = LANE_OP == OP_ISSUE_WRITE;
    localparam logic [VER_W-1:0] OPERAND_FIXED = ISSUE_WRITE ? VER_W'(LANE_ID[2]) << (HOST_W - 1) : '0;
    localparam logic [VER_W-1:0] OPERAND_QUEUED = ISSUE_WRITE ? VER_W'({HOST_W-1{1'b1}}) : '1;

    stored_t incoming;
    logic [3:0] incoming_bank;
    logic [15:0] incoming_onehot;
    logic [2:0] second;
    logic [15:0] head_onehot;
    logic [15:0] second_onehot;
    logic occupied_win;
    logic occupied_stay;
    logic [15:0] request_win;
    logic [15:0] request_stay;
    logic [15:0] granted;

    assign incoming.slot = lk[lane].index[11:4];
    assign incoming.operand = (ISSUE_WRITE ? VER_W'(lk[lane].writer) : lk[lane].version) & OPERAND_QUEUED;
    assign incoming_bank = lk[lane].index[3:0] ^ lk[lane].index[7:4] ^ lk[lane].index[11:8];
    assign incoming_onehot = 16'd1 << incoming_bank;

    always_ff @(posedge clk) begin
      if (lk_valid[lane]) begin
        queue[lane][tail[lane]] <= incoming;
        queue_bank[lane][tail[lane]] <= incoming_bank;
      end
    end

    assign second = next_slot(head[lane]);
    assign head_onehot = occupied[lane] ? (16'd1 << queue_bank[lane][head[lane]]) : incoming_onehot;
    assign second_onehot = (count[lane] > 3'd1) ? (16'd1 << queue_bank[lane][second]) : incoming_onehot;
    assign occupied_win = lk_valid[lane] || (count[lane] > 3'd1);
    assign occupied_stay = lk_valid[lane] || occupied[lane];
    assign request_win = (occupied_win && !busy_next) ? second_onehot : '0;
    assign request_stay = (occupied_stay && !busy_next) ? head_onehot : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        head[lane] <= 3'd0;
        tail[lane] <= 3'd0;
        count[lane] <= 3'd0;
        occupied[lane] <= 1'b0;
        head_request[lane] <= '0;
      end else begin
        if (won[lane]) begin
          head[lane] <= next_slot(head[lane]);
        end
        if (lk_valid[lane]) begin
          tail[lane] <= next_slot(tail[lane]);
        end
        count[lane] <= count[lane] + 3'(lk_valid[lane]) - 3'(won[lane]);
        occupied[lane] <= won[lane] ? occupied_win : occupied_stay;
        head_request[lane] <= won[lane] ? request_win : request_stay;
      end
    end

    assign head_payload[lane] = '{op: LANE_OP, slot: queue[lane][head[lane]].slot,
                                  operand: queue[lane][head[lane]].operand | OPERAND_FIXED};

    // init_start arrives late, so it gates the win instead of the request
    for (genvar bank = 0; bank < 16; bank++) begin : g_granted
      assign granted[bank] = grant[bank][lane];
    end

    assign won[lane] = (|granted) && !init_start;

    // credit return
    always_ff @(posedge clk) begin
      if (rst) begin
        lk_pop[lane] <= 1'b0;
      end else begin
        lk_pop[lane] <= won[lane];
      end
    end

    assert property (@(posedge clk) !checking || !lk_valid[lane] || count[lane] != 3'(DEPTH));

    // immediate, so that it samples init_start as the registers do
    always_ff @(posedge clk) begin
      assert (!checking || !(init_start || init_busy) || !won[lane]);
    end
  end

  // bank arbiters, round robin from the lane after the last winner
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [LANES-1:0] above_last;
    logic [LANES-1:0][LANES-1:0] ahead;
    logic [LANES-1:0] above_winner;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_request
      assign request[bank][lane] = head_request[lane][bank];
    end

    // lane k goes ahead of lane l when it is above the last winner and l is not, or else when k < l
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          ahead[lane][other] = (above_last[other] && !above_last[lane])
                            || (other < lane && above_last[other] == above_last[lane]);
        end
        grant[bank][lane] = request[bank][lane] && !(|(request[bank] & ahead[lane]));
      end
    end

    assign bank_valid[bank] = (|grant[bank]) && !init_start;

    always_comb begin
      logic below;
      below = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        above_winner[lane] = below;
        below = below || grant[bank][lane];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        above_last <= '0;
      end else if (|grant[bank]) begin
        above_last <= above_winner;
      end
    end

    // winning head to the bank
    always_comb begin
      payload_t chosen;
      chosen = '0;
      bank_lane[bank] = 3'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[bank][lane]) begin
          chosen = chosen | head_payload[lane];
          bank_lane[bank] = bank_lane[bank] | 3'(lane);
        end
      end
      bank_op[bank] = chosen.op;
      bank_slot[bank] = chosen.slot;
      bank_operand[bank] = chosen.operand;
    end

    assert property (@(posedge clk) !checking || (grant[bank] & (grant[bank] - LANES'(1))) == '0);
  end

  // results back to the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_return
    logic [15:0] returning;
    mhx_entry_t selected;
    logic [3:0] pop_history;

    for (genvar bank = 0; bank < 16; bank++) begin : g_source
      assign returning[bank] = result_select[bank][lane];
    end

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < 16; bank++) begin
        if (returning[bank]) begin
          selected = selected | result_entry[bank];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rt_valid[lane] <= 1'b0;
      end else begin
        rt_valid[lane] <= |returning;
      end
    end

    always_ff @(posedge clk) begin
      rt[lane] <= selected;
    end

    // fixed latency after the pop keeps every lane in order
    always_ff @(posedge clk) begin
      if (rst) begin
        pop_history <= '0;
      end else begin
        pop_history <= {pop_history[2:0], lk_pop[lane]};
      end
    end

    assert property (@(posedge clk) !checking || (returning & (returning - 16'd1)) == '0);
    assert property (@(posedge clk) !checking || rt_valid[lane] == pop_history[3]);
  end

endmodule
