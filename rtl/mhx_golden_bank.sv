module mhx_golden_bank
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // initialization writes zero to one word per cycle
  input  logic clear,
  input  logic [6:0] clear_word,

  // from the crossbar arbiter, registered here; slot is {word, half}, operand is the writer of an
  // issued write or the version of a completed one
  input  logic lookup_valid,
  input  logic [1:0] lookup_op,
  input  logic [7:0] lookup_slot,
  input  logic [VER_W-1:0] lookup_operand,
  input  logic [2:0] lookup_lane,

  // one-hot lane of the entry in the output register
  output logic [LANES-1:0] result_select,
  output mhx_entry_t result_entry
);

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

  logic read_valid;
  logic [1:0] read_op;
  logic [7:0] read_slot;
  logic [VER_W-1:0] read_operand;
  logic [2:0] read_lane;

  logic fetch_valid;
  logic [1:0] fetch_op;
  logic [7:0] fetch_slot;
  logic [VER_W-1:0] fetch_operand;
  logic [2:0] fetch_lane;
  logic fetch_far;
  logic fetch_farthest;

  logic modify_valid;
  logic [1:0] modify_op;
  logic [7:0] modify_slot;
  logic [VER_W-1:0] modify_operand;
  logic [VER_W-DIST_W-1:0] modify_high_next;
  logic [DIST_W+1:0] modify_negated;
  logic [2:0] modify_lane;
  logic modify_near;
  mhx_entry_t modify_stored;

  logic result_write;
  logic [7:0] result_slot;
  mhx_entry_t written_entry;

  logic [63:0] sram_data;
  mhx_entry_t current;
  mhx_entry_t next_entry;
  logic [DIST_W:0] low_difference;
  logic [DIST_W+1:0] partial_sum;
  logic [DIST_W:0] partial_carry;
  logic [DIST_W+1:0] shortfall;
  logic high_equal;
  logic lower;

  logic write_enable;
  logic [6:0] write_word;
  mhx_entry_t write_entry;
  logic [63:0] write_mask;

  // input register and sram read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_op <= lookup_op;
    read_slot <= lookup_slot;
    read_operand <= lookup_operand;
    read_lane <= lookup_lane;
  end

  mhx_sram_128x64 u_sram (
    .clk(clk),
    .read_enable(read_valid),
    .read_addr(read_slot[7:1]),
    .read_data(sram_data),
    .write_enable(write_enable),
    .write_addr(write_word),
    .write_data({write_entry, write_entry}),
    .write_mask(write_mask)
  );

  // sram data goes straight into a register; the three lookups ahead write at or after this sram read,
  // so their entries are forwarded from the output register and the one behind it when they hit the
  // same half-word, the nearest first
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_op <= read_op;
    fetch_slot <= read_slot;
    fetch_operand <= read_operand;
    fetch_lane <= read_lane;
    fetch_far <= modify_valid && (modify_slot == read_slot);
    fetch_farthest <= result_write && (result_slot == read_slot);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    modify_op <= fetch_op;
    modify_slot <= fetch_slot;
    modify_operand <= fetch_operand;
    modify_high_next <= fetch_operand[VER_W-1:DIST_W] + 1'b1;
    modify_negated <= -{2'b00, fetch_operand[DIST_W-1:0]};
    modify_lane <= fetch_lane;
    modify_near <= modify_valid && (modify_slot == fetch_slot);
    if (fetch_far) begin
      modify_stored <= result_entry;
    end else if (fetch_farthest) begin
      modify_stored <= written_entry;
    end else if (fetch_slot[0]) begin
      modify_stored <= sram_data[63:32];
    end else begin
      modify_stored <= sram_data[31:0];
    end
  end

  // modify
  assign current = modify_near ? result_entry : modify_stored;

  // a completed write lowers the distance to v - w only below 256, so just the low byte is
  // subtracted; the borrow picks whether the upper bits of v must equal those of w or of w + 256,
  // and the top two bits of v - w - d, read one way for each borrow, decide the minimum
  assign low_difference = {1'b0, current.version[DIST_W-1:0]} - {1'b0, modify_operand[DIST_W-1:0]};

  // v - w - d as one carry-save row and one adder, with -w registered ahead
  assign partial_sum = {2'b00, current.version[DIST_W-1:0]} ^ modify_negated ^ {2'b11, ~current.distance};
  assign partial_carry = ({1'b0, current.version[DIST_W-1:0]} & modify_negated[DIST_W:0])
                       | ({1'b0, current.version[DIST_W-1:0]} & {1'b1, ~current.distance})
                       | (modify_negated[DIST_W:0] & {1'b1, ~current.distance});
  assign shortfall = partial_sum + {partial_carry, 1'b1};

  always_comb begin
    if (low_difference[DIST_W]) begin
      high_equal = (current.version[VER_W-1:DIST_W] == modify_high_next);
      lower = high_equal && shortfall[DIST_W+1] && !shortfall[DIST_W];
    end else begin
      high_equal = (current.version[VER_W-1:DIST_W] == modify_operand[VER_W-1:DIST_W]);
      lower = high_equal && shortfall[DIST_W+1];
    end
  end

  always_comb begin
    next_entry = current;
    case (modify_op)
      OP_ISSUE_WRITE: begin
        next_entry.version = current.version + VER_W'(1);
        next_entry.writer = modify_operand[HOST_W-1:0];
        if (current.distance != 8'hFF) begin
          next_entry.distance = current.distance + 8'd1;
        end
      end
      OP_DONE_WRITE: begin
        if (lower) begin
          next_entry.distance = low_difference[DIST_W-1:0];
        end
      end
      default: begin
      end
    endcase
  end

  // output register, which also drives the sram write
  always_ff @(posedge clk) begin
    if (rst) begin
      result_select <= '0;
      result_write <= 1'b0;
    end else begin
      result_select <= modify_valid ? (LANES'(1) << modify_lane) : '0;
      result_write <= modify_valid && !modify_op[0];
    end
  end

  always_ff @(posedge clk) begin
    result_slot <= modify_slot;
    result_entry <= next_entry;
    written_entry <= result_entry;
  end

  // write back, initialization first
  always_comb begin
    if (clear) begin
      write_enable = 1'b1;
      write_word = clear_word;
      write_entry = '0;
      write_mask = {64{1'b1}};
    end else begin
      write_enable = result_write;
      write_word = result_slot[7:1];
      write_entry = result_entry;
      write_mask = result_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // the crossbar holds every lane while the image is cleared
  assert property (@(posedge clk) !checking || !clear || !lookup_valid);

endmodule
