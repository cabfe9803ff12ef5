module mhx_issue_arb
  import mhx_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst,

  // hosts 4*PORT to 4*PORT+3
  input  logic [3:0] host_valid,
  input  mhx_req_t [3:0] host_req,
  output logic [3:0] host_pick,
  output logic [3:0] host_result_valid,
  output logic [1:0] host_result,

  // conflict check in P1
  output logic ct_valid,
  output logic [LINE_W-1:0] ct_line,
  output logic [2:0] ct_host,
  input  logic [1:0] ct_result,
  input  logic [CT_ID_W-1:0] ct_entry,
  input  logic ct_full,

  // golden issue lanes, 0 write and 1 read, six credits each after reset
  output logic [1:0] lk_valid,
  output mhx_lookup_t [1:0] lk,
  input  logic [1:0] lk_pop,
  input  logic [1:0] rt_valid,
  input  mhx_entry_t [1:0] rt,

  // to the link port
  output logic wr_valid,
  input  logic wr_ready,
  output mhx_issue_t wr,
  output logic rd_valid,
  input  logic rd_ready,
  output mhx_issue_t rd,

  // tags of the port all quarantined, and the initialization that drops what waits for them
  input  logic tags_spent,
  input  logic flush,
  output logic dropped,

  output logic idle,
  output logic ev_retry,
  output logic ev_skip,
  output logic ev_full
);

  localparam int CREDITS = 6;

  // release delay and buffer depth
  // An entry is offered RELEASE cycles after its pick, which is the uncontended lookup latency of 9 cycles
  // plus 6 cycles for bank conflicts. A late lookup then leaves the offers in pick order and timing, so it
  // costs no header cycle. A lane holds about RELEASE / 2 entries at full rate, and the rest is backlog.
  localparam int RELEASE = 15;
  localparam int BUFFER_DEPTH = 12;
  localparam int SLOT_W = $clog2(BUFFER_DEPTH);
  localparam int COUNT_W = $clog2(BUFFER_DEPTH + 1);

  // buffer pointer with a phase bit that flips at each wrap
  function automatic logic [SLOT_W:0] advance(input logic [SLOT_W:0] pointer);
    if (pointer[SLOT_W-1:0] == SLOT_W'(BUFFER_DEPTH - 1)) begin
      return {!pointer[SLOT_W], SLOT_W'(0)};
    end
    return pointer + 1'b1;
  endfunction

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

  // lane credits and buffer room, checked at the pick
  logic [1:0][3:0] credit;
  logic [1:0][COUNT_W-1:0] reserved;
  logic [1:0][3:0] credit_next;
  logic [1:0][COUNT_W-1:0] reserved_next;
  logic [1:0] lane_open;

  // request fields that the link port and tracker read, kept once per buffer entry
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [IDX_W-1:0] index;
    logic [1:0] host;
    logic [3:0] mem_opcode;
    logic [2:0] snp_type;
    logic [1:0] meta_field;
    logic [1:0] meta_value;
    logic [3:0] ld_id;
  } entry_t;

  // P1 holds the request until it is written into its lane buffer, P2 only what the lookup needs
  logic p1_valid;
  logic p1_write;
  logic p1_shared_write;
  entry_t p1_entry;
  logic p2_valid;
  logic p2_write;
  logic p2_shared_write;
  logic [1:0] p2_host;
  logic [IDX_W-1:0] p2_index;

  // hosts with a shared write in P1 or P2 wait for its result
  logic [3:0] busy;
  logic [3:0] request;

  for (genvar h = 0; h < 4; h++) begin : g_request
    assign busy[h] = (p1_shared_write & (p1_entry.host == 2'(h))) | (p2_shared_write & (p2_host == 2'(h)));
    assign request[h] = host_valid[h] & !busy[h] & lane_open[host_req[h].is_write ? 0 : 1];
  end

  // kind balance
  // The link port sends one write per two cycles and a header every cycle, so the pick favours the kind
  // picked less often over the last release window, then the kind with fewer entries in the lane buffers,
  // and falls back to the other kind when no host offers it.
  logic prefer_read;
  logic [3:0] offer_write;
  logic [3:0] offer_read;
  logic [3:0] preferred;
  logic [3:0] candidates;
  logic pick_read;

  for (genvar h = 0; h < 4; h++) begin : g_offer
    assign offer_write[h] = request[h] & host_req[h].is_write;
    assign offer_read[h] = request[h] & !host_req[h].is_write;
  end

  assign preferred = prefer_read ? offer_read : offer_write;
  assign candidates = (preferred != '0) ? preferred : request;
  assign pick_read = prefer_read ? (offer_read != '0) : (offer_write == '0);

  // round robin within each kind
  logic [1:0] last_writer;
  logic [1:0] last_reader;
  logic [1:0] last_host;
  logic [3:0] grant;

  assign last_host = pick_read ? last_reader : last_writer;

  always_comb begin
    logic [1:0] candidate;
    logic found;
    grant = '0;
    found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      candidate = last_host + 2'(i);
      if (!found && candidates[candidate]) begin
        grant[candidate] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign host_pick = grant;

  logic picked;
  logic [1:0] picked_host;
  mhx_req_t picked_req;

  always_comb begin
    picked_host = '0;
    picked_req = '0;
    for (int h = 0; h < 4; h++) begin
      if (grant[h]) begin
        picked_host = picked_host | 2'(h);
        picked_req = picked_req | host_req[h];
      end
    end
  end

  assign picked = |grant;

  // a host presents its own id, so the buffer keeps only the low two bits
  assert property (@(posedge clk) !checking || !picked || (picked_req.host == {PORT[0], picked_host}));

  always_ff @(posedge clk) begin
    if (rst) begin
      last_writer <= 2'd3;
      last_reader <= 2'd3;
      p1_valid <= 1'b0;
      p1_shared_write <= 1'b0;
      p2_valid <= 1'b0;
      p2_shared_write <= 1'b0;
    end else begin
      if (picked && picked_req.is_write) begin
        last_writer <= picked_host;
      end
      if (picked && !picked_req.is_write) begin
        last_reader <= picked_host;
      end
      p1_valid <= picked;
      p1_shared_write <= picked & picked_req.is_write & picked_req.shared;
      p2_valid <= p1_valid;
      p2_shared_write <= p1_shared_write;
    end
  end

  always_ff @(posedge clk) begin
    p1_write <= picked_req.is_write;
    p1_entry.line <= picked_req.line;
    p1_entry.index <= picked_req.index;
    p1_entry.host <= picked_host;
    p1_entry.mem_opcode <= picked_req.mem_opcode;
    p1_entry.snp_type <= picked_req.snp_type;
    p1_entry.meta_field <= picked_req.meta_field;
    p1_entry.meta_value <= picked_req.meta_value;
    p1_entry.ld_id <= picked_req.ld_id;
    p2_write <= p1_write;
    p2_host <= p1_entry.host;
    p2_index <= p1_entry.index;
  end

  // conflict check, result registered in the table
  assign ct_valid = p1_shared_write;
  assign ct_line = p1_entry.line;
  assign ct_host = {PORT[0], p1_entry.host};

  logic rejected;
  logic send;

  assign rejected = p2_shared_write & (ct_result != CT_ACCEPT);
  assign send = p2_valid & !rejected;

  for (genvar h = 0; h < 4; h++) begin : g_result
    assign host_result_valid[h] = p2_shared_write & (p2_host == 2'(h));
  end

  assign host_result = ct_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_retry <= 1'b0;
      ev_skip <= 1'b0;
      ev_full <= 1'b0;
    end else begin
      ev_retry <= p2_shared_write & (ct_result == CT_RETRY);
      ev_skip <= p2_shared_write & (ct_result == CT_SKIP);
      ev_full <= p2_shared_write & (ct_result == CT_RETRY) & ct_full;
    end
  end

  // golden lookup in P2
  mhx_lookup_t lookup;

  assign lookup.op = p2_write ? OP_ISSUE_WRITE : OP_ISSUE_READ;
  assign lookup.index = p2_index;
  assign lookup.writer = {PORT[0], p2_host};
  assign lookup.version = '0;
  assign lk_valid[0] = send & p2_write;
  assign lk_valid[1] = send & !p2_write;
  assign lk[0] = lookup;
  assign lk[1] = lookup;

  // per-lane buffers: the request is written from P1 and pushed by its lookup in P2, the version by rt
  logic [1:0] take;
  logic [1:0] leave;
  logic [1:0] give_back;
  logic [1:0] fill;
  logic [1:0][SLOT_W:0] push_pointer;
  logic [1:0][SLOT_W:0] fill_pointer;
  logic [1:0][SLOT_W:0] return_pointer;
  logic [1:0][SLOT_W:0] pop_pointer;
  logic [1:0] ready;
  logic [1:0][COUNT_W-1:0] released;
  logic [1:0] settled;

  // Requests that wait for a tag when every tag of the port is quarantined would hold the initialization off
  // until a core reset, so the pipeline counts as idle once they have all returned from the golden image, and the
  // initialization drops them.
  logic stranded;
  logic drop;

  assign stranded = tags_spent & !p1_valid & !p2_valid & (&settled);
  assign drop = flush & stranded;
  assign dropped = drop;
  entry_t [1:0] head_entry;
  logic [1:0][VER_W-1:0] head_version;

  assign take[0] = picked & picked_req.is_write;
  assign take[1] = picked & !picked_req.is_write;
  assign fill[0] = p1_valid & p1_write;
  assign fill[1] = p1_valid & !p1_write;
  assign leave[0] = wr_valid & wr_ready;
  assign leave[1] = rd_valid & rd_ready;
  assign give_back[0] = rejected;
  assign give_back[1] = 1'b0;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    entry_t entry_store [BUFFER_DEPTH];
    logic [VER_W-1:0] version_store [BUFFER_DEPTH];
    logic [VER_W-1:0] returned;

    // writes carry the new version, reads the snapshot lo
    if (lane == 0) begin : g_write
      assign returned = rt[lane].version;
    end else begin : g_read
      assign returned = rt[lane].version - VER_W'(rt[lane].distance);
    end

    // the slot after this cycle's push; a rejected P2 write leaves its slot to the next request
    assign fill_pointer[lane] = lk_valid[lane] ? advance(push_pointer[lane]) : push_pointer[lane];

    always_ff @(posedge clk) begin
      if (fill[lane]) begin
        entry_store[fill_pointer[lane][SLOT_W-1:0]] <= p1_entry;
      end
      if (rt_valid[lane]) begin
        version_store[return_pointer[lane][SLOT_W-1:0]] <= returned;
      end
    end

    // release delay, counted from the push in P2
    logic [RELEASE-4:0] push_delay;
    logic release_now;

    assign release_now = push_delay[RELEASE-4];

    always_ff @(posedge clk) begin
      if (rst || drop) begin
        push_delay <= '0;
        released[lane] <= '0;
      end else begin
        push_delay <= {push_delay[RELEASE-5:0], lk_valid[lane]};
        released[lane] <= released[lane] + COUNT_W'(release_now) - COUNT_W'(leave[lane]);
      end
    end

    assign ready[lane] = (released[lane] != '0) && (pop_pointer[lane] != return_pointer[lane]);
    assign head_entry[lane] = entry_store[pop_pointer[lane][SLOT_W-1:0]];
    assign head_version[lane] = version_store[pop_pointer[lane][SLOT_W-1:0]];

    // credit and room
    assign credit_next[lane] = credit[lane] - 4'(take[lane]) + 4'(lk_pop[lane]) + 4'(give_back[lane]);
    assign reserved_next[lane] = reserved[lane] + COUNT_W'(take[lane]) - COUNT_W'(leave[lane]) - COUNT_W'(give_back[lane]);

    assign settled[lane] = (credit[lane] == 4'(CREDITS)) && (push_delay == '0) && (return_pointer[lane] == push_pointer[lane]);

    always_ff @(posedge clk) begin
      if (rst || drop) begin
        push_pointer[lane] <= '0;
        return_pointer[lane] <= '0;
        pop_pointer[lane] <= '0;
        credit[lane] <= 4'(CREDITS);
        reserved[lane] <= '0;
        lane_open[lane] <= 1'b1;
      end else begin
        push_pointer[lane] <= fill_pointer[lane];
        if (rt_valid[lane]) begin
          return_pointer[lane] <= advance(return_pointer[lane]);
        end
        if (leave[lane]) begin
          pop_pointer[lane] <= advance(pop_pointer[lane]);
        end
        credit[lane] <= credit_next[lane];
        reserved[lane] <= reserved_next[lane];
        lane_open[lane] <= (credit_next[lane] != '0) & (reserved_next[lane] != COUNT_W'(BUFFER_DEPTH));
      end
    end

    // golden returns never outrun the lookups, and the room count keeps the buffer from overflowing
    assert property (@(posedge clk) !checking || !rt_valid[lane] || (return_pointer[lane] != push_pointer[lane]));
    assert property (@(posedge clk) !checking || !lk_valid[lane] || (push_pointer[lane] != {!pop_pointer[lane][SLOT_W], pop_pointer[lane][SLOT_W-1:0]}));
    assert property (@(posedge clk) !checking || !fill[lane] || (fill_pointer[lane] != {!pop_pointer[lane][SLOT_W], pop_pointer[lane][SLOT_W-1:0]}));
    assert property (@(posedge clk) !checking || credit[lane] <= 4'(CREDITS));
    assert property (@(posedge clk) !checking || !take[lane] || (credit[lane] != '0));
    assert property (@(posedge clk) !checking || (released[lane] <= reserved[lane]));
  end

  // conflict entries of buffered writes
  logic ct_valid_store [BUFFER_DEPTH];
  logic [CT_ID_W-1:0] ct_entry_store [BUFFER_DEPTH];

  always_ff @(posedge clk) begin
    if (lk_valid[0]) begin
      ct_valid_store[push_pointer[0][SLOT_W-1:0]] <= p2_shared_write;
      ct_entry_store[push_pointer[0][SLOT_W-1:0]] <= ct_entry;
    end
  end

  // link port side; the region bit is not kept past P1, and a write is shared exactly when it holds a conflict entry
  mhx_issue_t [1:0] head;

  for (genvar lane = 0; lane < 2; lane++) begin : g_head
    assign head[lane].req.is_write = lane == 0;
    assign head[lane].req.line = head_entry[lane].line;
    assign head[lane].req.index = head_entry[lane].index;
    assign head[lane].req.host = {PORT[0], head_entry[lane].host};
    assign head[lane].req.mem_opcode = head_entry[lane].mem_opcode;
    assign head[lane].req.snp_type = head_entry[lane].snp_type;
    assign head[lane].req.meta_field = head_entry[lane].meta_field;
    assign head[lane].req.meta_value = head_entry[lane].meta_value;
    assign head[lane].req.ld_id = head_entry[lane].ld_id;
    assign head[lane].version = head_version[lane];
  end

  assign head[0].ct_valid = ct_valid_store[pop_pointer[0][SLOT_W-1:0]];
  assign head[0].ct_entry = ct_entry_store[pop_pointer[0][SLOT_W-1:0]];
  assign head[0].req.shared = head[0].ct_valid;
  assign head[1].ct_valid = 1'b0;
  assign head[1].ct_entry = '0;
  assign head[1].req.shared = 1'b0;

  assign wr_valid = ready[0];
  assign wr = head[0];
  assign rd_valid = ready[1];
  assign rd = head[1];

  // kinds picked over the last release window
  // Entries still in flight are not yet offered to the link, and the buffer counts alone let runs of one kind
  // through while the other lane runs dry.
  localparam int WINDOW = RELEASE + 2;
  localparam int BALANCE_W = $clog2(WINDOW + 1) + 1;

  logic [WINDOW-1:0] recent_write;
  logic [WINDOW-1:0] recent_read;
  logic signed [BALANCE_W-1:0] balance;
  logic signed [BALANCE_W-1:0] balance_next;

  assign balance_next = balance + BALANCE_W'(take[0]) - BALANCE_W'(take[1])
                        - BALANCE_W'(recent_write[WINDOW-1]) + BALANCE_W'(recent_read[WINDOW-1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_write <= '0;
      recent_read <= '0;
      balance <= '0;
    end else begin
      recent_write <= {recent_write[WINDOW-2:0], take[0]};
      recent_read <= {recent_read[WINDOW-2:0], take[1]};
      balance <= balance_next;
    end
  end

  // on a tie the kind not picked last goes first
  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_read <= 1'b0;
    end else if (balance_next != '0) begin
      prefer_read <= balance_next > 0;
    end else if (reserved_next[0] != reserved_next[1]) begin
      prefer_read <= reserved_next[0] > reserved_next[1];
    end else if (picked) begin
      prefer_read <= picked_req.is_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= (reserved_next == '0) | (stranded & !picked);
    end
  end

endmodule
