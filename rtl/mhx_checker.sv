module mhx_checker
  import mhx_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int PORT = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic rst,

  input  logic [KEY_W-1:0] key,
  input  logic drain,

  // S2M lanes from the link port
  input  logic hdr_valid,
  input  logic [S2M_HDR_W-1:0] hdr,
  output logic hdr_pop,
  input  logic data_valid,
  input  logic [BEAT_W-1:0] data,
  output logic data_pop,

  // tag tracker
  output logic [TAG_W-1:0] query_tag,
  input  logic query_outstanding,
  input  logic query_read,
  input  logic [EPOCH_W-1:0] query_epoch,
  output logic read_valid,
  output logic [TAG_W-1:0] read_tag,
  input  mhx_record_t read_record,
  input  logic timeout_valid,
  input  logic [TAG_W-1:0] timeout_tag,
  output logic timeout_take,

  // golden completion lanes, 0 write and 1 read, six credits each after reset
  output logic [1:0] lk_valid,
  output mhx_lookup_t [1:0] lk,
  input  logic [1:0] lk_pop,
  input  logic [1:0] rt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  mhx_entry_t [1:0] rt,
  /* verilator lint_on UNUSEDSIGNAL */

  // conflict table
  output logic ct_release,
  output logic [CT_ID_W-1:0] ct_release_entry,
  output logic ct_fail,
  output logic [CT_ID_W-1:0] ct_fail_entry,

  // results
  output logic fail_valid,
  output mhx_fail_t fail,
  output logic ev_write_done,
  output logic ev_read_pass,
  output logic ev_read_unchecked,
  output logic ev_devload,
  output logic ev_dropped,
  output logic idle
);

  localparam int LINES = 4;
  localparam int LINE_PTR_W = 2;
  localparam int CONTEXT_DEPTH = 10;
  localparam int CONTEXT_PTR_W = 4;
  localparam int LANE_CREDITS = 6;

  // response fields carried from the screen to the record check
  typedef struct packed {
    logic drs;
    logic known;
    logic poison;
    logic [3:0] meta;
    logic [3:0] ld_id;
    logic [LINE_W-1:0] line;
    logic [63:0] word0;
    logic match;
  } response_t;

  // read completion waiting for its golden return
  typedef struct packed {
    logic [3:0] code;
    logic [HOST_W-1:0] host;
    logic [TAG_W-1:0] tag;
    logic [LINE_W-1:0] line;
    logic [VER_W-1:0] seen;
    logic [HOST_W-1:0] seen_writer;
    logic [VER_W-1:0] lo;
  } context_t;

  function automatic logic [CONTEXT_PTR_W-1:0] next_slot(input logic [CONTEXT_PTR_W-1:0] slot);
    return (slot == CONTEXT_PTR_W'(CONTEXT_DEPTH - 1)) ? '0 : slot + CONTEXT_PTR_W'(1);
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

  // reservations
  // Lane credits are taken at the screen and come back with lk_pop. A read also holds a context slot
  // from the screen to its verdict.
  logic [3:0] write_credits;
  logic [3:0] read_credits;
  logic [CONTEXT_PTR_W-1:0] read_count;
  logic [3:0] write_lookups;

  // compressed beat queue
  // Each beat is compared in the cycle it arrives, and a line keeps only word 0 and one match bit.
  // The queue holds the eight beats of credit as four lines.
  logic [LINES-1:0][63:0] line_word0;
  logic [LINES-1:0] line_match;
  logic [LINE_PTR_W-1:0] line_write_ptr;
  logic [LINE_PTR_W-1:0] line_read_ptr;
  logic [LINE_PTR_W:0] line_count;
  logic line_half;
  logic line_take;
  logic [3:0] credits_owed;

  // beat compare
  // Unit u checks word u of beat 0 (u = 1 to 3) or word u + 4 of beat 1 against the mix of word 0.
  logic [63:0] compare_word0;
  logic [3:0] word_match;
  logic check_valid;
  logic check_beat;
  logic check_ok;
  logic [LINE_PTR_W-1:0] check_index;

  // Beat 1 compares against the word 0 that beat 0 brought in the cycle before. A copy of it of its own keeps the
  // queue's write pointer and its 4:1 line select out of the compare, the slowest path at sign-off (run route2).
  logic [63:0] beat0_word0;

  assign compare_word0 = line_half ? beat0_word0 : data[63:0];

  // The key is copied into use only when an initialization starts, and an initialization waits for every pipeline
  // to be idle. A copy of it beside the compare, one cycle behind, keeps the wire from the register block out of
  // the compare, the slowest path at sign-off (run route3).
  logic [KEY_W-1:0] key_copy;

  always_ff @(posedge clk) begin
    key_copy <= key;
  end

  for (genvar u = 0; u < 4; u++) begin : g_unit
    logic [63:0] mix_word;

    if (u == 0) begin : g_word0
      assign mix_word = mix_input(compare_word0, key_copy, 3'(u + 4));
    end else begin : g_mix
      assign mix_word = line_half ? mix_input(compare_word0, key_copy, 3'(u + 4)) : mix_input(compare_word0, key_copy, 3'(u));
    end
    assign word_match[u] = mix_round(mix_word) == data[64*u +: 64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_beat <= line_half;
    check_index <= line_write_ptr;
    check_ok <= line_half ? &word_match : &word_match[3:1];
  end

  // queue update
  // A line leaves when its header passes the screen, and its two beat slots are freed one a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      line_write_ptr <= '0;
      line_read_ptr <= '0;
      line_count <= '0;
      line_half <= 1'b0;
      credits_owed <= '0;
    end else begin
      if (data_valid) begin
        line_half <= !line_half;
        line_write_ptr <= line_write_ptr + LINE_PTR_W'(line_half);
      end
      line_read_ptr <= line_read_ptr + LINE_PTR_W'(line_take);
      line_count <= line_count + (LINE_PTR_W + 1)'(data_valid && !line_half) - (LINE_PTR_W + 1)'(line_take);
      credits_owed <= credits_owed + {2'd0, line_take, 1'b0} - 4'(data_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && !line_half) begin
      line_word0[line_write_ptr] <= data[63:0];
      beat0_word0 <= data[63:0];
    end
    if (check_valid) begin
      line_match[check_index] <= check_ok && (!check_beat || line_match[check_index]);
    end
  end

  assign data_pop = line_take || credits_owed != '0;

  // header stage
  logic a_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [S2M_HDR_W-1:0] a_hdr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic a_drs;
  logic a_line_ready;
  logic a_lane_ready;
  logic a_advance;
  logic a_reserve;
  logic a_check_head;
  logic a_match;
  logic a_wait;

  // The last beat of a line may arrive in the cycle its header passes, and its compare result then
  // joins one stage later.
  assign a_drs = a_hdr[0];
  assign a_line_ready = line_count > (LINE_PTR_W + 1)'(1)
                        || (line_count == (LINE_PTR_W + 1)'(1) && (!line_half || data_valid));
  assign a_lane_ready = a_drs ? (read_credits != '0 && read_count != CONTEXT_PTR_W'(CONTEXT_DEPTH))
                              : write_credits != '0;
  assign a_advance = a_valid && (!a_drs || a_line_ready) && (drain || a_lane_ready);
  assign a_reserve = a_advance && !drain;
  assign line_take = a_advance && a_drs;
  assign hdr_pop = hdr_valid && (!a_valid || a_advance);

  assign a_check_head = check_valid && check_index == line_read_ptr;
  assign a_match = a_check_head ? (check_ok && (!check_beat || line_match[line_read_ptr])) : line_match[line_read_ptr];
  assign a_wait = line_half && line_count == (LINE_PTR_W + 1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else if (hdr_pop) begin
      a_valid <= 1'b1;
    end else if (a_advance) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_pop) begin
      a_hdr <= hdr;
    end
  end

  // response screen
  // The release of the screen stage is written to the tracker at the end of this cycle, so a response
  // for the same tag right behind it is compared against that release here.
  logic b_valid;
  logic b_accept_ok;
  logic b_wait;
  logic [TAG_W-1:0] b_tag;
  response_t b_response;
  logic b_accept;
  logic b_release;
  logic a_behind_release;
  logic a_known;
  logic a_kind_ok;

  assign query_tag = a_hdr[14:8];
  assign a_behind_release = b_release && read_tag == a_hdr[14:8];
  assign a_known = query_outstanding && !a_behind_release && query_epoch == a_hdr[16:15];
  assign a_kind_ok = query_read == a_drs && a_hdr[3:1] == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      ev_dropped <= 1'b0;
      ev_devload <= 1'b0;
    end else begin
      b_valid <= a_reserve;
      ev_dropped <= a_advance && drain;
      ev_devload <= a_reserve && a_hdr[23];
    end
  end

  always_ff @(posedge clk) begin
    b_accept_ok <= a_known && a_kind_ok;
    b_wait <= a_wait;
    b_tag <= a_hdr[14:8];
    b_response.drs <= a_drs;
    b_response.known <= a_known;
    b_response.poison <= a_hdr[17];
    b_response.meta <= a_hdr[7:4];
    b_response.ld_id <= a_hdr[21:18];
    b_response.line <= a_hdr[63:24];
    b_response.word0 <= line_word0[line_read_ptr];
    b_response.match <= a_match;
  end

  // release or time-out
  assign b_accept = b_valid && b_accept_ok;
  assign timeout_take = !b_valid && !drain && timeout_valid;
  assign read_valid = b_accept;
  assign b_release = b_accept || timeout_take;
  assign read_tag = timeout_take ? timeout_tag : b_tag;

  // record wait
  // The record leaves the tracker from a flop two cycles after the release, and the checks and the
  // golden lookup both read it there.
  logic r_valid;
  logic r_accept;
  logic r_timeout;
  logic [TAG_W-1:0] r_tag;
  response_t r_response;
  logic s_valid;
  logic s_accept;
  logic s_timeout;
  logic [TAG_W-1:0] s_tag;
  response_t s_response;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
      r_accept <= 1'b0;
      r_timeout <= 1'b0;
      s_valid <= 1'b0;
      s_accept <= 1'b0;
      s_timeout <= 1'b0;
    end else begin
      r_valid <= b_valid || timeout_take;
      r_accept <= b_accept;
      r_timeout <= timeout_take;
      s_valid <= r_valid;
      s_accept <= r_accept;
      s_timeout <= r_timeout;
    end
  end

  // a beat 1 that came with its header is compared by now
  response_t b_checked;

  always_comb begin
    b_checked = b_response;
    b_checked.match = b_response.match && (!b_wait || check_ok);
  end

  always_ff @(posedge clk) begin
    r_tag <= read_tag;
    r_response <= b_checked;
    s_tag <= r_tag;
    s_response <= r_response;
  end

  // record check
  logic s_read;
  logic s_event;
  logic s_field_bad;
  logic [3:0] s_read_code;
  mhx_fail_t s_report;
  context_t s_context;

  assign s_read = s_accept && s_response.drs;
  assign s_event = s_valid && !s_read;
  assign s_field_bad = s_response.meta != {read_record.meta_value, read_record.meta_field}
                       || s_response.ld_id != read_record.ld_id || s_response.line != read_record.line;

  // failure known before the golden lookup, lowest code first
  // A checked read keeps FAIL_DATA here, and the verdict puts stale and writer failures in front of the rest.
  always_comb begin
    s_read_code = 4'd0;
    if (read_record.version == '0) begin
      s_read_code = s_field_bad ? FAIL_FIELD : 4'd0;
    end else if (!s_response.match) begin
      s_read_code = FAIL_DATA;
    end else if (s_response.word0[39:0] != read_record.line) begin
      s_read_code = FAIL_ADDRESS;
    end else if (s_response.poison) begin
      s_read_code = FAIL_POISON;
    end else if (s_field_bad) begin
      s_read_code = FAIL_FIELD;
    end
  end

  always_comb begin
    s_context.code = s_read_code;
    s_context.host = read_record.host;
    s_context.tag = s_tag;
    s_context.line = read_record.line;
    s_context.seen = s_response.word0[60:40];
    s_context.seen_writer = s_response.word0[63:61];
    s_context.lo = read_record.version;
  end

  // time-outs, screened-out responses and write completions report without the golden return
  always_comb begin
    s_report = '0;
    s_report.tag = s_tag;
    if (s_timeout) begin
      s_report.code = FAIL_TIMEOUT;
      s_report.host = read_record.host;
      s_report.line = read_record.line;
      s_report.seen = read_record.version;
      s_report.lo = read_record.is_write ? '0 : read_record.version;
    end else if (!s_accept) begin
      s_report.code = s_response.known ? FAIL_KIND : FAIL_UNKNOWN_TAG;
      s_report.line = s_response.line;
      s_report.seen = s_response.drs ? s_response.word0[60:40] : '0;
    end else begin
      s_report.code = (s_field_bad || s_response.poison) ? FAIL_FIELD : 4'd0;
      s_report.host = read_record.host;
      s_report.line = read_record.line;
      s_report.seen = read_record.version;
    end
  end

  // golden lookup and conflict table
  logic [CT_ID_W-1:0] ct_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= '0;
      ct_release <= 1'b0;
      ct_fail <= 1'b0;
    end else begin
      lk_valid <= {r_accept && r_response.drs, r_accept && !r_response.drs};
      ct_release <= s_accept && !s_response.drs && read_record.ct_valid;
      ct_fail <= s_timeout && read_record.is_write && read_record.ct_valid;
    end
  end

  always_ff @(posedge clk) begin
    ct_entry <= read_record.ct_entry;
  end

  assign ct_release_entry = ct_entry;
  assign ct_fail_entry = ct_entry;

  // the lookup fields come from the tracker's record flop, in the cycle lk_valid is high
  always_comb begin
    lk[0].op = OP_DONE_WRITE;
    lk[1].op = OP_DONE_READ;
    for (int lane = 0; lane < 2; lane++) begin
      lk[lane].index = read_record.index;
      lk[lane].writer = read_record.host;
      lk[lane].version = read_record.version;
    end
  end

  // read context FIFO
  // The read lane returns in lookup order, so the return is written beside its context. A report
  // without a return takes the verdict stage first, and the head waits.
  context_t context_store [CONTEXT_DEPTH];
  logic [HOST_W+VER_W-1:0] return_store [CONTEXT_DEPTH];
  logic [CONTEXT_PTR_W-1:0] context_write_ptr;
  logic [CONTEXT_PTR_W-1:0] return_write_ptr;
  logic [CONTEXT_PTR_W-1:0] context_read_ptr;
  logic [CONTEXT_PTR_W-1:0] returned;
  context_t head;
  logic [HOST_W-1:0] head_writer;
  logic [VER_W-1:0] head_hi;
  logic head_take;
  logic b_unreserve_write;
  logic b_unreserve_read;

  assign head = context_store[context_read_ptr];
  assign {head_writer, head_hi} = return_store[context_read_ptr];
  assign head_take = returned != '0 && !s_event;
  assign b_unreserve_write = b_valid && !b_accept_ok && !b_response.drs;
  assign b_unreserve_read = b_valid && !b_accept_ok && b_response.drs;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_credits <= 4'(LANE_CREDITS);
      read_credits <= 4'(LANE_CREDITS);
      read_count <= '0;
      write_lookups <= '0;
      context_write_ptr <= '0;
      return_write_ptr <= '0;
      context_read_ptr <= '0;
      returned <= '0;
    end else begin
      write_credits <= write_credits - 4'(a_reserve && !a_drs) + 4'(b_unreserve_write) + 4'(lk_pop[0]);
      read_credits <= read_credits - 4'(a_reserve && a_drs) + 4'(b_unreserve_read) + 4'(lk_pop[1]);
      read_count <= read_count + CONTEXT_PTR_W'(a_reserve && a_drs) - CONTEXT_PTR_W'(b_unreserve_read)
                    - CONTEXT_PTR_W'(head_take);
      write_lookups <= write_lookups + 4'(lk_valid[0]) - 4'(rt_valid[0]);
      if (s_read) begin
        context_write_ptr <= next_slot(context_write_ptr);
      end
      if (rt_valid[1]) begin
        return_write_ptr <= next_slot(return_write_ptr);
      end
      if (head_take) begin
        context_read_ptr <= next_slot(context_read_ptr);
      end
      returned <= returned + CONTEXT_PTR_W'(rt_valid[1]) - CONTEXT_PTR_W'(head_take);
    end
  end

  always_ff @(posedge clk) begin
    if (s_read) begin
      context_store[context_write_ptr] <= s_context;
    end
    if (rt_valid[1]) begin
      return_store[return_write_ptr] <= {rt[1].writer, rt[1].version};
    end
  end

  // verdict, first stage
  logic v_valid;
  logic v_read;
  logic v_write;
  logic v_unchecked;
  logic v_writer_bad;
  logic [VER_W-1:0] v_hi_minus_lo;
  logic [VER_W-1:0] v_seen_minus_lo;
  mhx_fail_t v_report;

  always_ff @(posedge clk) begin
    if (rst) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= s_event || head_take;
    end
  end

  always_ff @(posedge clk) begin
    v_read <= !s_event;
    v_write <= s_event && s_accept;
    if (s_event) begin
      v_report <= s_report;
    end else begin
      v_report <= {head.code, head.host, head.tag, head.line, head.seen, head.lo, head_hi};
    end
    v_unchecked <= head.lo == '0;
    v_hi_minus_lo <= head_hi - head.lo;
    v_seen_minus_lo <= head.seen - head.lo;
    v_writer_bad <= head.seen == head_hi && head.seen_writer != head_writer;
  end

  // verdict, second stage
  // a read whose lo is 0 is unchecked
  logic checked_read;
  logic stale;
  logic [3:0] code;

  assign checked_read = v_read && !v_unchecked;
  assign stale = v_seen_minus_lo > v_hi_minus_lo;

  always_comb begin
    code = v_report.code;
    if (checked_read && code != FAIL_DATA) begin
      if (stale) begin
        code = FAIL_STALE;
      end else if (v_writer_bad) begin
        code = FAIL_WRITER;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_valid <= 1'b0;
      ev_write_done <= 1'b0;
      ev_read_pass <= 1'b0;
      ev_read_unchecked <= 1'b0;
    end else begin
      fail_valid <= v_valid && code != 4'd0;
      ev_write_done <= v_valid && v_write && code == 4'd0;
      ev_read_pass <= v_valid && checked_read && code == 4'd0;
      ev_read_unchecked <= v_valid && v_read && v_unchecked && code == 4'd0;
    end
  end

  mhx_fail_t report;

  always_comb begin
    report = v_report;
    report.code = code;
    report.hi = checked_read ? v_report.hi : '0;
  end

  always_ff @(posedge clk) begin
    fail <= report;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !a_valid && !b_valid && !r_valid && !s_valid && !v_valid && read_count == '0 && write_lookups == '0
              && line_count == '0 && credits_owed == '0;
    end
  end

  // the copy of word 0 equals the queue line that beat 1 completes
  assert property (@(posedge clk) disable iff (!checking)
    !(data_valid && line_half) || (beat0_word0 == line_word0[line_write_ptr]));

  // the controller keeps to its beat credits, and the read lane returns only what was looked up
  assert property (@(posedge clk) disable iff (!checking)
    !(data_valid && !line_half) || (line_count != (LINE_PTR_W + 1)'(LINES)));
  assert property (@(posedge clk) disable iff (!checking)
    !(rt_valid[1]) || (returned != CONTEXT_PTR_W'(CONTEXT_DEPTH)));
  assert property (@(posedge clk) disable iff (!checking) read_count <= CONTEXT_PTR_W'(CONTEXT_DEPTH));

  // a beat is only compared while the key copy equals the key in use
  assert property (@(posedge clk) disable iff (!checking) !data_valid || (key_copy == key));

endmodule
