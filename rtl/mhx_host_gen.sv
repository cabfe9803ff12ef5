module mhx_host_gen
  import mhx_pkg::*;
#(
  parameter int HOST = 0
) (
  input  logic clk,
  input  logic rst,

  input  logic run,
  input  mhx_host_cfg_t cfg,
  input  mhx_window_t private_window,
  input  mhx_window_t shared_window,

  output logic req_valid,
  output mhx_req_t req,
  input  logic pick,
  input  logic result_valid,
  input  logic [1:0] result,

  output logic done
);

  localparam logic [15:0] LFSR_TAPS = 16'hB400;
  localparam logic [15:0] MIX_SEED = 16'hACE1;

  function automatic logic [15:0] lfsr_step(input logic [15:0] value);
    return {1'b0, value[15:1]} ^ (value[0] ? LFSR_TAPS : 16'h0000);
  endfunction

  function automatic logic [11:0] window_mask(input logic [3:0] size_log2);
    logic [11:0] mask;
    for (int i = 0; i < 12; i++) begin
      mask[i] = 4'(i) < size_log2;
    end
    return mask;
  endfunction

  // run edge
  logic run_q;
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  assign start = run & !run_q;

  // seeds
  logic [15:0] address_seed;
  logic [15:0] mix_seed;

  assign address_seed = (cfg.seed == 16'h0000) ? 16'h0001 : cfg.seed;
  assign mix_seed = (cfg.seed == MIX_SEED) ? 16'h0001 : cfg.seed ^ MIX_SEED;

  // stream state
  logic [11:0] private_write_offset;
  logic [11:0] private_read_offset;
  logic [11:0] shared_write_offset;
  logic [11:0] shared_read_offset;
  logic [15:0] address_lfsr;
  logic [15:0] mix_lfsr;
  logic write_turn;

  // planned request
  logic plan_valid;
  logic plan_write;
  logic plan_shared;

  // presented request
  logic loaded;
  logic waiting;
  logic unlimited;
  logic [31:0] remaining;

  // handshake
  logic shared_write;
  logic consume;
  logic last;
  logic take;
  logic plan_load;

  assign shared_write = req.is_write & req.shared;
  assign consume = (pick & !shared_write) | (result_valid & waiting & (result != CT_RETRY));
  assign last = !unlimited & (remaining == 32'd1);
  assign take = run & !done & plan_valid & (!loaded | (consume & !last));
  assign plan_load = run & !done & (!plan_valid | take);

  // kind of the next plan
  logic choose_write;
  logic choose_shared;

  assign choose_write = cfg.strict_alternation ? write_turn : ({1'b0, mix_lfsr[3:0]} < cfg.write_weight);
  assign choose_shared = {1'b0, mix_lfsr[7:4]} < cfg.shared_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      mix_lfsr <= 16'h0001;
      write_turn <= 1'b1;
      plan_valid <= 1'b0;
      plan_write <= 1'b0;
      plan_shared <= 1'b0;
    end else if (start) begin
      mix_lfsr <= mix_seed;
      write_turn <= 1'b1;
      plan_valid <= 1'b0;
    end else if (plan_load) begin
      mix_lfsr <= lfsr_step(mix_lfsr);
      write_turn <= !choose_write;
      plan_valid <= 1'b1;
      plan_write <= choose_write;
      plan_shared <= choose_shared;
    end
  end

  // offset of the planned request
  logic [11:0] mask;
  logic [11:0] step;
  logic [11:0] counter;
  logic [11:0] counter_next;
  logic [11:0] offset;
  logic lfsr_mode;

  assign mask = window_mask(plan_shared ? shared_window.size_log2 : private_window.size_log2);
  assign lfsr_mode = cfg.mode[1];
  assign step = (cfg.mode == 2'd1) ? cfg.stride : 12'd1;

  always_comb begin
    case ({plan_shared, plan_write})
      2'b00: counter = private_read_offset;
      2'b01: counter = private_write_offset;
      2'b10: counter = shared_read_offset;
      default: counter = shared_write_offset;
    endcase
  end

  assign counter_next = (counter + step) & mask;
  assign offset = lfsr_mode ? (address_lfsr[11:0] & mask) : counter;

  // the offsets step when the request is taken, so the plan holds no offset
  always_ff @(posedge clk) begin
    if (rst) begin
      private_write_offset <= '0;
      private_read_offset <= '0;
      shared_write_offset <= '0;
      shared_read_offset <= '0;
      address_lfsr <= 16'h0001;
    end else if (start) begin
      private_write_offset <= '0;
      private_read_offset <= '0;
      shared_write_offset <= '0;
      shared_read_offset <= '0;
      address_lfsr <= address_seed;
    end else if (take) begin
      if (lfsr_mode) begin
        address_lfsr <= lfsr_step(address_lfsr);
      end else begin
        case ({plan_shared, plan_write})
          2'b00: private_read_offset <= counter_next;
          2'b01: private_write_offset <= counter_next;
          2'b10: shared_read_offset <= counter_next;
          default: shared_write_offset <= counter_next;
        endcase
      end
    end
  end

  // request fields
  logic [LINE_W-1:0] base;
  logic [IDX_W-1:0] index_base;
  mhx_region_ops_t ops;

  assign base = plan_shared ? shared_window.base : private_window.base;
  assign index_base = plan_shared ? shared_window.index_base : private_window.index_base;
  assign ops = plan_shared ? cfg.shared_ops : cfg.private_ops;

  logic request_write;
  logic request_shared;
  logic [LINE_W-1:0] request_line;
  logic [IDX_W-1:0] request_index;
  logic [3:0] request_opcode;
  logic [2:0] request_snp_type;
  logic [1:0] request_meta_field;
  logic [1:0] request_meta_value;
  logic [3:0] request_ld_id;

  always_ff @(posedge clk) begin
    if (take) begin
      request_write <= plan_write;
      request_shared <= plan_shared;
      request_line <= base + LINE_W'(offset);
      request_index <= index_base + offset;
      request_opcode <= plan_write ? ops.write_opcode : ops.read_opcode;
      request_snp_type <= ops.snp_type;
      request_meta_field <= ops.meta_field;
      request_meta_value <= ops.meta_value;
      request_ld_id <= cfg.ld_id;
    end
  end

  assign req.is_write = request_write;
  assign req.shared = request_shared;
  assign req.line = request_line;
  assign req.index = request_index;
  assign req.host = HOST_W'(HOST);
  assign req.mem_opcode = request_opcode;
  assign req.snp_type = request_snp_type;
  assign req.meta_field = request_meta_field;
  assign req.meta_value = request_meta_value;
  assign req.ld_id = request_ld_id;

  // request control
  logic loaded_next;
  logic waiting_next;

  always_comb begin
    loaded_next = loaded;
    if (take) begin
      loaded_next = 1'b1;
    end else if (consume) begin
      loaded_next = 1'b0;
    end
  end

  always_comb begin
    waiting_next = waiting;
    if (pick & shared_write) begin
      waiting_next = 1'b1;
    end else if (result_valid) begin
      waiting_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      waiting <= 1'b0;
      req_valid <= 1'b0;
      unlimited <= 1'b0;
      remaining <= '0;
      done <= 1'b0;
    end else if (start) begin
      loaded <= 1'b0;
      waiting <= 1'b0;
      req_valid <= 1'b0;
      unlimited <= cfg.count == 32'd0;
      remaining <= cfg.count;
      done <= 1'b0;
    end else begin
      loaded <= loaded_next;
      waiting <= waiting_next;
      req_valid <= run & loaded_next & !waiting_next;
      if (consume & !unlimited) begin
        remaining <= remaining - 32'd1;
      end
      if (consume & last) begin
        done <= 1'b1;
      end
    end
  end

endmodule
