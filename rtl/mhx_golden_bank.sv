module mhx_golden_bank
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic init_start,

  // from the crossbar arbiter, registered here; slot is {word, half}, operand is the writer of an
  // issued write or the version of a completed one
  input  logic lookup_valid,
  input  logic [1:0] lookup_op,
  input  logic [7:0] lookup_slot,
  input  logic [VER_W-1:0] lookup_operand,
  input  logic [2:0] lookup_lane,

  output logic result_valid,
  output logic [2:0] result_lane,
  output mhx_entry_t result_entry
);

  logic clearing;
  logic [6:0] clear_word;

  logic read_valid;
  logic [1:0] read_op;
  logic [7:0] read_slot;
  logic [VER_W-1:0] read_operand;
  logic [2:0] read_lane;

  logic data_valid;
  logic [1:0] data_op;
  logic [7:0] data_slot;
  logic [VER_W-1:0] data_operand;
  logic [2:0] data_lane;
  logic data_from_modify;
  logic data_from_result;

  logic modify_valid;
  logic [1:0] modify_op;
  logic [7:0] modify_slot;
  logic [HOST_W-1:0] modify_writer;
  logic [2:0] modify_lane;
  mhx_entry_t modify_old;
  mhx_entry_t modify_new;

  logic [63:0] sram_data;
  mhx_entry_t sram_half;
  mhx_entry_t data_current;

  logic [VER_W-DIST_W-1:0] operand_high_next;
  logic [VER_W-1:0] forwarded;
  logic sram_near;
  logic forwarded_near;
  logic [DIST_W-1:0] sram_difference;
  logic [DIST_W-1:0] forwarded_difference;
  logic near;
  logic [DIST_W-1:0] difference;
  logic modify_near;
  logic [DIST_W-1:0] modify_difference;

  logic write_enable;
  logic [6:0] write_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // initialization
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
      clear_word <= 7'd0;
    end else if (init_start) begin
      clearing <= 1'b1;
      clear_word <= 7'd0;
    end else if (clearing) begin
      clearing <= (clear_word != 7'd127);
      clear_word <= clear_word + 7'd1;
    end
  end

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
    .write_data(write_data),
    .write_mask(write_mask)
  );

  // the two lookups ahead of this one write too late for its sram read, so their entries are
  // forwarded when they hit the same half-word
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_op <= read_op;
    data_slot <= read_slot;
    data_operand <= read_operand;
    data_lane <= read_lane;
    data_from_modify <= data_valid && (data_slot == read_slot);
    data_from_result <= modify_valid && (modify_slot == read_slot);
  end

  // sram data and bypass
  assign sram_half = data_slot[0] ? sram_data[63:32] : sram_data[31:0];

  always_comb begin
    if (data_from_modify) begin
      data_current = modify_new;
    end else if (data_from_result) begin
      data_current = result_entry;
    end else begin
      data_current = sram_half;
    end
  end

  // a completed write takes the version difference from the selected entry a stage early, so only
  // the 8-bit minimum stays in the one-cycle loop; the upper 13 bits are compared, not subtracted,
  // and the sram half gets its own compare to keep the macro output path short
  assign operand_high_next = data_operand[VER_W-1:DIST_W] + 13'd1;
  assign forwarded = data_from_modify ? modify_new.version : result_entry.version;

  always_comb begin
    sram_difference = sram_half.version[DIST_W-1:0] - data_operand[DIST_W-1:0];
    if (sram_half.version[DIST_W-1:0] < data_operand[DIST_W-1:0]) begin
      sram_near = (sram_half.version[VER_W-1:DIST_W] == operand_high_next);
    end else begin
      sram_near = (sram_half.version[VER_W-1:DIST_W] == data_operand[VER_W-1:DIST_W]);
    end
  end

  always_comb begin
    forwarded_difference = forwarded[DIST_W-1:0] - data_operand[DIST_W-1:0];
    if (forwarded[DIST_W-1:0] < data_operand[DIST_W-1:0]) begin
      forwarded_near = (forwarded[VER_W-1:DIST_W] == operand_high_next);
    end else begin
      forwarded_near = (forwarded[VER_W-1:DIST_W] == data_operand[VER_W-1:DIST_W]);
    end
  end

  assign near = (data_from_modify || data_from_result) ? forwarded_near : sram_near;
  assign difference = (data_from_modify || data_from_result) ? forwarded_difference : sram_difference;

  always_ff @(posedge clk) begin
    if (rst) begin
      modify_valid <= 1'b0;
    end else begin
      modify_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    modify_op <= data_op;
    modify_slot <= data_slot;
    modify_writer <= data_operand[HOST_W-1:0];
    modify_lane <= data_lane;
    modify_old <= data_current;
    modify_near <= near;
    modify_difference <= difference;
  end

  // modify

  always_comb begin
    modify_new = modify_old;
    case (modify_op)
      OP_ISSUE_WRITE: begin
        modify_new.version = modify_old.version + VER_W'(1);
        modify_new.writer = modify_writer;
        if (modify_old.distance != 8'hFF) begin
          modify_new.distance = modify_old.distance + 8'd1;
        end
      end
      OP_DONE_WRITE: begin
        if (modify_near && modify_difference < modify_old.distance) begin
          modify_new.distance = modify_difference;
        end
      end
      default: begin
      end
    endcase
  end

  // write back, initialization first
  always_comb begin
    if (clearing) begin
      write_enable = 1'b1;
      write_word = clear_word;
      write_data = 64'd0;
      write_mask = {64{1'b1}};
    end else begin
      write_enable = modify_valid && !modify_op[0];
      write_word = modify_slot[7:1];
      write_data = {modify_new, modify_new};
      write_mask = modify_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= modify_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_lane <= modify_lane;
    result_entry <= modify_new;
  end

  // a new lookup never arrives while the bank is being cleared
  assert property (@(posedge clk) disable iff (rst) clearing |-> !lookup_valid);

endmodule
