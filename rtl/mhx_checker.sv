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

  // golden completion lanes, 0 write and 1 read, four credits each after reset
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

  localparam int CONTEXT_DEPTH = 16;
  localparam int CONTEXT_PTR_W = 4;
  localparam int RETURN_DEPTH = 8;
  localparam int RETURN_PTR_W = 3;
  localparam int LANE_CREDITS = 4;

  // one completion event from the screen to the verdict
  typedef struct packed {
    logic write_lookup;
    logic read_lookup;
    logic [3:0] code;
    logic [HOST_W-1:0] host;
    logic [TAG_W-1:0] tag;
    logic [LINE_W-1:0] line;
    logic [VER_W-1:0] seen;
    logic [HOST_W-1:0] seen_writer;
    logic [VER_W-1:0] lo;
  } context_t;

  // reservations, released at the verdict or when the screen drops a response
  logic [CONTEXT_PTR_W:0] context_count;
  logic [2:0] write_credits;
  logic [2:0] read_credits;
  logic [RETURN_PTR_W:0] read_inflight;

  // header stage
  logic a_valid;
  logic [S2M_HDR_W-1:0] a_hdr;
  logic a_drs;
  logic a_lane_ready;
  logic a_beats_ready;
  logic a_advance;
  logic a_reserve;

  // screen stage
  logic b_valid;
  logic [S2M_HDR_W-1:0] b_hdr;
  logic b_known;
  logic b_kind_ok;
  logic [63:0] b_word0;
  logic b_accept;
  logic b_release;
  logic b_unreserve_write;
  logic b_unreserve_read;

  // beat prefetch
  logic beat0_held;
  logic [63:0] word0_held;
  logic pop_beat0;
  logic pop_beat1;

  assign a_drs = a_hdr[0];
  assign a_beats_ready = !a_drs || (beat0_held && data_valid);
  assign a_lane_ready = a_drs ? (read_credits != '0 && read_inflight != (RETURN_PTR_W + 1)'(RETURN_DEPTH))
                              : write_credits != '0;

  // a time-out in the screen stage takes its context entry first
  assign a_advance = a_valid && a_beats_ready
                     && (drain || (a_lane_ready && context_count + (CONTEXT_PTR_W + 1)'(timeout_take)
                                                   < (CONTEXT_PTR_W + 1)'(CONTEXT_DEPTH)));
  assign a_reserve = a_advance && !drain;
  assign hdr_pop = hdr_valid && (!a_valid || a_advance);

  // Beat 0 of the next line is taken as soon as it is at the head, and beat 1 goes with its header,
  // so a read header and the following write completion pass the screen in consecutive cycles.
  assign pop_beat0 = data_valid && !beat0_held;
  assign pop_beat1 = a_advance && a_drs;
  assign data_pop = pop_beat0 || pop_beat1;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      beat0_held <= 1'b0;
    end else begin
      if (hdr_pop) begin
        a_valid <= 1'b1;
      end else if (a_advance) begin
        a_valid <= 1'b0;
      end
      beat0_held <= (beat0_held && !pop_beat1) || pop_beat0;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_pop) begin
      a_hdr <= hdr;
    end
    if (pop_beat0) begin
      word0_held <= data[63:0];
    end
  end

  // response screen
  // The release of the screen stage is written to the tracker at the end of this cycle, so a response
  // for the same tag right behind it is compared against that release here.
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
    b_hdr <= a_hdr;
    b_known <= a_known;
    b_kind_ok <= a_kind_ok;
    b_word0 <= word0_held;
  end

  // release or time-out
  assign b_accept = b_valid && b_known && b_kind_ok;
  assign timeout_take = !b_valid && !drain && timeout_valid
                        && context_count < (CONTEXT_PTR_W + 1)'(CONTEXT_DEPTH);
  assign read_valid = b_accept;
  assign b_release = b_accept || timeout_take;
  assign read_tag = timeout_take ? timeout_tag : b_hdr[14:8];
  assign b_unreserve_write = b_valid && !b_accept && !b_hdr[0];
  assign b_unreserve_read = b_valid && !b_accept && b_hdr[0];

  // beat rebuild
  // Unit u checks word u of beat 0 (u = 1 to 3) and word u + 4 of beat 1 against the mix of word 0.
  // Word 0 of beat 1 is read from word0_held, which the next beat 0 replaces one cycle later at the earliest.
  logic mix_valid;
  logic mix_beat;
  logic [3:0][63:0] mix_data;
  logic [63:0] mix_source;
  logic [3:0] mix_match;
  logic beat0_match;
  logic beat1_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      mix_valid <= 1'b0;
    end else begin
      mix_valid <= data_pop;
    end
  end

  always_ff @(posedge clk) begin
    mix_beat <= pop_beat1;
    mix_data <= data;
  end

  assign mix_source = mix_beat ? word0_held : mix_data[0];

  for (genvar u = 0; u < 4; u++) begin : g_unit
    logic [63:0] mix_word;

    if (u == 0) begin : g_word0
      assign mix_word = mix_input(mix_source, key, 3'(u + 4));
    end else begin : g_mix
      assign mix_word = mix_beat ? mix_input(mix_source, key, 3'(u + 4)) : mix_input(mix_source, key, 3'(u));
    end
    assign mix_match[u] = mix_round(mix_word) == mix_data[u];
  end

  always_ff @(posedge clk) begin
    if (mix_valid && !mix_beat) begin
      beat0_match <= &mix_match[3:1];
    end
    if (mix_valid && mix_beat) begin
      beat1_match <= &mix_match;
    end
  end

  // record wait
  // The record leaves the tracker from a flop two cycles after the release, and the golden lookup goes
  // straight from that flop. The checks use a copy in this unit one cycle later.
  logic r_valid;
  logic r_accept;
  logic r_timeout;
  logic r_known;
  logic r_read;
  logic [TAG_W-1:0] r_tag;
  logic [S2M_HDR_W-1:0] r_hdr;
  logic [63:0] r_word0;
  logic s_valid;
  logic s_accept;
  logic s_timeout;
  logic s_known;
  logic s_data_bad;
  logic [TAG_W-1:0] s_tag;
  logic [S2M_HDR_W-1:0] s_hdr;
  logic [63:0] s_word0;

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

  // the beat verdict is taken before the next line's beats replace it
  always_ff @(posedge clk) begin
    r_known <= b_known;
    r_read <= b_hdr[0];
    r_tag <= read_tag;
    r_hdr <= b_hdr;
    r_word0 <= b_word0;
    s_known <= r_known;
    s_data_bad <= !(beat0_match && beat1_match);
    s_tag <= r_tag;
    s_hdr <= r_hdr;
    s_word0 <= r_word0;
  end

  // record check stage
  logic c_valid;
  logic c_accept;
  logic c_timeout;
  logic c_known;
  logic c_data_bad;
  logic [TAG_W-1:0] c_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [S2M_HDR_W-1:0] c_hdr;
  mhx_record_t record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] c_word0;
  logic c_read;
  logic c_unchecked;
  logic c_field_bad;
  logic c_poison;
  logic [LINE_W-1:0] c_seen_line;
  logic [3:0] c_code;
  context_t c_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_accept <= 1'b0;
      c_timeout <= 1'b0;
    end else begin
      c_valid <= s_valid;
      c_accept <= s_accept;
      c_timeout <= s_timeout;
    end
  end

  always_ff @(posedge clk) begin
    c_known <= s_known;
    c_data_bad <= s_data_bad;
    c_tag <= s_tag;
    c_hdr <= s_hdr;
    c_word0 <= s_word0;
    record <= read_record;
  end

  assign c_read = c_hdr[0];
  assign c_poison = c_hdr[17];
  assign c_unchecked = record.version == '0;
  assign c_seen_line = c_word0[39:0];
  assign c_field_bad = c_hdr[5:4] != record.meta_field || c_hdr[7:6] != record.meta_value
                       || c_hdr[21:18] != record.ld_id || c_hdr[63:24] != record.line;

  // failure known before the golden lookup, lowest code first
  // A checked read keeps FAIL_DATA here, and the verdict puts stale and writer failures in front of the rest.
  always_comb begin
    c_code = 4'd0;
    if (c_timeout) begin
      c_code = FAIL_TIMEOUT;
    end else if (!c_accept) begin
      c_code = c_known ? FAIL_KIND : FAIL_UNKNOWN_TAG;
    end else if (c_read) begin
      if (c_unchecked) begin
        c_code = c_field_bad ? FAIL_FIELD : 4'd0;
      end else if (c_data_bad) begin
        c_code = FAIL_DATA;
      end else if (c_seen_line != record.line) begin
        c_code = FAIL_ADDRESS;
      end else if (c_poison) begin
        c_code = FAIL_POISON;
      end else if (c_field_bad) begin
        c_code = FAIL_FIELD;
      end
    end else if (c_field_bad || c_poison) begin
      c_code = FAIL_FIELD;
    end
  end

  always_comb begin
    c_context.write_lookup = c_accept && !c_read;
    c_context.read_lookup = c_accept && c_read;
    c_context.code = c_code;
    c_context.tag = c_tag;
    c_context.seen_writer = c_word0[63:61];
    if (c_timeout) begin
      c_context.host = record.host;
      c_context.line = record.line;
      c_context.seen = record.version;
      c_context.lo = record.is_write ? '0 : record.version;
    end else if (c_accept) begin
      c_context.host = record.host;
      c_context.line = record.line;
      c_context.seen = c_read ? c_word0[60:40] : record.version;
      c_context.lo = c_read ? record.version : '0;
    end else begin
      c_context.host = '0;
      c_context.line = c_hdr[63:24];
      c_context.seen = c_read ? c_word0[60:40] : '0;
      c_context.lo = '0;
    end
  end

  // golden lookup and conflict table
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= '0;
      ct_release <= 1'b0;
      ct_fail <= 1'b0;
    end else begin
      lk_valid <= {r_accept && r_read, r_accept && !r_read};
      ct_release <= c_accept && !c_read && record.ct_valid;
      ct_fail <= c_timeout && record.is_write && record.ct_valid;
    end
  end

  always_ff @(posedge clk) begin
    ct_release_entry <= record.ct_entry;
    ct_fail_entry <= record.ct_entry;
  end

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

  // lane credits
  always_ff @(posedge clk) begin
    if (rst) begin
      write_credits <= 3'(LANE_CREDITS);
      read_credits <= 3'(LANE_CREDITS);
    end else begin
      write_credits <= write_credits - 3'(a_reserve && !a_drs) + 3'(b_unreserve_write) + 3'(lk_pop[0]);
      read_credits <= read_credits - 3'(a_reserve && a_drs) + 3'(b_unreserve_read) + 3'(lk_pop[1]);
    end
  end

  // context FIFO in completion order
  // Returns are kept per lane, and the head waits for the return of its own lane, so the verdict
  // handles one event a cycle whatever the two lanes return together.
  context_t [CONTEXT_DEPTH-1:0] context_store;
  logic [CONTEXT_PTR_W:0] context_write_ptr;
  logic [CONTEXT_PTR_W:0] context_read_ptr;
  context_t head;
  logic head_present;
  logic head_ready;

  logic [RETURN_DEPTH-1:0][HOST_W+VER_W-1:0] return_store;
  logic [RETURN_PTR_W:0] return_write_ptr;
  logic [RETURN_PTR_W:0] return_read_ptr;
  logic [CONTEXT_PTR_W:0] write_returns;
  logic read_return_present;

  assign head = context_store[context_read_ptr[CONTEXT_PTR_W-1:0]];
  assign head_present = context_write_ptr != context_read_ptr;
  assign read_return_present = return_write_ptr != return_read_ptr;
  assign head_ready = head_present && (!head.write_lookup || write_returns != '0)
                      && (!head.read_lookup || read_return_present);

  always_ff @(posedge clk) begin
    if (rst) begin
      context_write_ptr <= '0;
      context_read_ptr <= '0;
      context_count <= '0;
      return_write_ptr <= '0;
      return_read_ptr <= '0;
      write_returns <= '0;
      read_inflight <= '0;
    end else begin
      context_write_ptr <= context_write_ptr + (CONTEXT_PTR_W + 1)'(c_valid);
      context_read_ptr <= context_read_ptr + (CONTEXT_PTR_W + 1)'(head_ready);
      context_count <= context_count + (CONTEXT_PTR_W + 1)'(a_reserve) + (CONTEXT_PTR_W + 1)'(timeout_take)
                       - (CONTEXT_PTR_W + 1)'(head_ready);
      return_write_ptr <= return_write_ptr + (RETURN_PTR_W + 1)'(rt_valid[1]);
      return_read_ptr <= return_read_ptr + (RETURN_PTR_W + 1)'(head_ready && head.read_lookup);
      write_returns <= write_returns + (CONTEXT_PTR_W + 1)'(rt_valid[0])
                       - (CONTEXT_PTR_W + 1)'(head_ready && head.write_lookup);
      read_inflight <= read_inflight + (RETURN_PTR_W + 1)'(a_reserve && a_drs) - (RETURN_PTR_W + 1)'(b_unreserve_read)
                       - (RETURN_PTR_W + 1)'(head_ready && head.read_lookup);
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      context_store[context_write_ptr[CONTEXT_PTR_W-1:0]] <= c_context;
    end
    if (rt_valid[1]) begin
      return_store[return_write_ptr[RETURN_PTR_W-1:0]] <= {rt[1].writer, rt[1].version};
    end
  end

  // verdict, first stage
  logic v1_valid;
  context_t v1_context;
  logic v1_unchecked;
  logic [HOST_W-1:0] v1_golden_writer;
  logic [VER_W-1:0] v1_hi;

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_valid <= 1'b0;
    end else begin
      v1_valid <= head_ready;
    end
  end

  always_ff @(posedge clk) begin
    v1_context <= head;
    {v1_golden_writer, v1_hi} <= return_store[return_read_ptr[RETURN_PTR_W-1:0]];
  end

  // verdict, second stage
  logic v2_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t v2_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic v2_unchecked;
  logic [VER_W-1:0] v2_hi;
  logic [VER_W-1:0] v2_hi_minus_lo;
  logic [VER_W-1:0] v2_seen_minus_lo;
  logic v2_writer_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      v2_valid <= 1'b0;
    end else begin
      v2_valid <= v1_valid;
    end
  end

  always_ff @(posedge clk) begin
    v2_context <= v1_context;
    v2_unchecked <= v1_unchecked;
    v2_hi <= v1_hi;
    v2_hi_minus_lo <= v1_hi - v1_context.lo;
    v2_seen_minus_lo <= v1_context.seen - v1_context.lo;
    v2_writer_bad <= v1_context.seen == v1_hi && v1_context.seen_writer != v1_golden_writer;
  end

  logic checked_read;
  logic stale;
  logic [3:0] code;

  // a read whose lo is 0 is unchecked
  assign v1_unchecked = v1_context.lo == '0;
  assign checked_read = v2_context.read_lookup && !v2_unchecked;
  assign stale = v2_seen_minus_lo > v2_hi_minus_lo;

  always_comb begin
    code = v2_context.code;
    if (checked_read && code != FAIL_DATA) begin
      if (stale) begin
        code = FAIL_STALE;
      end else if (v2_writer_bad) begin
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
      fail_valid <= v2_valid && code != 4'd0;
      ev_write_done <= v2_valid && v2_context.write_lookup && code == 4'd0;
      ev_read_pass <= v2_valid && checked_read && code == 4'd0;
      ev_read_unchecked <= v2_valid && v2_context.read_lookup && v2_unchecked && code == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    fail.code <= code;
    fail.host <= v2_context.host;
    fail.tag <= v2_context.tag;
    fail.line <= v2_context.line;
    fail.seen <= v2_context.seen;
    fail.lo <= v2_context.lo;
    fail.hi <= checked_read ? v2_hi : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= !a_valid && !b_valid && !r_valid && !s_valid && !c_valid && context_count == '0 && !v1_valid && !v2_valid && !beat0_held;
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    !(rt_valid[1]) || (return_write_ptr - return_read_ptr != (RETURN_PTR_W + 1)'(RETURN_DEPTH)));
  assert property (@(posedge clk) disable iff (rst)
    !(c_valid) || (context_write_ptr - context_read_ptr != (CONTEXT_PTR_W + 1)'(CONTEXT_DEPTH)));

endmodule
