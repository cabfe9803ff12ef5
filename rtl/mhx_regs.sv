module mhx_regs
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic aclk,
  input  logic rst,
  input  logic rst_axi,

  // register access on aclk; read data is valid one aclk cycle after reg_read
  input  logic reg_write,
  input  logic [11:0] reg_write_addr,
  input  logic [31:0] reg_write_data,
  input  logic [3:0] reg_write_strobe,
  input  logic [2:0] reg_write_prot,
  input  logic reg_read,
  input  logic [11:0] reg_read_addr,
  input  logic [2:0] reg_read_prot,
  output logic [31:0] reg_read_data,

  // hosts
  output logic [7:0] host_run,
  output mhx_host_cfg_t [7:0] host_cfg,
  output mhx_window_t [7:0] private_window,
  output mhx_window_t shared_window,
  input  logic [7:0] host_done,

  // core control
  output logic [KEY_W-1:0] key,
  output logic init_start,
  input  logic init_busy,
  output logic drain,
  output logic open,
  output logic epoch_tick,
  input  logic [1:0] issue_idle,
  input  logic [1:0] tracker_idle,
  input  logic [1:0] checker_idle,
  input  logic ct_dead,

  // events of both ports
  input  logic [1:0] ev_write_issued,
  input  logic [1:0] ev_read_issued,
  input  logic [1:0] ev_write_done,
  input  logic [1:0] ev_read_pass,
  input  logic [1:0] ev_read_unchecked,
  input  logic [1:0] ev_retry,
  input  logic [1:0] ev_skip,
  input  logic [1:0] ev_full,
  input  logic [1:0] ev_devload,
  input  logic [1:0] ev_dropped,
  input  logic [1:0] fail_valid,
  input  mhx_fail_t [1:0] fail
);

  localparam logic [31:0] ID_VALUE = 32'h4D485801;

  localparam int GLOBAL_REGS = 12;
  localparam int HOST_REGS = 9;
  localparam int PORT_COUNTERS = 11;
  localparam int FAIL_REGS = 6;

  // global register numbers, byte address / 4
  localparam int CONTROL = 1;
  localparam int COMMAND = 2;
  localparam int STATUS = 3;
  localparam int KEY_LO = 4;
  localparam int KEY_HI = 5;
  localparam int TIMEOUT = 6;
  localparam int DRAIN = 7;
  localparam int HOST_ENABLE = 8;
  localparam int SHARED_BASE_LO = 9;
  localparam int SHARED_BASE_HI = 10;
  localparam int SHARED_CFG = 11;

  // host register numbers within a host block
  localparam int PRIV_BASE_LO = 0;
  localparam int PRIV_BASE_HI = 1;
  localparam int PRIV_CFG = 2;
  localparam int STREAM = 3;
  localparam int COUNT = 4;
  localparam int SEED = 5;
  localparam int PRIV_OPS = 6;
  localparam int SHARED_OPS = 7;
  localparam int STRIDE = 8;

  // implemented bits and reset values
  function automatic logic [31:0] global_fields(input int register);
    case (register)
      CONTROL: return 32'h0000_0001;
      KEY_LO: return 32'hFFFF_FFFF;
      KEY_HI: return 32'hFFFF_FFFF;
      TIMEOUT: return 32'h00FF_FFFF;
      DRAIN: return 32'h0000_FFFF;
      HOST_ENABLE: return 32'h0000_00FF;
      SHARED_BASE_LO: return 32'hFFFF_FFFF;
      SHARED_BASE_HI: return 32'h0000_00FF;
      SHARED_CFG: return 32'h0FFF_000F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] global_reset(input int register);
    case (register)
      TIMEOUT: return 32'd4096;
      DRAIN: return 32'd1024;
      HOST_ENABLE: return 32'h0000_00FF;
      SHARED_BASE_LO: return 32'h0008_0000;
      SHARED_CFG: return 32'h0C00_000A;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] host_fields(input int register);
    case (register)
      PRIV_BASE_LO: return 32'hFFFF_FFFF;
      PRIV_BASE_HI: return 32'h0000_00FF;
      PRIV_CFG: return 32'h0FFF_000F;
      STREAM: return 32'h001F_1F13;
      COUNT: return 32'hFFFF_FFFF;
      SEED: return 32'h0000_FFFF;
      PRIV_OPS: return 32'h000F_F7FF;
      SHARED_OPS: return 32'h0000_F7FF;
      default: return 32'h0000_0FFF;
    endcase
  endfunction

  // private window at h << 16 with index base h * 384, opcodes MemRd and MemWr, alternation on, write weight 8
  function automatic logic [31:0] host_reset(input int host, input int register);
    case (register)
      PRIV_BASE_LO: return 32'(host) << 16;
      PRIV_CFG: return (32'(host * 384) << 16) | 32'd8;
      STREAM: return 32'h0000_0810;
      PRIV_OPS: return 32'h0000_0011;
      SHARED_OPS: return 32'h0000_0011;
      STRIDE: return 32'h0000_0001;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // write decode
  logic write_aligned;
  logic write_global_hit;
  logic write_host_hit;
  logic [2:0] write_host_index;
  logic [3:0] write_offset;
  logic [GLOBAL_REGS-1:0] write_global;

  assign write_aligned = reg_write & (reg_write_addr[1:0] == 2'd0);
  assign write_offset = reg_write_addr[5:2];
  assign write_global_hit = write_aligned & (reg_write_addr[11:6] == 6'd0);
  assign write_host_hit = write_aligned & (reg_write_addr[11:10] == 2'd0) & (reg_write_addr[9] ^ reg_write_addr[8]);
  assign write_host_index = {reg_write_addr[9], reg_write_addr[7:6]};

  for (genvar r = 0; r < GLOBAL_REGS; r++) begin : g_write
    assign write_global[r] = write_global_hit & (write_offset == 4'(r));
  end

  // global configuration
  logic [31:0] global_value [GLOBAL_REGS];

  assign global_value[0] = ID_VALUE;
  assign global_value[COMMAND] = '0;

  for (genvar r = 1; r < GLOBAL_REGS; r++) begin : g_global
    if (r != COMMAND && r != STATUS) begin : g_register
      mhx_config_register #(
        .FIELDS(global_fields(r)),
        .RESET_VALUE(global_reset(r))
      ) u_register (
        .clk(aclk),
        .rst(rst_axi),
        .write(write_global[r]),
        .strobe(reg_write_strobe),
        .data(reg_write_data),
        .value(global_value[r])
      );
    end
  end

  logic run;
  logic [63:0] key_register;
  logic [23:0] timeout;
  logic [15:0] drain_cycles;
  logic [7:0] host_enable;

  assign run = global_value[CONTROL][0];
  assign key_register = {global_value[KEY_HI], global_value[KEY_LO]};
  assign timeout = global_value[TIMEOUT][23:0];
  assign drain_cycles = global_value[DRAIN][15:0];
  assign host_enable = global_value[HOST_ENABLE][7:0];

  // last write protection, taken from every write
  logic [2:0] last_awprot;

  always_ff @(posedge aclk) begin
    if (rst_axi) begin
      last_awprot <= '0;
    end else if (reg_write) begin
      last_awprot <= reg_write_prot;
    end
  end

  // command and key toggles to the core
  logic [2:0] command_toggle;
  logic key_toggle;
  logic axi_reset_tail;
  logic axi_resetting;

  always_ff @(posedge aclk) begin
    if (rst_axi) begin
      command_toggle <= '0;
      key_toggle <= 1'b0;
    end else begin
      if (write_global[COMMAND] & reg_write_strobe[0]) begin
        command_toggle <= command_toggle ^ reg_write_data[2:0];
      end
      if (write_global[KEY_LO] | write_global[KEY_HI]) begin
        key_toggle <= !key_toggle;
      end
    end
  end

  // the toggles return to 0 on the aclk edge that ends the reset, so the core keeps ignoring them for one more aclk cycle
  always_ff @(posedge aclk) begin
    axi_reset_tail <= rst_axi;
  end

  assign axi_resetting = rst_axi | axi_reset_tail;

  // core control state
  logic take_copies;
  logic initializing;
  logic init_pending;
  logic key_fresh;
  logic clear_counters;
  logic clear_log;

  // host configuration
  logic [31:0] host_value [8][HOST_REGS];

  for (genvar h = 0; h < 8; h++) begin : g_host
    for (genvar r = 0; r < HOST_REGS; r++) begin : g_register
      mhx_config_register #(
        .FIELDS(host_fields(r)),
        .RESET_VALUE(host_reset(h, r))
      ) u_register (
        .clk(aclk),
        .rst(rst_axi),
        .write(write_host_hit & (write_host_index == 3'(h)) & (write_offset == 4'(r))),
        .strobe(reg_write_strobe),
        .data(reg_write_data),
        .value(host_value[h][r])
      );
    end

    assign host_cfg[h].mode = host_value[h][STREAM][1:0];
    assign host_cfg[h].strict_alternation = host_value[h][STREAM][4];
    assign host_cfg[h].write_weight = host_value[h][STREAM][12:8];
    assign host_cfg[h].shared_weight = host_value[h][STREAM][20:16];
    assign host_cfg[h].stride = host_value[h][STRIDE][11:0];
    assign host_cfg[h].count = host_value[h][COUNT];
    assign host_cfg[h].seed = host_value[h][SEED][15:0];
    assign host_cfg[h].ld_id = host_value[h][PRIV_OPS][19:16];
    assign host_cfg[h].private_ops.read_opcode = host_value[h][PRIV_OPS][3:0];
    assign host_cfg[h].private_ops.write_opcode = host_value[h][PRIV_OPS][7:4];
    assign host_cfg[h].private_ops.snp_type = host_value[h][PRIV_OPS][10:8];
    assign host_cfg[h].private_ops.meta_field = host_value[h][PRIV_OPS][13:12];
    assign host_cfg[h].private_ops.meta_value = host_value[h][PRIV_OPS][15:14];
    assign host_cfg[h].shared_ops.read_opcode = host_value[h][SHARED_OPS][3:0];
    assign host_cfg[h].shared_ops.write_opcode = host_value[h][SHARED_OPS][7:4];
    assign host_cfg[h].shared_ops.snp_type = host_value[h][SHARED_OPS][10:8];
    assign host_cfg[h].shared_ops.meta_field = host_value[h][SHARED_OPS][13:12];
    assign host_cfg[h].shared_ops.meta_value = host_value[h][SHARED_OPS][15:14];

    // in-use window, taken at initialization
    always_ff @(posedge clk) begin
      if (take_copies) begin
        private_window[h].base <= {host_value[h][PRIV_BASE_HI][7:0], host_value[h][PRIV_BASE_LO]};
        private_window[h].size_log2 <= host_value[h][PRIV_CFG][3:0];
        private_window[h].index_base <= host_value[h][PRIV_CFG][27:16];
      end
    end
  end

  // core control
  mhx_run_control u_control (
    .clk(clk),
    .rst(rst),
    .command_toggle(command_toggle),
    .key_toggle(key_toggle),
    .axi_resetting(axi_resetting),
    .run(run),
    .host_enable(host_enable),
    .drain_cycles(drain_cycles),
    .timeout(timeout),
    .init_start(init_start),
    .init_busy(init_busy),
    .initializing(initializing),
    .init_pending(init_pending),
    .open(open),
    .drain(drain),
    .issue_idle(issue_idle),
    .tracker_idle(tracker_idle),
    .checker_idle(checker_idle),
    .key_fresh(key_fresh),
    .host_run(host_run),
    .epoch_tick(epoch_tick),
    .clear_counters(clear_counters),
    .clear_log(clear_log)
  );

  // in-use key and shared window; they follow the registers during reset, so the first initialization finds them set
  assign take_copies = rst | init_start;

  always_ff @(posedge clk) begin
    if (take_copies) begin
      key <= key_register;
      shared_window.base <= {global_value[SHARED_BASE_HI][7:0], global_value[SHARED_BASE_LO]};
      shared_window.size_log2 <= global_value[SHARED_CFG][3:0];
      shared_window.index_base <= global_value[SHARED_CFG][27:16];
    end
  end

  // event registers
  logic [1:0][PORT_COUNTERS-1:0] event_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        event_valid[p] <= {ev_dropped[p], ev_devload[p], ev_full[p], ev_skip[p], ev_retry[p], fail_valid[p],
                           ev_read_unchecked[p], ev_read_pass[p], ev_write_done[p], ev_read_issued[p],
                           ev_write_issued[p]};
      end
    end
  end

  // counters
  logic [31:0] counter_value [2][PORT_COUNTERS];
  logic [31:0] cycles;

  for (genvar p = 0; p < 2; p++) begin : g_port
    for (genvar k = 0; k < PORT_COUNTERS; k++) begin : g_counter
      mhx_event_counter u_counter (
        .clk(clk),
        .rst(rst),
        .clear(clear_counters),
        .event_valid(event_valid[p][k]),
        .count(counter_value[p][k])
      );
    end
  end

  mhx_event_counter u_cycles (
    .clk(clk),
    .rst(rst),
    .clear(clear_counters),
    .event_valid(1'b1),
    .count(cycles)
  );

  // first-failure log
  logic log_valid;
  logic log_port;
  mhx_fail_t log_entry;

  mhx_failure_log u_log (
    .clk(clk),
    .rst(rst),
    .clear(clear_log),
    .fail_valid(fail_valid),
    .fail(fail),
    .log_valid(log_valid),
    .log_port(log_port),
    .log_entry(log_entry)
  );

  // read images
  logic running;
  logic [31:0] fail_image [FAIL_REGS];

  assign running = |(host_run & ~host_done);

  // arprot is that of the read that returns STATUS
  assign global_value[STATUS] = {18'd0, reg_read_prot, last_awprot, 1'b0, log_valid, init_pending, ct_dead, !key_fresh,
                                 drain, initializing | init_start, running};

  assign fail_image[0] = {16'd0, log_entry.tag, log_entry.host, log_port, log_entry.code, log_valid};
  assign fail_image[1] = log_entry.line[31:0];
  assign fail_image[2] = {24'd0, log_entry.line[39:32]};
  assign fail_image[3] = {11'd0, log_entry.seen};
  assign fail_image[4] = {11'd0, log_entry.lo};
  assign fail_image[5] = {11'd0, log_entry.hi};

  // read select
  // counters and the log are core flops read on the aclk edge, a one-core-cycle path
  logic [11:0] read_address;
  logic [3:0] read_offset;
  logic [31:0] read_value;

  assign read_address = reg_read_addr;
  assign read_offset = reg_read_addr[5:2];

  always_comb begin
    read_value = '0;
    if (read_address[1:0] == 2'd0) begin
      if (read_address[11:6] == 6'd0) begin
        if (read_offset < 4'(GLOBAL_REGS)) begin
          read_value = global_value[read_offset];
        end
      end else if ((read_address[11:10] == 2'd0) & (read_address[9] ^ read_address[8])) begin
        if (read_offset < 4'(HOST_REGS)) begin
          read_value = host_value[{read_address[9], read_address[7:6]}][read_offset];
        end
      end else if (read_address[11:7] == 5'b0100_0) begin
        if (read_offset < 4'(PORT_COUNTERS)) begin
          read_value = counter_value[read_address[6]][read_offset];
        end
      end else if (read_address[11:2] == 10'h120) begin
        read_value = cycles;
      end else if (read_address[11:5] == 7'b0101_000) begin
        if (read_address[4:2] < 3'(FAIL_REGS)) begin
          read_value = fail_image[read_address[4:2]];
        end
      end
    end
  end

  // held until the next read, since the slave drives rdata from it
  always_ff @(posedge aclk) begin
    if (reg_read) begin
      reg_read_data <= read_value;
    end
  end

endmodule
