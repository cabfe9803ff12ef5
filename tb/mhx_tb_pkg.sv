package mhx_tb_pkg;

  localparam int PORTS = 2;
  localparam int HOSTS = 8;
  localparam int TAGS = 128;
  localparam int VERSION_MASK = 32'h1F_FFFF;
  localparam int WHEEL = 4096;
  localparam logic [63:0] GOLDEN_RATIO = 64'h9E3779B97F4A7C15;

  // S2M buffers of the block, in headers and in beats
  localparam int S2M_DEPTH = 8;
  localparam int CONFLICT_DEPTH = 16;

  // golden lookup without bank conflict, in cycles
  localparam int LOOKUP_CYCLES = 6;

  // failure codes
  localparam int CODE_DATA = 1;
  localparam int CODE_STALE = 2;
  localparam int CODE_WRITER = 3;
  localparam int CODE_ADDRESS = 4;
  localparam int CODE_POISON = 5;
  localparam int CODE_UNKNOWN_TAG = 6;
  localparam int CODE_KIND = 7;
  localparam int CODE_FIELD = 8;
  localparam int CODE_TIMEOUT = 9;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_KEY_LO = 12'h010;
  localparam logic [11:0] REG_KEY_HI = 12'h014;
  localparam logic [11:0] REG_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_DRAIN = 12'h01C;
  localparam logic [11:0] REG_HOST_ENABLE = 12'h020;
  localparam logic [11:0] REG_SHARED_BASE_LO = 12'h024;
  localparam logic [11:0] REG_SHARED_BASE_HI = 12'h028;
  localparam logic [11:0] REG_SHARED_CFG = 12'h02C;
  localparam logic [11:0] REG_HOST = 12'h100;
  localparam logic [11:0] REG_PORT = 12'h400;
  localparam logic [11:0] REG_CYCLES = 12'h480;
  localparam logic [11:0] REG_FAIL_STATUS = 12'h500;
  localparam logic [11:0] REG_FAIL_LINE_LO = 12'h504;
  localparam logic [11:0] REG_FAIL_LINE_HI = 12'h508;
  localparam logic [11:0] REG_FAIL_SEEN = 12'h50C;
  localparam logic [11:0] REG_FAIL_LO = 12'h510;
  localparam logic [11:0] REG_FAIL_HI = 12'h514;
  localparam int ID_VALUE = 32'h4D485801;

  // host block offsets
  localparam int HOST_PRIV_BASE_LO = 'h00;
  localparam int HOST_PRIV_BASE_HI = 'h04;
  localparam int HOST_PRIV_CFG = 'h08;
  localparam int HOST_STREAM = 'h0C;
  localparam int HOST_COUNT = 'h10;
  localparam int HOST_SEED = 'h14;
  localparam int HOST_PRIV_OPS = 'h18;
  localparam int HOST_SHARED_OPS = 'h1C;
  localparam int HOST_STRIDE = 'h20;

  // port counters, in register order
  localparam int WR_ISSUED = 0;
  localparam int RD_ISSUED = 1;
  localparam int WR_DONE = 2;
  localparam int RD_PASS = 3;
  localparam int RD_UNCHECKED = 4;
  localparam int FAILURES = 5;
  localparam int RETRIES = 6;
  localparam int SKIPS = 7;
  localparam int TABLE_FULL = 8;
  localparam int DEVLOAD = 9;
  localparam int DROPPED = 10;
  localparam int COUNTERS = 11;

  // status bits
  localparam int ST_RUNNING = 0;
  localparam int ST_INIT_BUSY = 1;
  localparam int ST_DRAIN_BUSY = 2;
  localparam int ST_KEY_STALE = 3;
  localparam int ST_CT_DEAD = 4;
  localparam int ST_INIT_PENDING = 5;
  localparam int ST_FAIL_VALID = 6;

  // link event kinds for rate measurement
  localparam int EV_WRITE = 0;
  localparam int EV_READ = 1;
  localparam int EV_DRS = 2;
  localparam int EV_NDR = 3;

  typedef struct {
    logic [39:0] base;
    int size_log2;
    int index_base;
  } window_t;

  typedef struct {
    logic [3:0] read_opcode;
    logic [3:0] write_opcode;
    logic [2:0] snp_type;
    logic [1:0] meta_field;
    logic [1:0] meta_value;
  } ops_t;

  typedef struct {
    window_t priv;
    int mode;
    bit alternation;
    int write_weight;
    int shared_weight;
    int stride;
    int count;
    int seed;
    ops_t priv_ops;
    ops_t shared_ops;
    logic [3:0] ld_id;
  } host_config_t;

  typedef enum {
    FAULT_NONE,
    FAULT_DELAY,
    FAULT_DROP,
    FAULT_STALE,
    FAULT_REPLAY,
    FAULT_VERSION,
    FAULT_CORRUPT,
    FAULT_WRITER,
    FAULT_ADDRESS,
    FAULT_POISON,
    FAULT_FIELD,
    FAULT_META,
    FAULT_LD_ID,
    FAULT_LINE_ECHO,
    FAULT_OPCODE,
    FAULT_DUPLICATE,
    FAULT_EPOCH,
    FAULT_KIND
  } fault_t;

  // one armed fault: applies to the next request that matches
  typedef struct {
    fault_t kind;
    int want_write;
    int want_shared;
    int host;
    int delay;
    int want_checked;
    int replay_version;
  } fault_request_t;

  // what the device actually did
  typedef struct {
    fault_t kind;
    int port;
    int host;
    int tag_index;
    logic [39:0] line;
    int seen;
    int lo;
    longint cycle;
  } fault_record_t;

  typedef struct {
    bit is_write;
    bit shared;
    int host;
    logic [8:0] tag;
    logic [39:0] line;
    logic [1:0] meta_field;
    logic [1:0] meta_value;
    logic [3:0] ld_id;
    int version;
    fault_t fault;
    int delay;
    int replay_version;
    int generation;
    bit copy;
  } response_t;

  // write header at the pins
  typedef struct {
    int host;
    logic [39:0] line;
    longint cycle;
  } write_record_t;

  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [2:0] prot;
    int data_lag;
    int response_lag;
  } axi_request_t;

  // bench state shared by the test program and the device models
  event tick;
  bit aclk_phase;
  bit core_reset_n;
  bit axi_reset_n;
  string test_name;
  longint watchdog_limit;
  longint test_start;
  longint cycle;
  int error_count;

  host_config_t host_config [HOSTS];
  window_t shared_window;
  logic [63:0] key;
  logic [7:0] host_enable;
  int timeout_cycles;
  int drain_cycles;

  window_t inuse_private [HOSTS];
  window_t inuse_shared;
  logic [63:0] inuse_key;

  // pooled memory and the latest version sent per line
  logic [511:0] memory [logic [39:0]];
  logic [511:0] memory_previous [logic [39:0]];
  int shadow_version [logic [39:0]];

  // newest write completion per line that the block must have applied, and its value at the last idle point
  int done_version [logic [39:0]];
  int settled_version [logic [39:0]];
  bit check_streams;
  int expected_offset [HOSTS][2][2];

  // device controls
  int round_trip [PORTS];
  int write_latency [PORTS];
  int jitter [PORTS];
  int header_depth [PORTS];
  int beat_depth [PORTS];
  int credit_delay;
  int reset_stages [PORTS];
  bit freeze [PORTS];
  bit starve_beats [PORTS];
  bit starve_headers [PORTS];
  bit drop_all [PORTS];
  bit lose_writes;
  bit default_ops_allowed;
  bit random_devload;
  fault_request_t fault_queue [PORTS][$];

  // responses held back, then sent one at a time in the cycle given
  bit hold_responses [PORTS];
  longint release_cycle [PORTS];

  // write completions held by version, with their data applied, until their version is released
  bit hold_write [PORTS][int];
  int release_write [PORTS][$];
  int held_writes [PORTS];
  fault_record_t fault_log [$];
  logic [63:0] extra_header [PORTS][$];

  // device observations
  int headers [PORTS][4];
  int header_host [HOSTS];
  longint host_first_header [HOSTS];
  longint host_last_header [HOSTS];
  int host_completions [HOSTS];
  write_record_t write_log [$];
  int shared_writes;
  int devload_count [PORTS];
  int failed_reads [PORTS];
  int read_seen [PORTS];
  int drained [PORTS];
  int outstanding [PORTS];
  int quarantined_tags [PORTS];
  int block_header_credits [PORTS];
  int block_beat_credits [PORTS];
  longint first_s2m_credit_cycle [PORTS];
  longint last_header_cycle [PORTS];
  longint last_response_cycle [PORTS];
  logic [39:0] last_response_line [PORTS];
  int pending_responses [PORTS];
  int write_lines [logic [39:0]];
  int shared_line_pending [logic [39:0]];
  int s2m_credits_held [PORTS][2];
  longint host_enable_changed;

  // AXI requests, served by the driver in the order given
  axi_request_t axi_write_queue [$];
  axi_request_t axi_read_queue [$];
  int axi_writes_queued;
  int axi_writes_done;
  int axi_reads_queued;
  int axi_reads_done;
  logic [31:0] axi_read_results [$];
  longint axi_read_address_cycle;
  longint axi_write_address_cycle;
  event axi_write_kick;
  event axi_read_kick;
  int axi_accesses;

  // rate measurement window
  bit measuring;
  int event_count [PORTS][4];
  longint event_first [PORTS][4];
  longint event_last [PORTS][4];
  int peak_outstanding [PORTS];
  int s2m_stalls [PORTS];
  int m2s_dry [PORTS];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
  endfunction

  function automatic void expect_equal(string what, longint seen, longint wanted);
    if (seen != wanted)
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  function automatic logic [63:0] rotate_left(logic [63:0] x, int n);
    return (x << n) | (x >> (64 - n));
  endfunction

  function automatic logic [63:0] mix_word(logic [63:0] word0, logic [63:0] pattern_key, int i);
    logic [63:0] x;
    x = word0 ^ pattern_key ^ (64'(i) * GOLDEN_RATIO);
    return x ^ rotate_left(x, 13) ^ rotate_left(x, 37) ^ (rotate_left(x, 5) & rotate_left(x, 29));
  endfunction

  function automatic logic [511:0] build_line(logic [2:0] writer, int version, logic [39:0] line,
                                              logic [63:0] pattern_key);
    logic [511:0] data;
    data[63:0] = {writer, version[20:0], line};
    for (int i = 1; i < 8; i++)
      data[64*i +: 64] = mix_word(data[63:0], pattern_key, i);
    return data;
  endfunction

  function automatic logic [511:0] rebuild_line(logic [63:0] word0, logic [63:0] pattern_key);
    return build_line(word0[63:61], int'(word0[60:40]), word0[39:0], pattern_key);
  endfunction

  // a line that no write reached: plausible word0, words that match no key
  function automatic logic [511:0] unwritten_line(logic [39:0] line);
    logic [511:0] data;
    data[63:0] = {3'd0, 21'd0, line};
    for (int i = 1; i < 8; i++)
      data[64*i +: 64] = {32'hA5A5_0000 | 32'(i), line[31:0]};
    return data;
  endfunction

  function automatic int version_sub(int a, int b);
    return (a - b) & VERSION_MASK;
  endfunction

  function automatic bit in_window(logic [39:0] line, window_t window);
    logic [39:0] offset;
    offset = line - window.base;
    return (offset >> window.size_log2) == 0;
  endfunction

  function automatic int window_offset(logic [39:0] line, window_t window);
    logic [39:0] offset;
    offset = line - window.base;
    return int'(offset[15:0]) & ((1 << window.size_log2) - 1);
  endfunction

  function automatic logic [31:0] ops_word(ops_t ops, logic [3:0] ld_id);
    return {12'd0, ld_id, ops.meta_value, ops.meta_field, 1'b0, ops.snp_type, ops.write_opcode, ops.read_opcode};
  endfunction

  function automatic logic [31:0] stream_word(host_config_t settings);
    return {11'd0, 5'(settings.shared_weight), 3'd0, 5'(settings.write_weight), 3'd0, settings.alternation, 2'd0,
            2'(settings.mode)};
  endfunction

  function automatic logic [11:0] host_register(int host, int offset);
    return 12'(REG_HOST + 'h40 * host + offset);
  endfunction

  function automatic logic [11:0] counter_register(int port, int counter);
    return 12'(REG_PORT + 'h40 * port + 4 * counter);
  endfunction

  function automatic string counter_name(int counter);
    string names [COUNTERS] = '{"WR_ISSUED", "RD_ISSUED", "WR_DONE", "RD_PASS", "RD_UNCHECKED", "FAILURES",
                                "RETRIES", "SKIPS", "TABLE_FULL", "DEVLOAD", "DROPPED"};
    return names[counter];
  endfunction

  function automatic int fault_code(fault_t kind);
    case (kind)
      FAULT_STALE: return CODE_STALE;
      FAULT_VERSION: return CODE_STALE;
      FAULT_CORRUPT: return CODE_DATA;
      FAULT_WRITER: return CODE_WRITER;
      FAULT_ADDRESS: return CODE_ADDRESS;
      FAULT_POISON: return CODE_POISON;
      FAULT_FIELD: return CODE_FIELD;
      FAULT_META: return CODE_FIELD;
      FAULT_LD_ID: return CODE_FIELD;
      FAULT_LINE_ECHO: return CODE_FIELD;
      FAULT_OPCODE: return CODE_KIND;
      FAULT_DUPLICATE: return CODE_UNKNOWN_TAG;
      FAULT_EPOCH: return CODE_UNKNOWN_TAG;
      FAULT_KIND: return CODE_KIND;
      FAULT_DROP: return CODE_TIMEOUT;
      default: return 0;
    endcase
  endfunction

  // everything the bench counts starts from zero, whatever the simulator filled in
  function automatic void clear_bench_state();
    cycle = 0;
    error_count = 0;
    test_start = 0;
    axi_writes_queued = 0;
    axi_writes_done = 0;
    axi_reads_queued = 0;
    axi_reads_done = 0;
    axi_accesses = 0;
    axi_read_address_cycle = 0;
    axi_write_address_cycle = 0;
    clear_test_state();
  endfunction

  // state of each test
  function automatic void clear_test_state();
    measuring = 0;
    host_enable_changed = 0;
    default_ops_allowed = 0;
    for (int p = 0; p < PORTS; p++) begin
      outstanding[p] = 0;
      pending_responses[p] = 0;
      block_header_credits[p] = 0;
      block_beat_credits[p] = 0;
      s2m_credits_held[p][0] = 0;
      s2m_credits_held[p][1] = 0;
      first_s2m_credit_cycle[p] = 0;
      last_header_cycle[p] = 0;
      last_response_cycle[p] = 0;
      last_response_line[p] = '0;
      hold_responses[p] = 0;
      release_cycle[p] = 0;
      peak_outstanding[p] = 0;
      s2m_stalls[p] = 0;
      m2s_dry[p] = 0;
      starve_headers[p] = 0;
      drop_all[p] = 0;
      release_write[p].delete();
      held_writes[p] = 0;
      hold_write[p].delete();
      fault_queue[p].delete();
      extra_header[p].delete();
      for (int k = 0; k < 4; k++) begin
        event_count[p][k] = 0;
        event_first[p][k] = 0;
        event_last[p][k] = 0;
      end
    end
    fault_log.delete();
    clear_observations();
    reset_streams();
  endfunction

  function automatic void clear_observations();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 4; k++)
        headers[p][k] = 0;
      devload_count[p] = 0;
      failed_reads[p] = 0;
      drained[p] = 0;
    end
    for (int h = 0; h < HOSTS; h++) begin
      header_host[h] = 0;
      host_first_header[h] = 0;
      host_last_header[h] = 0;
      host_completions[h] = 0;
    end
    shared_writes = 0;
    write_lines.delete();
    write_log.delete();
  endfunction

  function automatic void reset_streams();
    for (int h = 0; h < HOSTS; h++)
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < 2; k++)
          expected_offset[h][r][k] = 0;
  endfunction

  // the in-use copies follow the registers at every initialization
  function automatic void take_into_use();
    for (int h = 0; h < HOSTS; h++)
      inuse_private[h] = host_config[h].priv;
    inuse_shared = shared_window;
    inuse_key = key;
    shadow_version.delete();
    done_version.delete();
    settled_version.delete();
  endfunction

  function automatic void note_done_write(logic [39:0] line, int version);
    if (!done_version.exists(line) || version_sub(version, done_version[line]) < (1 << 20))
      done_version[line] = version;
  endfunction

endpackage
