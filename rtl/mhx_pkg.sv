package mhx_pkg;

  // widths
  localparam int LINE_W = 40;
  localparam int IDX_W = 12;
  localparam int VER_W = 21;
  localparam int DIST_W = 8;
  localparam int HOST_W = 3;
  localparam int TAG_W = 7;
  localparam int EPOCH_W = 2;
  localparam int CT_ID_W = 6;
  localparam int KEY_W = 64;

  // link field widths
  localparam int M2S_HDR_W = 96;
  localparam int S2M_HDR_W = 64;
  localparam int BEAT_W = 256;

  // expander and checker rebuild latency in cycles
  localparam int MIX_LATENCY = 2;

  // conflict table results
  localparam logic [1:0] CT_ACCEPT = 2'd0;
  localparam logic [1:0] CT_RETRY = 2'd1;
  localparam logic [1:0] CT_SKIP = 2'd2;

  // golden lookup operations
  localparam logic [1:0] OP_ISSUE_WRITE = 2'd0;
  localparam logic [1:0] OP_ISSUE_READ = 2'd1;
  localparam logic [1:0] OP_DONE_WRITE = 2'd2;
  localparam logic [1:0] OP_DONE_READ = 2'd3;

  // golden lanes: 4 * port + 2 * completion + read
  localparam int LANES = 8;

  // failure codes, lowest wins
  localparam logic [3:0] FAIL_DATA = 4'd1;
  localparam logic [3:0] FAIL_STALE = 4'd2;
  localparam logic [3:0] FAIL_WRITER = 4'd3;
  localparam logic [3:0] FAIL_ADDRESS = 4'd4;
  localparam logic [3:0] FAIL_POISON = 4'd5;
  localparam logic [3:0] FAIL_UNKNOWN_TAG = 4'd6;
  localparam logic [3:0] FAIL_KIND = 4'd7;
  localparam logic [3:0] FAIL_FIELD = 4'd8;
  localparam logic [3:0] FAIL_TIMEOUT = 4'd9;

  // host request, P0 onwards
  typedef struct packed {
    logic is_write;
    logic shared;
    logic [LINE_W-1:0] line;
    logic [IDX_W-1:0] index;
    logic [HOST_W-1:0] host;
    logic [3:0] mem_opcode;
    logic [2:0] snp_type;
    logic [1:0] meta_field;
    logic [1:0] meta_value;
    logic [3:0] ld_id;
  } mhx_req_t;

  // request after its golden lookup, to the link port
  typedef struct packed {
    mhx_req_t req;
    logic [VER_W-1:0] version;
    logic ct_valid;
    logic [CT_ID_W-1:0] ct_entry;
  } mhx_issue_t;

  // golden lookup and golden entry
  typedef struct packed {
    logic [1:0] op;
    logic [IDX_W-1:0] index;
    logic [HOST_W-1:0] writer;
    logic [VER_W-1:0] version;
  } mhx_lookup_t;

  typedef struct packed {
    logic [HOST_W-1:0] writer;
    logic [DIST_W-1:0] distance;
    logic [VER_W-1:0] version;
  } mhx_entry_t;

  // tracker row, 92 of the 128 bits
  typedef struct packed {
    logic [LINE_W-1:0] line;
    logic [IDX_W-1:0] index;
    logic [HOST_W-1:0] host;
    logic is_write;
    logic [VER_W-1:0] version;
    logic ct_valid;
    logic [CT_ID_W-1:0] ct_entry;
    logic [3:0] ld_id;
    logic [1:0] meta_field;
    logic [1:0] meta_value;
  } mhx_record_t;

  // one failure report
  typedef struct packed {
    logic [3:0] code;
    logic [HOST_W-1:0] host;
    logic [TAG_W-1:0] tag;
    logic [LINE_W-1:0] line;
    logic [VER_W-1:0] seen;
    logic [VER_W-1:0] lo;
    logic [VER_W-1:0] hi;
  } mhx_fail_t;

  // address window, copied into use at initialization
  typedef struct packed {
    logic [LINE_W-1:0] base;
    logic [3:0] size_log2;
    logic [IDX_W-1:0] index_base;
  } mhx_window_t;

  // request fields of one region
  typedef struct packed {
    logic [3:0] read_opcode;
    logic [3:0] write_opcode;
    logic [2:0] snp_type;
    logic [1:0] meta_field;
    logic [1:0] meta_value;
  } mhx_region_ops_t;

  // live stream settings of one host
  typedef struct packed {
    logic [1:0] mode;
    logic strict_alternation;
    logic [4:0] write_weight;
    logic [4:0] shared_weight;
    logic [11:0] stride;
    logic [31:0] count;
    logic [15:0] seed;
    logic [3:0] ld_id;
    mhx_region_ops_t private_ops;
    mhx_region_ops_t shared_ops;
  } mhx_host_cfg_t;

  // keyed mix of word 1 to 7 of a line, in two steps so that it can be pipelined
  function automatic logic [63:0] mix_input(input logic [63:0] word0, input logic [63:0] key, input logic [2:0] index);
    logic [63:0] constant;
    constant = 64'h9E3779B97F4A7C15 * {61'd0, index};
    return word0 ^ key ^ constant;
  endfunction

  function automatic logic [63:0] mix_round(input logic [63:0] x);
    return x ^ {x[50:0], x[63:51]} ^ {x[26:0], x[63:27]} ^ ({x[58:0], x[63:59]} & {x[34:0], x[63:35]});
  endfunction

endpackage
