module mhx_tag_tracker
  import mhx_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst,

  // allocation at the M2S header
  output logic free_valid,
  output logic [TAG_W-1:0] free_tag,
  output logic [EPOCH_W-1:0] free_epoch,
  input  logic alloc,
  input  logic alloc_read,
  input  mhx_record_t alloc_record,

  // response screen
  input  logic [TAG_W-1:0] query_tag,
  output logic query_outstanding,
  output logic query_read,
  output logic [EPOCH_W-1:0] query_epoch,

  // record read and release
  input  logic read_valid,
  input  logic [TAG_W-1:0] read_tag,
  output mhx_record_t read_record,

  // time-out
  input  logic epoch_tick,
  output logic timeout_valid,
  output logic [TAG_W-1:0] timeout_tag,
  input  logic timeout_take,

  output logic idle,
  output logic spent
);

  localparam int TAGS = 1 << TAG_W;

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

  // record bits 91:64 go to the upper macro
  localparam int HIGH_W = 28;

  // lowest set bit as {found, index}, built as a binary tree
  function automatic logic [TAG_W:0] lowest_set(input logic [TAGS-1:0] bits);
    logic [TAGS-1:0] found;
    logic [TAGS-1:0][TAG_W-1:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < TAG_W; level++) begin
      for (int i = 0; i < (TAGS >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | (TAG_W'(1) << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  logic [TAGS-1:0] outstanding;
  logic [TAGS-1:0] kind_read;
  logic [TAGS-1:0][EPOCH_W-1:0] epoch;
  logic [TAGS-1:0][1:0] age;

  logic [TAGS-1:0] quarantined;
  logic [TAGS-1:0] alloc_hit;
  logic [TAGS-1:0] release_hit;
  logic [TAGS-1:0] take_hit;
  logic [TAGS-1:0] outstanding_next;

  always_comb begin
    alloc_hit = '0;
    release_hit = '0;
    take_hit = '0;
    alloc_hit[free_tag] = alloc;
    release_hit[read_tag] = read_valid;
    take_hit[timeout_tag] = timeout_take;
  end

  assign outstanding_next = (outstanding & ~release_hit & ~take_hit) | alloc_hit;

  // per-tag state
  // A tag that is not outstanding keeps age 3 only after its time-out was taken, so that age marks
  // the quarantine. A release clears the age.
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      epoch <= '0;
      age <= '0;
    end else begin
      outstanding <= outstanding_next;
      for (int i = 0; i < TAGS; i++) begin
        if (release_hit[i] || take_hit[i]) begin
          epoch[i] <= epoch[i] + EPOCH_W'(1);
        end
        if (alloc_hit[i] || release_hit[i]) begin
          age[i] <= 2'd0;
        end else if (epoch_tick && outstanding[i] && age[i] != 2'd3) begin
          age[i] <= age[i] + 2'd1;
        end
      end
    end
  end

  // kind is read only while the tag is outstanding, and the allocation sets it, so it needs no reset
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (alloc_hit[i]) begin
        kind_read[i] <= alloc_read;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      quarantined[i] = !outstanding[i] && age[i] == 2'd3;
    end
  end

  // free tag for the next cycle
  // The tag named now is excluded when it is taken, and tags released in this cycle are seen one cycle
  // later, so the named tag is always free when alloc uses it.
  logic [TAGS-1:0] free_candidates;
  logic [TAG_W:0] free_next;

  assign free_candidates = ~outstanding & ~quarantined & ~alloc_hit;
  assign free_next = lowest_set(free_candidates);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
      free_tag <= '0;
    end else begin
      free_valid <= free_next[TAG_W];
      free_tag <= free_next[TAG_W-1:0];
    end
  end

  assign free_epoch = epoch[free_tag];

  // time-out selection
  logic [TAGS-1:0] expired;
  logic [TAG_W:0] expired_next;

  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      expired[i] = outstanding[i] && age[i] == 2'd3 && !release_hit[i] && !take_hit[i];
    end
  end

  assign expired_next = lowest_set(expired);

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_valid <= 1'b0;
      timeout_tag <= '0;
    end else begin
      timeout_valid <= expired_next[TAG_W];
      timeout_tag <= expired_next[TAG_W-1:0];
    end
  end

  // response screen
  assign query_outstanding = outstanding[query_tag];
  assign query_read = kind_read[query_tag];
  assign query_epoch = epoch[query_tag];

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= outstanding_next == '0;
    end
  end

  // every tag quarantined: only a core reset gives one back
  assign spent = &quarantined;

  // record rows
  logic [63:0] read_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0] read_row;

  assign read_row = timeout_take ? timeout_tag : read_tag;

  mhx_sram_128x64 u_sram_lo (
    .clk(clk),
    .read_enable(read_valid | timeout_take),
    .read_addr(read_row),
    .read_data(read_low),
    .write_enable(alloc),
    .write_addr(free_tag),
    .write_data(alloc_record[63:0]),
    .write_mask({64{1'b1}})
  );

  mhx_sram_128x64 u_sram_hi (
    .clk(clk),
    .read_enable(read_valid | timeout_take),
    .read_addr(read_row),
    .read_data(read_high),
    .write_enable(alloc),
    .write_addr(free_tag),
    .write_data({{(64 - HIGH_W){1'b0}}, alloc_record[64 +: HIGH_W]}),
    .write_mask({{(64 - HIGH_W){1'b0}}, {HIGH_W{1'b1}}})
  );

  // the macro output ends in a flop beside the macro, so the record reaches the checker from a flop
  always_ff @(posedge clk) begin
    read_record <= {read_high[HIGH_W-1:0], read_low};
  end

  // an allocation never names a busy tag, and a release or time-out never names an idle one
  assert property (@(posedge clk) !checking || !alloc || (free_valid && !outstanding[free_tag]));
  assert property (@(posedge clk) !checking || !read_valid || (outstanding[read_tag] && !timeout_take));
  assert property (@(posedge clk) !checking || !timeout_take || (timeout_valid && outstanding[timeout_tag]));

endmodule
