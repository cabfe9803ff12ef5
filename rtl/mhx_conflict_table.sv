module mhx_conflict_table
  import mhx_pkg::*;
#(
  parameter int CONFLICT_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,

  // P1 lookups of both ports, decided in the same cycle
  input  logic [1:0] lookup_valid,
  input  logic [1:0][LINE_W-1:0] lookup_line,
  output logic [1:0][1:0] result,
  output logic [1:0][CT_ID_W-1:0] entry,
  output logic [1:0] full,

  // completions and time-outs of both ports
  input  logic [1:0] release_valid,
  input  logic [1:0][CT_ID_W-1:0] release_entry,
  input  logic [1:0] fail_valid,
  input  logic [1:0][CT_ID_W-1:0] fail_entry,

  output logic dead
);

  localparam int DEPTH = CONFLICT_DEPTH;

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

  // entries
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] failed;
  logic [DEPTH-1:0][LINE_W-1:0] line;

  // tie winner, 0 for port 0
  logic winner;

  // line compare
  logic [1:0][DEPTH-1:0] match;
  logic [1:0] hit;
  logic [1:0] hit_failed;
  logic same_line;

  for (genvar p = 0; p < 2; p++) begin : g_compare
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign match[p][e] = line[e] == lookup_line[p];
    end
    assign hit[p] = |(match[p] & valid);
    assign hit_failed[p] = |(match[p] & valid & failed);
  end

  assign same_line = (&lookup_valid) & (lookup_line[0] == lookup_line[1]);

  // free entries, lowest for port 0 and highest for port 1
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] lowest;
  logic [DEPTH-1:0] highest;
  logic free_any;
  logic free_two;
  logic single;
  logic single_to_second;
  logic [1:0] has_slot;

  assign free = ~valid;

  always_comb begin
    logic below;
    logic above;
    below = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      lowest[e] = free[e] & !below;
      below = below | free[e];
    end
    above = 1'b0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      highest[e] = free[e] & !above;
      above = above | free[e];
    end
  end

  assign free_any = |free;
  assign free_two = |(free & ~lowest);
  assign single = free_any & !free_two;

  // the last free entry goes to the tie winner when both ports look up
  assign single_to_second = lookup_valid[1] & (!lookup_valid[0] | winner);
  assign has_slot[0] = free_two | (single & !single_to_second);
  assign has_slot[1] = free_two | (single & single_to_second);

  // decision
  logic [1:0] lose;
  logic [1:0] eligible;
  logic [1:0] skip;
  logic [1:0] accept;
  logic [1:0] no_room;

  assign lose[0] = same_line & winner;
  assign lose[1] = same_line & !winner;

  for (genvar p = 0; p < 2; p++) begin : g_decide
    assign eligible[p] = lookup_valid[p] & !dead & !lose[p];
    assign skip[p] = lookup_valid[p] & (dead | hit_failed[p]);
    assign accept[p] = eligible[p] & has_slot[p] & !hit[p];
    assign no_room[p] = eligible[p] & !has_slot[p] & !hit[p];
  end

  // entry ids
  logic [1:0][CT_ID_W-1:0] slot_id;

  always_comb begin
    slot_id = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (lowest[e]) begin
        slot_id[0] = slot_id[0] | CT_ID_W'(e);
      end
      if (highest[e]) begin
        slot_id[1] = slot_id[1] | CT_ID_W'(e);
      end
    end
  end

  // release and time-out by entry id
  logic [DEPTH-1:0] release_hit;
  logic [DEPTH-1:0] fail_hit;

  for (genvar e = 0; e < DEPTH; e++) begin : g_retire
    assign release_hit[e] = (release_valid[0] & (release_entry[0] == CT_ID_W'(e))) | (release_valid[1] & (release_entry[1] == CT_ID_W'(e)));
    assign fail_hit[e] = (fail_valid[0] & (fail_entry[0] == CT_ID_W'(e))) | (fail_valid[1] & (fail_entry[1] == CT_ID_W'(e)));
  end

  // entry update
  logic [DEPTH-1:0] write_first;
  logic [DEPTH-1:0] write_second;
  logic [DEPTH-1:0] insert;
  logic [DEPTH-1:0] failed_next;

  // a reserved free entry takes its line whether or not the lookup is accepted, so that only the valid bit waits for the decision
  assign write_first = lowest & {DEPTH{lookup_valid[0] & has_slot[0]}};
  assign write_second = highest & {DEPTH{lookup_valid[1] & has_slot[1]}};
  assign insert = (write_first & {DEPTH{accept[0]}}) | (write_second & {DEPTH{accept[1]}});
  assign failed_next = valid & ~release_hit & (failed | fail_hit);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      failed <= '0;
      winner <= 1'b0;
      dead <= 1'b0;
    end else begin
      valid <= (valid & ~release_hit) | insert;
      failed <= failed_next;
      winner <= winner ^ ((&lookup_valid) & (same_line | single));
      dead <= &failed_next;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_line
    always_ff @(posedge clk) begin
      if (write_first[e]) begin
        line[e] <= lookup_line[0];
      end else if (write_second[e]) begin
        line[e] <= lookup_line[1];
      end
    end
  end

  // registered results
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (skip[p]) begin
        result[p] <= CT_SKIP;
      end else if (accept[p]) begin
        result[p] <= CT_ACCEPT;
      end else begin
        result[p] <= CT_RETRY;
      end
      entry[p] <= slot_id[p];
      full[p] <= no_room[p];
    end
  end

  // no two valid entries hold one line
  for (genvar i = 0; i < DEPTH; i++) begin : g_unique
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      assert property (@(posedge clk) !checking || !(valid[i] && valid[j] && (line[i] == line[j])));
    end
  end

  // completions name a valid entry
  for (genvar p = 0; p < 2; p++) begin : g_check
    assert property (@(posedge clk) !checking || !release_valid[p] || (((valid >> release_entry[p]) & DEPTH'(1)) != '0));
    assert property (@(posedge clk) !checking || !fail_valid[p] || (((valid >> fail_entry[p]) & DEPTH'(1)) != '0));
  end

  assert property (@(posedge clk) !checking || !(release_valid[0] && release_valid[1] && (release_entry[0] == release_entry[1])));
  assert property (@(posedge clk) !checking || (write_first & write_second) == '0);

endmodule
