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
  input  logic [1:0][2:0] lookup_host,
  output logic [1:0][1:0] result,
  output logic [1:0][CT_ID_W-1:0] entry,
  output logic [1:0] full,

  // completions and time-outs of both ports
  input  logic [1:0] release_valid,
  input  logic [1:0][CT_ID_W-1:0] release_entry,
  input  logic [1:0] fail_valid,
  input  logic [1:0][CT_ID_W-1:0] fail_entry,

  // a line held for a host that stops running is given up
  input  logic [7:0] host_run,

  // writes of a port dropped by the initialization, since every tag of the port is quarantined
  input  logic [1:0] drop,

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
  // A held entry has no write in flight: its line was released while another host waited, and only that host's
  // write is accepted into it. The claim equals the owner when no other host waits.
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] failed;
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0][LINE_W-1:0] line;
  logic [DEPTH-1:0][2:0] owner;
  logic [DEPTH-1:0][2:0] claim;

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

  // the entry that each lookup hits, and a held entry that it claims
  logic [1:0][DEPTH-1:0] hit_entry;
  logic [1:0][DEPTH-1:0] held_for;
  logic [1:0] hit_live;
  logic [1:0] take_held;
  logic [1:0][CT_ID_W-1:0] hit_id;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      hit_entry[p] = match[p] & valid;
      for (int e = 0; e < DEPTH; e++) begin
        held_for[p][e] = held[e] & (claim[e] == lookup_host[p]);
      end
      hit_live[p] = |(hit_entry[p] & ~failed & ~held);
      take_held[p] = lookup_valid[p] & !dead & (|(match[p] & held_for[p]));
      hit_id[p] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (hit_entry[p][e]) begin
          hit_id[p] = hit_id[p] | CT_ID_W'(e);
        end
      end
    end
  end

  // claims
  // A host that retries on a live entry claims its line when it comes sooner after the owner in host order than
  // the present claimant. Each release then hands the line on by at least one host, so a waiting write is
  // accepted within seven releases, and at the first when two hosts contend. The claim is decided in the cycle
  // after the lookup, from registered copies, to keep it off the compare path.
  logic [1:0] retried;
  logic [1:0][DEPTH-1:0] retried_entry;
  logic [1:0][2:0] retried_host;

  always_ff @(posedge clk) begin
    if (rst) begin
      retried <= '0;
    end else begin
      retried <= lookup_valid & {2{!dead}} & hit_live;
    end
  end

  always_ff @(posedge clk) begin
    retried_entry <= hit_entry;
    retried_host <= lookup_host;
  end

  logic [1:0] still_live;
  logic [1:0][2:0] retried_owner;
  logic [1:0][2:0] retried_claim;
  logic [1:0][2:0] distance;
  logic [1:0][2:0] claim_distance;
  logic [1:0] sooner;
  logic [1:0] claims;
  logic same_entry;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      still_live[p] = |(retried_entry[p] & valid & ~failed & ~held);
      retried_owner[p] = '0;
      retried_claim[p] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (retried_entry[p][e]) begin
          retried_owner[p] = retried_owner[p] | owner[e];
          retried_claim[p] = retried_claim[p] | claim[e];
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_claim
    assign distance[p] = retried_host[p] - retried_owner[p];
    assign claim_distance[p] = retried_claim[p] - retried_owner[p];
    assign sooner[p] = retried[p] & still_live[p] & (distance[p] != 3'd0)
                       & ((claim_distance[p] == 3'd0) | (distance[p] < claim_distance[p]));
  end

  // both ports may claim one entry in a cycle, and the one sooner after the owner keeps it
  assign same_entry = (retried_entry[0] & retried_entry[1]) != '0;
  assign claims[0] = sooner[0] & !(same_entry & sooner[1] & (distance[1] < distance[0]));
  assign claims[1] = sooner[1] & !(same_entry & claims[0]);

  // tie between two lookups of one free line
  logic [1:0] lose;

  assign lose[0] = same_line & winner;
  assign lose[1] = same_line & !winner;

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

  // the last free entry goes to the tie winner when both ports need one
  logic [1:0] need;
  logic contest;

  for (genvar p = 0; p < 2; p++) begin : g_need
    assign need[p] = lookup_valid[p] & !dead & !hit[p] & !lose[p];
  end

  assign single_to_second = need[1] & (!need[0] | winner);
  assign has_slot[0] = free_two | (single & !single_to_second);
  assign has_slot[1] = free_two | (single & single_to_second);

  // decision
  logic [1:0] eligible;
  logic [1:0] skip;
  logic [1:0] accept;
  logic [1:0] no_room;

  for (genvar p = 0; p < 2; p++) begin : g_decide
    assign eligible[p] = lookup_valid[p] & !dead & !lose[p];
    assign skip[p] = lookup_valid[p] & (dead | hit_failed[p]);
    assign accept[p] = take_held[p] | (eligible[p] & has_slot[p] & !hit[p]);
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
  logic [DEPTH-1:0] insert_first;
  logic [DEPTH-1:0] insert_second;
  logic [DEPTH-1:0] retake_first;
  logic [DEPTH-1:0] retake_second;
  logic [DEPTH-1:0] claimed;
  logic [DEPTH-1:0] claiming;
  logic [DEPTH-1:0] hold;
  logic [DEPTH-1:0] give_up;
  logic [DEPTH-1:0] discard;

  assign insert_first = write_first & {DEPTH{accept[0] & !take_held[0]}};
  assign insert_second = write_second & {DEPTH{accept[1] & !take_held[1]}};
  assign insert = insert_first | insert_second;
  assign retake_first = match[0] & held_for[0] & {DEPTH{take_held[0]}};
  assign retake_second = match[1] & held_for[1] & {DEPTH{take_held[1]}};
  assign failed_next = valid & ~release_hit & (failed | fail_hit);

  // a released line stays held for its claimant, unless the write in flight had timed out
  for (genvar e = 0; e < DEPTH; e++) begin : g_hold
    assign claimed[e] = claim[e] != owner[e];
    assign claiming[e] = (claims[0] & retried_entry[0][e]) | (claims[1] & retried_entry[1][e]);
    assign hold[e] = release_hit[e] & (claimed[e] | claiming[e]) & !failed[e] & !fail_hit[e];
    assign give_up[e] = held[e] & !host_run[claim[e]] & !retake_first[e] & !retake_second[e];
    assign discard[e] = valid[e] & !failed[e] & !held[e] & drop[owner[e][2]];
  end

  // the tie passes only when it decided which port took an entry
  assign contest = (&lookup_valid) & !dead & !hit[0] & !hit[1] & (same_line | single);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      failed <= '0;
      held <= '0;
      winner <= 1'b0;
      dead <= 1'b0;
    end else begin
      valid <= (valid & ~((release_hit & ~hold) | give_up | discard)) | insert;
      failed <= failed_next;
      held <= (held & ~give_up & ~retake_first & ~retake_second) | hold;
      winner <= winner ^ (contest & (accept[0] | accept[1]));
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

    // owner and claim: a new write owns its entry with no claim, a claim hands the entry over at the release
    always_ff @(posedge clk) begin
      if (insert_first[e] | retake_first[e]) begin
        owner[e] <= lookup_host[0];
        claim[e] <= lookup_host[0];
      end else if (insert_second[e] | retake_second[e]) begin
        owner[e] <= lookup_host[1];
        claim[e] <= lookup_host[1];
      end else if (fail_hit[e]) begin
        claim[e] <= owner[e];
      end else if (claims[0] & retried_entry[0][e]) begin
        claim[e] <= retried_host[0];
      end else if (claims[1] & retried_entry[1][e]) begin
        claim[e] <= retried_host[1];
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
      entry[p] <= take_held[p] ? hit_id[p] : slot_id[p];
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
  assert property (@(posedge clk) !checking || (release_hit & held) == '0);
  assert property (@(posedge clk) !checking || (fail_hit & held) == '0);
  assert property (@(posedge clk) !checking || (held & ~valid) == '0);
  assert property (@(posedge clk) !checking || (write_first & write_second) == '0);

endmodule
