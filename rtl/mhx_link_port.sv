module mhx_link_port
  import mhx_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_link,
  input  logic open,

  // issued requests
  input  logic wr_valid,
  output logic wr_ready,
  input  mhx_issue_t wr,
  input  logic rd_valid,
  output logic rd_ready,
  input  mhx_issue_t rd,

  // tag allocation
  input  logic free_valid,
  input  logic [TAG_W-1:0] free_tag,
  input  logic [EPOCH_W-1:0] free_epoch,
  output logic alloc,
  output logic alloc_read,
  output mhx_record_t alloc_record,

  // pattern expander
  output logic expand_valid,
  output logic expand_beat,
  output logic [63:0] expand_word0,
  input  logic expanded_valid,
  input  logic expanded_beat,
  input  logic [BEAT_W-1:0] expanded_data,

  // M2S channel
  output logic [M2S_HDR_W-1:0] m2s_hdr,
  output logic m2s_hdr_valid,
  output logic [BEAT_W-1:0] m2s_data,
  output logic m2s_data_valid,
  input  logic m2s_hdr_credit,
  input  logic m2s_data_credit,

  // S2M channel
  input  logic [S2M_HDR_W-1:0] s2m_hdr,
  input  logic s2m_hdr_valid,
  input  logic [BEAT_W-1:0] s2m_data,
  input  logic s2m_data_valid,
  output logic s2m_hdr_credit,
  output logic s2m_data_credit,

  // to the checker
  output logic hdr_valid,
  output logic [S2M_HDR_W-1:0] hdr,
  input  logic hdr_pop,
  output logic data_valid,
  output logic [BEAT_W-1:0] data,
  input  logic data_pop,

  output logic ev_write_issued,
  output logic ev_read_issued
);

  localparam int CREDIT_W = 8;
  localparam int HDR_DEPTH = 8;
  localparam int BEAT_CREDITS = 8;
  localparam int HDR_PTR_W = 3;
  localparam int BEAT_PTR_W = 3;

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

  // M2S credits
  logic [CREDIT_W-1:0] hdr_credits;
  logic [CREDIT_W-1:0] data_credits;

  // scheduler
  // A write takes the expander in this cycle and the next one, and it reserves both of its beat
  // credits with the header, so nothing after this point can stall.
  logic beat1_pending;
  logic [63:0] beat1_word0;
  logic last_write;
  logic header_ok;
  logic write_ok;
  logic read_ok;
  logic take_write;
  logic take_read;
  mhx_issue_t issue;

  assign header_ok = open && free_valid && hdr_credits != '0;
  assign write_ok = wr_valid && header_ok && data_credits[CREDIT_W-1:1] != '0 && !beat1_pending;
  assign read_ok = rd_valid && header_ok;
  assign take_write = write_ok && (!read_ok || !last_write);
  assign take_read = read_ok && !take_write;

  assign wr_ready = take_write;
  assign rd_ready = take_read;
  assign issue = take_write ? wr : rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat1_pending <= 1'b0;
      last_write <= 1'b0;
    end else begin
      beat1_pending <= take_write;
      if (take_write || take_read) begin
        last_write <= take_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_link) begin
      hdr_credits <= '0;
      data_credits <= '0;
    end else begin
      hdr_credits <= hdr_credits + CREDIT_W'(m2s_hdr_credit) - CREDIT_W'(alloc);
      data_credits <= data_credits + CREDIT_W'(m2s_data_credit) - (take_write ? CREDIT_W'(2) : CREDIT_W'(0));
    end
  end

  // tag allocation
  assign alloc = take_write || take_read;
  assign alloc_read = take_read;

  always_comb begin
    alloc_record.line = issue.req.line;
    alloc_record.index = issue.req.index;
    alloc_record.host = issue.req.host;
    alloc_record.is_write = take_write;
    alloc_record.version = issue.version;
    alloc_record.ct_valid = issue.ct_valid;
    alloc_record.ct_entry = issue.ct_entry;
    alloc_record.ld_id = issue.req.ld_id;
    alloc_record.meta_field = issue.req.meta_field;
    alloc_record.meta_value = issue.req.meta_value;
  end

  // beats through the expander
  logic [63:0] write_word0;

  assign write_word0 = {wr.req.host, wr.version, wr.req.line};
  assign expand_valid = take_write || beat1_pending;
  assign expand_beat = beat1_pending;
  assign expand_word0 = beat1_pending ? beat1_word0 : write_word0;

  always_ff @(posedge clk) begin
    beat1_word0 <= write_word0;
  end

  // header build
  logic [6:0] sequence_count;
  logic [M2S_HDR_W-1:0] header;

  always_comb begin
    header = '0;
    header[0] = take_write;
    header[4:1] = issue.req.mem_opcode;
    header[7:5] = issue.req.snp_type;
    header[9:8] = issue.req.meta_field;
    header[11:10] = issue.req.meta_value;
    header[20:12] = {free_epoch, free_tag};
    header[23:21] = issue.req.host;
    header[27:24] = issue.req.ld_id;
    header[67:28] = issue.req.line;
    header[88:68] = issue.version;
    header[95:89] = sequence_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_count <= '0;
    end else if (alloc) begin
      sequence_count <= sequence_count + 7'd1;
    end
  end

  // header delay to meet beat 0 out of the expander
  // The beats leave straight from the expander's output flops, which sit with this unit under the pins.
  logic stage_valid;
  logic stage_write;
  logic [M2S_HDR_W-1:0] stage_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      m2s_hdr_valid <= 1'b0;
      ev_write_issued <= 1'b0;
      ev_read_issued <= 1'b0;
    end else begin
      stage_valid <= alloc;
      m2s_hdr_valid <= stage_valid;
      ev_write_issued <= stage_valid && stage_write;
      ev_read_issued <= stage_valid && !stage_write;
    end
  end

  always_ff @(posedge clk) begin
    stage_write <= take_write;
    stage_header <= header;
    m2s_hdr <= stage_header;
  end

  assign m2s_data_valid = expanded_valid;
  assign m2s_data = expanded_data;

  // S2M input registers
  // The beat register is the only beat storage here. The checker takes every beat in the cycle it
  // arrives, and data_pop frees one beat slot.
  logic in_hdr_valid;
  logic [S2M_HDR_W-1:0] in_hdr;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_hdr_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      in_hdr_valid <= s2m_hdr_valid;
      data_valid <= s2m_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_hdr <= s2m_hdr;
    data <= s2m_data;
  end

  // header FIFO
  // A header that finds the FIFO empty is offered at once, so it reaches the screen with its first beat.
  logic [HDR_DEPTH-1:0][S2M_HDR_W-1:0] hdr_store;
  logic [HDR_PTR_W:0] hdr_write_ptr;
  logic [HDR_PTR_W:0] hdr_read_ptr;
  logic hdr_empty;
  logic hdr_bypass;

  assign hdr_empty = hdr_write_ptr == hdr_read_ptr;
  assign hdr_bypass = hdr_empty && hdr_pop;
  assign hdr_valid = in_hdr_valid || !hdr_empty;
  assign hdr = hdr_empty ? in_hdr : hdr_store[hdr_read_ptr[HDR_PTR_W-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_write_ptr <= '0;
      hdr_read_ptr <= '0;
    end else begin
      hdr_write_ptr <= hdr_write_ptr + (HDR_PTR_W + 1)'(in_hdr_valid && !hdr_bypass);
      hdr_read_ptr <= hdr_read_ptr + (HDR_PTR_W + 1)'(hdr_pop && !hdr_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (in_hdr_valid && !hdr_bypass) begin
      hdr_store[hdr_write_ptr[HDR_PTR_W-1:0]] <= in_hdr;
    end
  end

  // S2M credit return
  // The counts start at the header FIFO depth and the beat credit count, so the initial credits go
  // out one a cycle once open rises. A pop goes out in the next cycle when nothing is waiting.
  logic [HDR_PTR_W:0] hdr_return;
  logic [BEAT_PTR_W:0] beat_return;
  logic hdr_return_now;
  logic beat_return_now;

  assign hdr_return_now = open && (hdr_return != '0 || hdr_pop);
  assign beat_return_now = open && (beat_return != '0 || data_pop);

  always_ff @(posedge clk) begin
    if (rst_link) begin
      hdr_return <= (HDR_PTR_W + 1)'(HDR_DEPTH);
      beat_return <= (BEAT_PTR_W + 1)'(BEAT_CREDITS);
      s2m_hdr_credit <= 1'b0;
      s2m_data_credit <= 1'b0;
    end else begin
      hdr_return <= hdr_return + (HDR_PTR_W + 1)'(hdr_pop) - (HDR_PTR_W + 1)'(hdr_return_now);
      beat_return <= beat_return + (BEAT_PTR_W + 1)'(data_pop) - (BEAT_PTR_W + 1)'(beat_return_now);
      s2m_hdr_credit <= hdr_return_now;
      s2m_data_credit <= beat_return_now;
    end
  end

  // the controller keeps to its credits, and the checker pops only what is there
  assert property (@(posedge clk) !checking
    || !(in_hdr_valid && !hdr_bypass) || (hdr_write_ptr - hdr_read_ptr != (HDR_PTR_W + 1)'(HDR_DEPTH)));
  assert property (@(posedge clk) !checking || !hdr_pop || hdr_valid);
  assert property (@(posedge clk) !checking || rst_link || beat_return <= (BEAT_PTR_W + 1)'(BEAT_CREDITS));

  // the expander is a fixed pipe, so beat 0 always leaves with its header
  assert property (@(posedge clk) !checking
    || !(expanded_valid && !expanded_beat) || (m2s_hdr_valid && m2s_hdr[0]));

endmodule
