// the tests are class methods because Verilator compiles a method once but copies a task into every caller
package mhx_tests_pkg;
  import mhx_tb_pkg::*;

  class mhx_tests;

    static bit run_state;
    static longint reset_release;

    static task automatic cycles(int count);
      repeat (count)
        @(tick);
    endtask

    // register access through the driver's queues
    static task automatic after_edge();
      do
        @(tick);
      while (aclk_phase);
    endtask

    static task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe = 4'hF, input logic [2:0] prot = 3'd0,
                                    input int data_lag = 0, input int response_lag = 0);
      int ticket;
      ticket = axi_writes_queued++;
      axi_write_queue.push_back('{address: address, data: data, strobe: strobe, prot: prot, data_lag: data_lag,
                                  response_lag: response_lag});
      -> axi_write_kick;
      while (axi_writes_done <= ticket)
        @(tick);
      axi_accesses++;
    endtask

    static task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                                   input logic [2:0] prot = 3'd0, input int response_lag = 0);
      int ticket;
      ticket = axi_reads_queued++;
      axi_read_queue.push_back('{address: address, data: '0, strobe: '0, prot: prot, data_lag: 0,
                                 response_lag: response_lag});
      -> axi_read_kick;
      while (axi_reads_done <= ticket)
        @(tick);
      data = axi_read_results[ticket];
      axi_accesses++;
    endtask

    static task automatic register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_write(address, data, strobe);
      if (address == REG_HOST_ENABLE)
        host_enable_changed = cycle;
    endtask

    static task automatic expect_register(logic [11:0] address, logic [31:0] wanted, logic [31:0] mask, string what);
      logic [31:0] data;
      axi_read(address, data);
      if ((data & mask) != (wanted & mask))
        fail($sformatf("%s at %h: read %h, expected %h under mask %h", what, address, data, wanted, mask));
    endtask

    static task automatic read_status(output logic [31:0] status);
      axi_read(REG_STATUS, status);
    endtask

    static task automatic wait_until_ready(int limit = 6000);
      logic [31:0] status;
      longint start;
      start = cycle;
      do begin
        read_status(status);
        if (cycle - start > limit) begin
          fail($sformatf("initialization or drain still busy, status %h", status));
          break;
        end
      end while (status[ST_INIT_BUSY] || status[ST_DRAIN_BUSY] || status[ST_INIT_PENDING]);
    endtask

    // configuration
    static function automatic void default_config();
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].priv.base = {8'd0, 32'(h << 16)};
        host_config[h].priv.size_log2 = 8;
        host_config[h].priv.index_base = h * 384;
        host_config[h].mode = 0;
        host_config[h].alternation = 1;
        host_config[h].write_weight = 8;
        host_config[h].shared_weight = 0;
        host_config[h].stride = 1;
        host_config[h].count = 0;
        host_config[h].seed = 16'h1000 + 16'(h * 977);
        host_config[h].priv_ops = '{read_opcode: h % 2 ? 4'h2 : 4'h1, write_opcode: h % 2 ? 4'h2 : 4'h1,
                                    snp_type: 3'(h), meta_field: 2'(h), meta_value: 2'(h + 1)};
        host_config[h].shared_ops = '{read_opcode: 4'h1, write_opcode: 4'h1, snp_type: 3'(7 - h),
                                      meta_field: 2'(h + 2), meta_value: 2'(h + 3)};
        host_config[h].ld_id = 4'(h + 2);
      end

      // host 3's window crosses a 32-bit line boundary
      host_config[3].priv.base = {8'h05, 32'hFFFF_FF80};
      shared_window = '{base: 40'h3A_0010_0000, size_log2: 10, index_base: 'hC00};
      key = 64'h0123_4567_89AB_CDEF;
      host_enable = 8'hFF;
      timeout_cycles = 4096;
      drain_cycles = 64;

      for (int p = 0; p < PORTS; p++) begin
        round_trip[p] = 100;
        write_latency[p] = 0;
        jitter[p] = 0;
        header_depth[p] = 16;
        beat_depth[p] = 32;
        reset_stages[p] = 3;
        freeze[p] = 0;
        starve_beats[p] = 0;
      end
      credit_delay = 2;
      random_devload = 1;
      lose_writes = 0;
      check_streams = 1;
    endfunction

    static task automatic program_host(int h);
      register_write(host_register(h, HOST_PRIV_BASE_LO), host_config[h].priv.base[31:0]);
      register_write(host_register(h, HOST_PRIV_BASE_HI), {24'd0, host_config[h].priv.base[39:32]});
      register_write(host_register(h, HOST_PRIV_CFG), {4'd0, 12'(host_config[h].priv.index_base), 12'd0,
                                                       4'(host_config[h].priv.size_log2)});
      register_write(host_register(h, HOST_STREAM), stream_word(host_config[h]));
      register_write(host_register(h, HOST_STRIDE), 32'(host_config[h].stride));
      register_write(host_register(h, HOST_COUNT), 32'(host_config[h].count));
      register_write(host_register(h, HOST_SEED), 32'(host_config[h].seed));
      register_write(host_register(h, HOST_PRIV_OPS), ops_word(host_config[h].priv_ops, host_config[h].ld_id));
      register_write(host_register(h, HOST_SHARED_OPS), ops_word(host_config[h].shared_ops, 4'd0));
    endtask

    static task automatic program_stream(int h);
      register_write(host_register(h, HOST_STREAM), stream_word(host_config[h]));
      register_write(host_register(h, HOST_COUNT), 32'(host_config[h].count));
    endtask

    static task automatic program_all();
      register_write(REG_TIMEOUT, 32'(timeout_cycles));
      register_write(REG_DRAIN, 32'(drain_cycles));
      register_write(REG_HOST_ENABLE, {24'd0, host_enable});
      register_write(REG_SHARED_BASE_LO, shared_window.base[31:0]);
      register_write(REG_SHARED_BASE_HI, {24'd0, shared_window.base[39:32]});
      register_write(REG_SHARED_CFG, {4'd0, 12'(shared_window.index_base), 12'd0, 4'(shared_window.size_log2)});
      for (int h = 0; h < HOSTS; h++)
        program_host(h);
    endtask

    static task automatic write_key();
      register_write(REG_KEY_LO, key[31:0]);
      register_write(REG_KEY_HI, key[63:32]);
    endtask

    static task automatic set_run(bit value);
      if (value && !run_state)
        reset_streams();
      if (value)
        default_ops_allowed = 0;
      run_state = value;
      register_write(REG_CONTROL, {31'd0, value});
    endtask

    static task automatic command(int bits);
      register_write(REG_COMMAND, 32'(bits));
    endtask

    // the bench starts an initialization only with no traffic in flight and takes the registers into use with it
    static task automatic initialize(bit with_key = 1);
      logic [31:0] status;
      longint start;
      if (with_key)
        write_key();
      command(1);
      take_into_use();
      start = cycle;
      do
        read_status(status);
      while (!status[ST_INIT_BUSY] && !status[ST_DRAIN_BUSY] && cycle - start < 300);
      if (!status[ST_INIT_BUSY] && !status[ST_DRAIN_BUSY])
        fail("COMMAND.init started no initialization");
      wait_until_ready();
      read_status(status);
      if (status[ST_KEY_STALE] == with_key)
        fail($sformatf("key_stale is %0d after an initialization %s a key write", status[ST_KEY_STALE],
                       with_key ? "with" : "without"));
    endtask

    static task automatic power_up(bit configure = 1);
      core_reset_n = 0;
      axi_reset_n = 0;
      run_state = 0;
      cycles(10);
      after_edge();
      core_reset_n = 1;
      axi_reset_n = 1;
      reset_release = cycle;
      if (configure) begin
        axi_write(REG_DRAIN, 32'(drain_cycles));
        wait_until_ready();
        program_all();
        initialize();
        clear_observations();
      end
    endtask

    // rst_n alone, with an AXI access in the first cycle after it
    static task automatic core_reset(int low_cycles = 6);
      logic [31:0] data;
      after_edge();
      core_reset_n = 0;
      cycles(low_cycles - 1);
      after_edge();
      core_reset_n = 1;
      for (int p = 0; p < PORTS; p++) begin
        freeze[p] = 0;
        starve_beats[p] = 0;
        starve_headers[p] = 0;
      end
      reset_release = cycle;
      take_into_use();
      reset_streams();
      clear_observations();
      axi_read(counter_register(0, WR_ISSUED), data);
      if (data != 0)
        fail($sformatf("WR_ISSUED read %0d in the first cycle after a core reset", data));
    endtask

    static task automatic axi_reset(int low_cycles = 8);
      logic [31:0] data;
      after_edge();
      default_ops_allowed = run_state;
      axi_reset_n = 0;
      cycles(low_cycles - 1);
      after_edge();
      axi_reset_n = 1;
      run_state = 0;
      axi_read(REG_ID, data);
      expect_equal("ID in the first cycle after an AXI reset", data, ID_VALUE);
    endtask

    static task automatic expect_running(string when);
      logic [31:0] status;
      cycles(16);
      read_status(status);
      if (!status[ST_RUNNING] || status[ST_KEY_STALE]) begin
        fail($sformatf("%s: hosts not running, status %h", when, status));

        // go on with a fresh initialization so that the rest of the run still checks something
        set_run(0);
        initialize();
        set_run(1);
      end
    endtask

    // a core reset clears the key-written flag, so the hosts wait for a new key and an initialization
    static task automatic restart_after_core_reset(string when);
      logic [31:0] status;
      cycles(200);
      read_status(status);
      if (!status[ST_KEY_STALE] || status[ST_RUNNING])
        fail($sformatf("%s: hosts may run after a core reset with no key written since, status %h", when, status));
      write_key();
      cycles(100);
      read_status(status);
      if (!status[ST_KEY_STALE] || status[ST_RUNNING])
        fail($sformatf("%s: a key write without an initialization released the run, status %h", when, status));
      for (int p = 0; p < PORTS; p++)
        if (headers[p][EV_WRITE] + headers[p][EV_READ] != 0)
          fail($sformatf("%s: port %0d sent %0d requests after a core reset before an initialization", when, p,
                         headers[p][EV_WRITE] + headers[p][EV_READ]));
      set_run(0);
      initialize();
      set_run(1);
      expect_running(when);
    endtask

    static task automatic wait_idle(int limit = 6000);
      longint start;
      bit idle;
      start = cycle;
      do begin
        cycles(8);
        idle = 1;
        for (int p = 0; p < PORTS; p++)
          if (outstanding[p] != 0 || pending_responses[p] != 0 || extra_header[p].size() != 0
              || cycle - last_header_cycle[p] < 100 || cycle - last_response_cycle[p] < 40)
            idle = 0;
        if (idle)
          settled_version = done_version;
        if (cycle - start > limit) begin
          fail($sformatf("traffic did not drain: outstanding %0d/%0d, pending %0d/%0d", outstanding[0],
                         outstanding[1], pending_responses[0], pending_responses[1]));
          break;
        end
      end while (!idle);

      // every S2M credit is back once the block has consumed every response
      for (int p = 0; p < PORTS; p++)
        if (s2m_credits_held[p][0] != S2M_DEPTH || s2m_credits_held[p][1] != S2M_DEPTH)
          fail($sformatf("port %0d holds %0d/%0d S2M credits when idle, expected %0d/%0d", p, s2m_credits_held[p][0],
                         s2m_credits_held[p][1], S2M_DEPTH, S2M_DEPTH));
    endtask

    // counters and the bench's own counts start again together, with traffic idle
    static task automatic clear_counters();
      command(2);
      cycles(8);
      clear_observations();
    endtask

    static task automatic stop_and_drain();
      set_run(0);
      wait_idle();
    endtask

    static task automatic read_counters(output int values [PORTS][COUNTERS]);
      logic [31:0] data;
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < COUNTERS; c++) begin
          axi_read(counter_register(p, c), data);
          values[p][c] = int'(data);
        end
    endtask

    static task automatic read_counter(int p, int c, output int value);
      logic [31:0] data;
      axi_read(counter_register(p, c), data);
      value = int'(data);
    endtask

    // counters against what the device saw since they were last cleared, with traffic idle
    static task automatic check_counters(bit devload = 1);
      int values [PORTS][COUNTERS];
      read_counters(values);
      for (int p = 0; p < PORTS; p++) begin
        $display("port %0d counters: wr_issued %0d rd_issued %0d wr_done %0d rd_pass %0d rd_unchecked %0d",
                 p, values[p][WR_ISSUED], values[p][RD_ISSUED], values[p][WR_DONE], values[p][RD_PASS],
                 values[p][RD_UNCHECKED]);
        $display("port %0d counters: failures %0d retries %0d skips %0d table_full %0d devload %0d dropped %0d", p,
                 values[p][FAILURES], values[p][RETRIES], values[p][SKIPS], values[p][TABLE_FULL], values[p][DEVLOAD],
                 values[p][DROPPED]);
        expect_equal($sformatf("port %0d WR_ISSUED", p), values[p][WR_ISSUED], headers[p][EV_WRITE]);
        expect_equal($sformatf("port %0d RD_ISSUED", p), values[p][RD_ISSUED], headers[p][EV_READ]);
        expect_equal($sformatf("port %0d WR_DONE", p), values[p][WR_DONE], headers[p][EV_NDR]);
        expect_equal($sformatf("port %0d RD_PASS + RD_UNCHECKED", p), values[p][RD_PASS] + values[p][RD_UNCHECKED],
                     headers[p][EV_DRS] - failed_reads[p]);
        expect_equal($sformatf("port %0d DROPPED", p), values[p][DROPPED], drained[p]);
        if (devload)
          expect_equal($sformatf("port %0d DEVLOAD", p), values[p][DEVLOAD], devload_count[p]);
      end
    endtask

    static task automatic check_clean(string when);
      int failures;
      logic [31:0] data;
      for (int p = 0; p < PORTS; p++) begin
        read_counter(p, FAILURES, failures);
        if (failures != 0)
          fail($sformatf("%s: port %0d FAILURES %0d with a correct device", when, p, failures));
      end
      axi_read(REG_FAIL_STATUS, data);
      if (data[0])
        fail($sformatf("%s: failure logged with a correct device: code %0d port %0d host %0d tag %0d", when,
                       data[4:1], data[5], data[8:6], data[15:9]));
    endtask

    static task automatic check_failures(int wanted0, int wanted1, string when);
      int failures;
      read_counter(0, FAILURES, failures);
      expect_equal($sformatf("%s: port 0 FAILURES", when), failures, wanted0);
      read_counter(1, FAILURES, failures);
      expect_equal($sformatf("%s: port 1 FAILURES", when), failures, wanted1);
    endtask

    // first-failure log, where -1 leaves a field unchecked
    static task automatic expect_log(string what, int code, int port, int host, int tag, logic [40:0] line,
                                     int seen, int lo, int hi);
      logic [31:0] status;
      logic [31:0] data;
      logic [39:0] logged_line;
      axi_read(REG_FAIL_STATUS, status);
      if (!status[0]) begin
        fail($sformatf("%s: nothing logged", what));
        return;
      end
      $display("%s: logged code %0d port %0d host %0d tag %0d", what, status[4:1], status[5], status[8:6],
               status[15:9]);
      expect_equal($sformatf("%s: code", what), status[4:1], code);
      if (port >= 0)
        expect_equal($sformatf("%s: port", what), status[5], port);
      if (host >= 0)
        expect_equal($sformatf("%s: host", what), status[8:6], host);
      if (tag >= 0)
        expect_equal($sformatf("%s: tag", what), status[15:9], tag);
      if (!line[40]) begin
        axi_read(REG_FAIL_LINE_LO, data);
        logged_line[31:0] = data;
        axi_read(REG_FAIL_LINE_HI, data);
        logged_line[39:32] = data[7:0];
        expect_equal($sformatf("%s: line", what), logged_line, line[39:0]);
      end
      if (seen >= 0) begin
        axi_read(REG_FAIL_SEEN, data);
        expect_equal($sformatf("%s: seen version", what), data[20:0], seen);
      end
      if (lo >= 0) begin
        axi_read(REG_FAIL_LO, data);
        expect_equal($sformatf("%s: lo", what), data[20:0], lo);
      end
      if (hi >= 0) begin
        axi_read(REG_FAIL_HI, data);
        expect_equal($sformatf("%s: hi", what), data[20:0], hi);
      end
    endtask

    static task automatic wait_logged(string what, int limit);
      logic [31:0] status;
      longint start;
      start = cycle;
      do begin
        axi_read(REG_FAIL_STATUS, status);
        if (cycle - start > limit) begin
          fail($sformatf("%s: nothing logged after %0d cycles", what, limit));
          break;
        end
      end while (!status[0]);
    endtask

    static task automatic wait_fault(int count, int limit, string what);
      longint start;
      start = cycle;
      while (fault_log.size() < count) begin
        cycles(4);
        if (cycle - start > limit) begin
          fail($sformatf("%s: the device found no request to fault", what));
          break;
        end
      end
    endtask

    static task automatic arm(int port, fault_t kind, int want_write, int want_shared = -1, int host = -1,
                              int delay = 0, int want_checked = -1, int replay_version = 0);
      fault_queue[port].push_back('{kind: kind, want_write: want_write, want_shared: want_shared, host: host,
                                    delay: delay, want_checked: want_checked, replay_version: replay_version});
    endtask

    // lines per 1,000 cycles from the first to the last event inside the window
    static function automatic real rate(int p, int kind);
      if (event_count[p][kind] < 2)
        return 0.0;
      return 1000.0 * real'(event_count[p][kind] - 1) / real'(event_last[p][kind] - event_first[p][kind]);
    endfunction

    static task automatic measure(int warm, int window, string label, output real lowest);
      cycles(warm);
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < 4; k++)
          event_count[p][k] = 0;
        s2m_stalls[p] = 0;
        m2s_dry[p] = 0;
      end
      measuring = 1;
      cycles(window);
      measuring = 0;
      lowest = 1.0e9;
      for (int p = 0; p < PORTS; p++) begin
        $display("%s port %0d lines per 1000 cycles: write %0.1f read request %0.1f read data %0.1f completion %0.1f",
                 label, p, rate(p, EV_WRITE), rate(p, EV_READ), rate(p, EV_DRS), rate(p, EV_NDR));
        $display("%s port %0d cycles with responses waiting for S2M credits %0d, with M2S credits short %0d",
                 label, p, s2m_stalls[p], m2s_dry[p]);
        if (rate(p, EV_WRITE) < lowest)
          lowest = rate(p, EV_WRITE);
        if (rate(p, EV_DRS) < lowest)
          lowest = rate(p, EV_DRS);
      end
    endtask

    // all eight hosts on private windows: sequential, strided, LFSR and sequential again
    static function automatic void mixed_streams();
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].mode = (h % 4 == 3) ? 0 : h % 4;
        host_config[h].stride = 3;
        host_config[h].alternation = 1;
        host_config[h].shared_weight = 0;
      end

      // mode 3 is the LFSR as well, and a zero seed runs as 1
      host_config[7].mode = 3;
      host_config[6].seed = 0;
    endfunction

    // first let the block spend its header credits, then hold every response and top the credits up to 128 tags,
    // of which the block may use only those that never timed out
    static task automatic wait_outstanding_full(string what, int limit = 2000);
      longint start;
      start = cycle;
      for (int p = 0; p < PORTS; p++)
        starve_headers[p] = 1;
      while (block_header_credits[0] != 0 || block_header_credits[1] != 0) begin
        cycles(1);
        if (cycle - start > limit) begin
          fail($sformatf("%s: header credits %0d/%0d never used up", what, block_header_credits[0],
                         block_header_credits[1]));
          break;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        freeze[p] = 1;
        starve_headers[p] = 0;
      end
      while (!(outstanding[0] == TAGS - quarantined_tags[0] && outstanding[1] == TAGS - quarantined_tags[1]
               && block_header_credits[0] == quarantined_tags[0] && block_header_credits[1] == quarantined_tags[1]))
      begin
        cycles(1);
        if (cycle - start > limit) begin
          fail($sformatf("%s: outstanding %0d/%0d with %0d/%0d header credits left, expected %0d/%0d tags", what,
                         outstanding[0], outstanding[1], block_header_credits[0], block_header_credits[1],
                         TAGS - quarantined_tags[0], TAGS - quarantined_tags[1]));
          break;
        end
      end
    endtask

    // credits the bench returned must all be usable by the block
    static task automatic check_credit_accounting(string what);
      wait_outstanding_full(what);
      for (int p = 0; p < PORTS; p++) begin
        freeze[p] = 0;
        starve_beats[p] = 1;
      end
      cycles(300);
      for (int p = 0; p < PORTS; p++) begin
        if (block_beat_credits[p] >= 2)
          fail($sformatf("%s: port %0d stopped writing with %0d beat credits", what, p, block_beat_credits[p]));
        starve_beats[p] = 0;
      end
    endtask

    // tests
    static task automatic test_workload();
      real lowest;
      real random_order;
      int values [PORTS][COUNTERS];
      watchdog_limit = 40000;
      power_up();

      // strict alternation over random lines of the private windows
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].mode = 2;
        host_config[h].alternation = 1;
        host_config[h].shared_weight = 0;
      end
      program_all();
      initialize();
      clear_observations();
      set_run(1);
      measure(800, 8000, "workload", lowest);
      $display("FIGURE lines_per_kcycle %0d", int'($floor(lowest)));
      if (lowest < 500.0)
        fail($sformatf("workload: %0.1f lines per 1000 cycles, below the target of 500", lowest));
      stop_and_drain();
      check_counters();
      check_clean("workload");
      read_counters(values);
      if (values[0][RD_PASS] == 0 || values[1][RD_PASS] == 0)
        fail("workload: no checked read passed");

      // random opcode order, half of the requests writes
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].alternation = 0;
        host_config[h].write_weight = 8;
        program_stream(h);
      end
      clear_counters();
      set_run(1);
      measure(600, 4000, "random opcode order", random_order);
      $display("random opcode order lines_per_kcycle %0d", int'($floor(random_order)));

      // the hosts' own draws set the mix, so one kind runs ahead: that kind must nearly fill its lane (500 writes on
      // the data lane, or reads in the header slots the writes leave), and the header lane must stay nearly full
      for (int p = 0; p < PORTS; p++) begin
        if (rate(p, EV_WRITE) < 475.0 && rate(p, EV_READ) < 475.0)
          fail($sformatf("random opcode order: port %0d sends %0.1f writes and %0.1f reads, neither kind near its lane",
                         p, rate(p, EV_WRITE), rate(p, EV_READ)));
        if (rate(p, EV_WRITE) + rate(p, EV_READ) < 930.0)
          fail($sformatf("random opcode order: port %0d sends %0.1f headers per 1000 cycles, below 930", p,
                         rate(p, EV_WRITE) + rate(p, EV_READ)));
      end
      stop_and_drain();
      check_counters();
      check_clean("random opcode order");
    endtask

    static task automatic test_strides();
      real lowest;
      string name;
      int wanted [HOSTS];
      watchdog_limit = 90000;
      power_up();
      lookup_bound();
      for (int phase = 0; phase < 3; phase++) begin
        if (phase > 0)
          stop_and_drain();
        name = phase == 0 ? "aligned" : phase == 1 ? "stride16" : "stride64";
        for (int h = 0; h < HOSTS; h++) begin
          host_config[h].alternation = 1;
          case (phase)
            0: begin
              // host h and host h + 4 walk the same banks in the same cycles, four banks apart from their neighbours
              host_config[h].mode = 0;
              host_config[h].priv.size_log2 = 4;
              host_config[h].priv.index_base = (h % 4) * 'h40 + (h / 4) * 'h110;
            end
            1: begin
              host_config[h].mode = 1;
              host_config[h].stride = 16;
              host_config[h].priv.size_log2 = 8;
              host_config[h].priv.index_base = h * 384;
            end
            default: begin
              host_config[h].mode = 1;
              host_config[h].stride = 64;
              host_config[h].priv.size_log2 = 8;
              host_config[h].priv.index_base = h * 384;
            end
          endcase
        end
        program_all();
        initialize();
        clear_counters();
        set_run(1);
        measure(600, 3000, name, lowest);
        $display("strides %s lines_per_kcycle %0d", name, int'($floor(lowest)));
        if (lowest < 500.0)
          fail($sformatf("strides %s: %0.1f lines per 1000 cycles, below 500", name, lowest));
      end
      stop_and_drain();
      check_counters();
      check_clean("strides");

      // each bank in turn, every host on one line of it (index {h, h ^ bank})
      for (int bank = 0; bank < 16; bank++) begin
        name = $sformatf("bank %0d", bank);
        for (int h = 0; h < HOSTS; h++) begin
          host_config[h].mode = 0;
          host_config[h].priv.size_log2 = 0;
          host_config[h].priv.index_base = (h << 4) | (h ^ bank);
          register_write(host_register(h, HOST_PRIV_CFG), {4'd0, 12'(host_config[h].priv.index_base), 12'd0, 4'd0});
        end
        initialize();
        clear_counters();
        set_run(1);
        measure(1000, 800, name, lowest);
        check_bank_share(name);
        stop_and_drain();
        check_counters();
        check_clean(name);
      end

      // a stride of 0x110 stays on one bank for its first 16 requests, and bases j and 0x808 + j walk the same banks
      // without sharing an index, so each run start puts host h and host h + 4 on one bank for 32 requests
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].mode = 1;
        host_config[h].stride = 'h110;
        host_config[h].priv.size_log2 = 12;
        host_config[h].priv.index_base = h < 4 ? h : 'h808 + h - 4;
        host_config[h].count = 32;
        wanted[h] = 0;
      end
      program_all();
      initialize();
      clear_counters();
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 4; k++)
          event_count[p][k] = 0;
      measuring = 1;
      for (int burst = 0; burst < 12; burst++) begin
        for (int h = 0; h < HOSTS; h++)
          wanted[h] += 32;
        set_run(1);
        wait_hosts_done(wanted, 2000, "stride272 bursts");
        set_run(0);
      end
      measuring = 0;
      $display("strides stride272 bursts lines per 1000 cycles: write %0.1f/%0.1f read data %0.1f/%0.1f",
               rate(0, EV_WRITE), rate(1, EV_WRITE), rate(0, EV_DRS), rate(1, EV_DRS));
      check_bank_bound("stride272 bursts", 125.0);
      stop_and_drain();
      check_counters();
      check_clean("stride272 bursts");

      // the same bursts, each ending at an idle point
      // Every line is written once per burst, so its completion leaves the distance at 0 and the next burst's read of
      // it must take the completed version as its snapshot. A 10-cycle round trip brings the completions back while
      // the issue lookups still hold the banks, so that they wait in every slot of their lane queues.
      for (int p = 0; p < PORTS; p++)
        round_trip[p] = 10;
      for (int burst = 0; burst < 2; burst++) begin
        for (int h = 0; h < HOSTS; h++)
          wanted[h] += 32;
        set_run(1);
        wait_hosts_done(wanted, 2000, "stride272 bursts with idle points");
        stop_and_drain();
      end
      check_counters();
      check_clean("stride272 bursts with idle points");
    endtask

    // the bank serves one lookup per cycle, shared in turn by the eight lanes that want it (issue write, issue read,
    // write completion and read completion of each port), so each lane gets 125 per 1000 cycles
    static task automatic check_bank_share(string name);
      string kinds [4] = '{"writes", "read requests", "read data", "completions"};
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 4; k++)
          if (rate(p, k) < 122.5 || rate(p, k) > 127.5)
            fail($sformatf("strides %s: port %0d moves %0.1f %s per 1000 cycles, its share of the bank is 125", name, p,
                           rate(p, k), kinds[k]));
    endtask

    // every port at least at the bank bound each way
    static task automatic check_bank_bound(string name, real bound);
      for (int p = 0; p < PORTS; p++)
        if (rate(p, EV_WRITE) < bound || rate(p, EV_DRS) < bound)
          fail($sformatf("strides %s: port %0d moves %0.1f writes and %0.1f reads per 1000 cycles, below %0.1f", name,
                         p, rate(p, EV_WRITE), rate(p, EV_DRS), bound));
    endtask

    // golden lookups timed at the pins
    // A stale read's verdict waits for its completion lookup; a screened-out read response has no lookup and reaches
    // the verdict in the cycle after its record check (Completion pipeline). Both count in FAILURES, so the earliest
    // FAILURES read that shows each, one response at a time, differ by the lookup and the register path cancels.
    // The verdict is two stages, and the specification does not say whether a screened-out response passes both,
    // so the difference is the lookup plus 0 or 1 cycle. Issue lookups are offered at pick + 15, which hides any
    // lookup up to 12 cycles, and write completions wait for no return, so neither is timed here.
    static function automatic int golden_bank(int index);
      return (index ^ (index >> 4) ^ (index >> 8)) & 'hF;
    endfunction

    static function automatic bit before_aclk_edge(longint at);
      return ((at - cycle) % 2 == 0) == aclk_phase;
    endfunction

    // a read response for a tag with no request outstanding
    static function automatic logic [63:0] unknown_tag_header();
      return {40'h0, 2'd0, 4'd0, 1'b0, 2'd0, 7'h55, 2'd0, 2'd0, 3'd0, 1'b1};
    endfunction

    // one response sent in a chosen cycle and one FAILURES read whose address is taken offset cycles later
    static task automatic timed_trial(int port, bit screened, int offset, output bit seen, output logic [39:0] line);
      logic [31:0] failures_before;
      logic [31:0] value;
      logic [31:0] failures_after;
      longint send_at;
      axi_read(counter_register(port, FAILURES), failures_before);
      send_at = cycle + 4;
      if (!before_aclk_edge(send_at + offset))
        send_at++;
      if (screened)
        extra_header[port].push_back(unknown_tag_header());
      release_cycle[port] = send_at;

      // the driver raises arvalid at once and the slave takes it at the next aclk edge
      while (cycle < send_at + offset - 1)
        @(tick);
      axi_read(counter_register(port, FAILURES), value);
      if (last_response_cycle[port] != send_at)
        fail($sformatf("lookup_bound: port %0d response not sent in cycle %0d", port, send_at));
      if (axi_read_address_cycle - send_at != offset)
        fail($sformatf("lookup_bound: FAILURES read taken %0d cycles after the response, aimed at %0d",
                       axi_read_address_cycle - send_at, offset));
      seen = value != failures_before;
      line = last_response_line[port];

      cycles(32);
      axi_read(counter_register(port, FAILURES), failures_after);
      if (failures_after != failures_before + 1)
        fail($sformatf("lookup_bound: port %0d FAILURES went from %0d to %0d over one %s", port, failures_before,
                       failures_after, screened ? "screened-out response" : "stale read"));
    endtask

    static task automatic screened_threshold(int port, output int threshold);
      bit seen;
      logic [39:0] line;
      threshold = -1;
      for (int offset = 4; offset < 64 && threshold < 0; offset++) begin
        timed_trial(port, 1, offset, seen, line);
        if (seen && offset == 4)
          fail($sformatf("lookup_bound: port %0d screened-out response counted at the first offset tried", port));
        if (seen)
          threshold = offset;
      end
      if (threshold < 0)
        fail($sformatf("lookup_bound: port %0d screened-out response not counted within 64 cycles", port));
      $display("lookup_bound port %0d screened-out read response in FAILURES from +%0d cycles", port, threshold);
    endtask

    // Each bank is tried first at the bound and then a cycle at a time towards the edge, and once the edge is
    // found both sides of it are tried again, so every figure rests on at least two trials each way.
    static task automatic bank_thresholds(int port, int host, int screened_at, int bound, int reads,
                                          output int seen_from [16], output int missed_at [16]);
      int trials [16];
      foreach (seen_from[b]) begin
        seen_from[b] = -1;
        missed_at[b] = -1;
        trials[b] = 0;
      end

      for (int k = 0; k < reads; k++) begin
        int bank;
        int offset;
        bit seen;
        logic [39:0] line;
        bank = golden_bank((host_config[host].priv.index_base + k % 16) % 4096);
        if (seen_from[bank] < 0)
          offset = missed_at[bank] < 0 ? screened_at + bound : missed_at[bank] + 1;
        else if (missed_at[bank] < seen_from[bank] - 1)
          offset = seen_from[bank] - 1;
        else
          offset = trials[bank] % 2 ? missed_at[bank] : seen_from[bank];

        timed_trial(port, 0, offset, seen, line);
        if (line != host_config[host].priv.base + 40'(k % 16))
          fail($sformatf("lookup_bound: port %0d read %0d answered for line %h, expected %h", port, k, line,
                         host_config[host].priv.base + 40'(k % 16)));
        trials[bank]++;
        if (seen && offset <= missed_at[bank])
          fail($sformatf("lookup_bound: port %0d bank %0d counted at +%0d but not at +%0d", port, bank, offset,
                         missed_at[bank]));
        if (!seen && seen_from[bank] >= 0 && offset >= seen_from[bank])
          fail($sformatf("lookup_bound: port %0d bank %0d not counted at +%0d but at +%0d", port, bank, offset,
                         seen_from[bank]));
        if (seen && (seen_from[bank] < 0 || offset < seen_from[bank]))
          seen_from[bank] = offset;
        if (!seen && offset > missed_at[bank])
          missed_at[bank] = offset;
      end
    endtask

    // The lookup is 6 cycles or more at every bank and the extra verdict cycle is 0 or 1 whatever the bank, so a
    // bank whose figure exceeds the fastest bank's by one has a lookup of 7 or more.
    static task automatic report_lookups(int port, int screened_at, int bound, int seen_from [16],
                                         int missed_at [16]);
      int fastest;
      int slowest;
      int extra;
      int worst;
      string banks;
      string exact;
      fastest = 1000;
      slowest = 0;
      worst = 0;
      banks = "";
      for (int b = 0; b < 16; b++) begin
        if (seen_from[b] < 0 && missed_at[b] < 0) begin
          fail($sformatf("lookup_bound: port %0d bank %0d not measured", port, b));
          continue;
        end
        banks = {banks, $sformatf(" %0d", b)};
        if (seen_from[b] >= 0 && seen_from[b] - screened_at < fastest)
          fastest = seen_from[b] - screened_at;
        if (seen_from[b] < 0 && missed_at[b] - screened_at + 1 > slowest)
          slowest = missed_at[b] - screened_at + 1;
        if (seen_from[b] >= 0 && seen_from[b] - screened_at > slowest)
          slowest = seen_from[b] - screened_at;
      end
      if (fastest < LOOKUP_CYCLES) begin
        fail($sformatf("lookup_bound: port %0d stale read verdict %0d cycles after a screened-out one, below %0d",
                       port, fastest, LOOKUP_CYCLES));
        fastest = LOOKUP_CYCLES;
      end
      extra = fastest - LOOKUP_CYCLES < 1 ? fastest - LOOKUP_CYCLES : 1;

      for (int b = 0; b < 16; b++) begin
        int least;
        if (seen_from[b] < 0 && missed_at[b] < 0)
          continue;
        if (seen_from[b] < 0) begin
          least = missed_at[b] - screened_at + 1 - extra;
          $display("lookup_bound port %0d completion bank %0d: stale read over %0d cycles later, lookup %0d or more",
                   port, b, missed_at[b] - screened_at, least);
        end else begin
          least = seen_from[b] - screened_at - extra;
          exact = missed_at[b] == seen_from[b] - 1 ? "" : "at most ";
          $display("lookup_bound port %0d completion bank %0d: stale read %s%0d cycles later, lookup %0d to %0d cycles",
                   port, b, exact, seen_from[b] - screened_at, least, seen_from[b] - screened_at);
        end
        if (least > worst)
          worst = least;
        if (least > bound)
          fail($sformatf("lookup_bound: port %0d bank %0d lookup takes %0d cycles or more, bound %0d", port, b, least,
                         bound));
      end
      $display("lookup_bound port %0d completion: banks%s measured", port, banks);
      $display("lookup_bound port %0d completion: stale read %0d to %0d cycles later, lookup at least %0d, bound %0d",
               port, fastest, slowest, worst, bound);
    endtask

    static task automatic lookup_bound();
      host_config_t saved [HOSTS];
      logic [7:0] saved_enable;
      int saved_timeout;
      int saved_round_trip [PORTS];
      int hosts [PORTS] = '{0, 4};
      int screened_at [PORTS];
      int seen_from [PORTS][16];
      int missed_at [PORTS][16];
      int bound;
      int reads;
      longint start;
      if (!$value$plusargs("lookup_bound=%d", bound))
        bound = LOOKUP_CYCLES;
      // four trials per bank
      reads = 64;
      saved = host_config;
      saved_enable = host_enable;
      saved_timeout = timeout_cycles;
      saved_round_trip = round_trip;
      $display("lookup_bound: completion read lookups of ports 0 and 1, one at a time, bound %0d cycles", bound);

      // one host per port over 16 lines, one on each bank, each written once so that its reads are checked
      timeout_cycles = 1 << 16;
      host_enable = 8'h11;
      foreach (hosts[p]) begin
        int h;
        h = hosts[p];
        host_config[h].priv.size_log2 = 4;
        host_config[h].priv.index_base = p == 0 ? 'h000 : 'h110;
        host_config[h].mode = 0;
        host_config[h].alternation = 0;
        host_config[h].write_weight = 16;
        host_config[h].shared_weight = 0;
        host_config[h].count = 16;
        round_trip[p] = 10;
      end
      program_all();
      initialize();
      clear_counters();
      set_run(1);
      start = cycle;
      while (headers[0][EV_WRITE] < 16 || headers[1][EV_WRITE] < 16) begin
        cycles(8);
        if (cycle - start > 2000) begin
          fail($sformatf("lookup_bound: %0d/%0d of 16 writes sent", headers[0][EV_WRITE], headers[1][EV_WRITE]));
          break;
        end
      end
      set_run(0);
      wait_idle();

      // screened-out read responses, with no tag outstanding
      foreach (hosts[p]) begin
        hold_responses[p] = 1;
        screened_threshold(p, screened_at[p]);
      end

      // stale reads, held by the device and answered one at a time
      foreach (hosts[p]) begin
        host_config[hosts[p]].write_weight = 0;
        host_config[hosts[p]].count = reads;
        program_stream(hosts[p]);
        repeat (reads)
          arm(p, FAULT_VERSION, 0);
      end
      set_run(1);
      start = cycle;
      while (headers[0][EV_READ] < reads || headers[1][EV_READ] < reads) begin
        cycles(8);
        if (cycle - start > 3000) begin
          fail($sformatf("lookup_bound: %0d/%0d of %0d reads sent", headers[0][EV_READ], headers[1][EV_READ],
                         reads));
          break;
        end
      end
      cycles(40);
      foreach (hosts[p]) begin
        bank_thresholds(p, hosts[p], screened_at[p], bound, reads, seen_from[p], missed_at[p]);
        report_lookups(p, screened_at[p], bound, seen_from[p], missed_at[p]);
      end

      foreach (hosts[p]) begin
        hold_responses[p] = 0;
        fault_queue[p].delete();
      end
      set_run(0);
      wait_idle();

      host_config = saved;
      host_enable = saved_enable;
      timeout_cycles = saved_timeout;
      round_trip = saved_round_trip;
      register_write(REG_TIMEOUT, 32'(timeout_cycles));
      register_write(REG_HOST_ENABLE, {24'd0, host_enable});
      foreach (hosts[p])
        program_stream(hosts[p]);
      command(4);
      clear_counters();
    endtask

    static task automatic test_lookup_bound();
      watchdog_limit = 40000;
      power_up();
      lookup_bound();
      check_clean("lookup_bound");
    endtask

    static task automatic test_latency120();
      real lowest;
      watchdog_limit = 30000;
      power_up();
      mixed_streams();
      for (int p = 0; p < PORTS; p++)
        round_trip[p] = 120;
      program_all();
      initialize();
      clear_observations();
      set_run(1);
      peak_outstanding = '{0, 0};
      measure(800, 4000, "latency120", lowest);
      $display("latency120 lines_per_kcycle %0d with round trip 120, peak tags %0d/%0d of %0d", int'($floor(lowest)),
               peak_outstanding[0], peak_outstanding[1], TAGS);
      // 128 tags held for the round trip plus a few cycles of the block cover about 120 cycles
      if (lowest < 475.0)
        fail($sformatf("latency120: %0.1f lines per 1000 cycles, below 95%% of the target", lowest));
      stop_and_drain();
      check_counters();
      check_clean("latency120");
    endtask

    static task automatic shared_writers(logic [7:0] writers, logic [7:0] private_writers, int count);
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].alternation = 0;
        host_config[h].write_weight = 16;
        host_config[h].shared_weight = writers[h] ? 16 : 0;
        host_config[h].count = count;
        program_stream(h);
      end
      host_enable = writers | private_writers;
      register_write(REG_HOST_ENABLE, {24'd0, host_enable});
    endtask

    static task automatic wait_hosts_done(int wanted [HOSTS], int limit, string what);
      longint start;
      bit done;
      start = cycle;
      do begin
        cycles(8);
        done = 1;
        for (int h = 0; h < HOSTS; h++)
          if (header_host[h] < wanted[h])
            done = 0;
        if (cycle - start > limit) begin
          fail($sformatf("%s: hosts did not finish: %0d %0d %0d %0d %0d %0d %0d %0d", what, header_host[0],
                         header_host[1], header_host[2], header_host[3], header_host[4], header_host[5], header_host[6],
                         header_host[7]));
          break;
        end
      end while (!done);
    endtask

    // a host with only shared writes is picked once every three cycles from the run start to its last accepted pick,
    // and every pick that did not reach the device as a write was a retry
    static task automatic check_retries(logic [7:0] writers, string what);
      int retries;
      int writes;
      longint first;
      real picks;
      first = -1;
      for (int h = 0; h < HOSTS; h++)
        if (writers[h] && (first < 0 || host_first_header[h] < first))
          first = host_first_header[h];
      picks = 0.0;
      writes = 0;
      for (int h = 0; h < HOSTS; h++)
        if (writers[h]) begin
          picks += real'(host_last_header[h] - first) / 3.0 + 1.0;
          writes += header_host[h];
        end
      retries = 0;
      for (int p = 0; p < PORTS; p++) begin
        int value;
        read_counter(p, RETRIES, value);
        retries += value;
      end
      $display("%s: %0d writes, %0d retries, %0.1f picks expected", what, writes, retries, picks);
      if (real'(retries + writes) > picks + 2.0 || real'(retries + writes) < picks - 2.0)
        fail($sformatf("%s: %0d writes and %0d retries, for %0.1f picks at one every three cycles", what, writes,
                       retries, picks));
    endtask

    static task automatic test_conflict();
      int values [PORTS][COUNTERS];
      int wanted [HOSTS];
      int retries;
      logic [39:0] line;
      real measured;
      real bound;
      int window;
      int writes;
      watchdog_limit = 60000;
      power_up();

      // one shared line
      shared_window.size_log2 = 0;
      program_all();
      initialize();
      clear_observations();
      line = shared_window.base;
      for (int p = 0; p < PORTS; p++) begin
        round_trip[p] = 40;
        jitter[p] = 6;
      end

      // host 0 and host 4 start in the same cycle: picks zero cycles apart
      shared_writers(8'h11, 8'h00, 8);
      set_run(1);
      wanted = '{8, 0, 0, 0, 8, 0, 0, 0};
      wait_hosts_done(wanted, 4000, "conflict zero apart");
      stop_and_drain();

      // host 4's private writes share port 1 with host 5, so host 5 picks one cycle after host 0
      shared_writers(8'h21, 8'h10, 8);
      set_run(1);
      wanted = '{16, 0, 0, 0, 16, 8, 0, 0};
      wait_hosts_done(wanted, 4000, "conflict one apart");
      stop_and_drain();

      // two hosts of one port back to back
      shared_writers(8'h03, 8'h00, 8);
      set_run(1);
      wanted = '{24, 8, 0, 0, 16, 8, 0, 0};
      wait_hosts_done(wanted, 4000, "conflict back to back");
      stop_and_drain();

      if (!write_lines.exists(line) || write_lines[line] != 48)
        fail($sformatf("conflict: %0d writes of the shared line reached the device, expected 48",
                       write_lines.exists(line) ? write_lines[line] : 0));
      read_counters(values);
      retries = values[0][RETRIES] + values[1][RETRIES];
      $display("conflict: retries %0d/%0d", values[0][RETRIES], values[1][RETRIES]);
      if (retries == 0)
        fail("conflict: no retry with colliding shared writes");

      // every host reads the line back at version 48
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].write_weight = 0;
        host_config[h].shared_weight = 16;
        host_config[h].count = 4;
        program_stream(h);
      end
      host_enable = 8'hFF;
      register_write(REG_HOST_ENABLE, 32'hFF);
      set_run(1);
      wanted = '{28, 12, 4, 4, 20, 12, 4, 4};
      wait_hosts_done(wanted, 4000, "conflict reads");
      stop_and_drain();
      check_counters();
      check_clean("conflict");
      read_counters(values);
      if (values[0][RD_PASS] + values[1][RD_PASS] != 32)
        fail($sformatf("conflict: %0d shared reads passed, expected 32", values[0][RD_PASS] + values[1][RD_PASS]));

      // one host alone with shared writes back to back, to distinct lines and then to one line
      for (int p = 0; p < PORTS; p++) begin
        round_trip[p] = 20;
        jitter[p] = 0;
      end
      host_enable = 8'h01;
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].mode = 0;
        host_config[h].alternation = 0;
        host_config[h].write_weight = 16;
        host_config[h].shared_weight = 16;
        host_config[h].count = 96;
      end
      wanted = '{96, 0, 0, 0, 0, 0, 0, 0};
      for (int round = 0; round < 2; round++) begin
        shared_window.size_log2 = round == 0 ? 10 : 0;
        program_all();
        initialize();
        clear_counters();
        for (int k = 0; k < 4; k++)
          event_count[0][k] = 0;
        measuring = 1;
        set_run(1);
        wait_hosts_done(wanted, 8000, "one host with shared writes");
        measuring = 0;
        stop_and_drain();
        check_counters();
        check_clean("one host with shared writes");
        if (round == 0) begin
          $display("conflict one host: %0.1f shared writes per 1000 cycles to distinct lines", rate(0, EV_WRITE));

          // the result comes back two cycles after the pick, so a host picks at most every third cycle
          if (rate(0, EV_WRITE) > 1000.0 / 3.0 + 0.5)
            fail($sformatf("conflict one host: %0.1f shared writes per 1000 cycles, above one every three cycles",
                           rate(0, EV_WRITE)));
          expect_equal("distinct shared lines written by one host", write_lines.size(), 96);
          for (int i = 0; i < 96; i++) begin
            line = shared_window.base + 40'(i);
            if (!write_lines.exists(line) || write_lines[line] != 1)
              fail($sformatf("conflict one host: shared line %h written %0d times, expected once", line,
                             write_lines.exists(line) ? write_lines[line] : 0));
          end
        end else begin
          line = shared_window.base;
          if (!write_lines.exists(line) || write_lines[line] != 96 || write_lines.size() != 1)
            fail($sformatf("conflict one host: one shared line written %0d times in %0d lines, expected 96 times",
                           write_lines.exists(line) ? write_lines[line] : 0, write_lines.size()));
          check_retries(8'h01, "conflict one host on one line");
        end
      end

      // each host alone, then two hosts of one port in turn, on the one shared line
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].count = 16;
        program_stream(h);
      end
      for (int round = 0; round < 12; round++) begin
        logic [7:0] writers;
        int writes;
        string name;
        writers = round < 8 ? 8'(1 << round) : 8'(3 << (2 * (round - 8)));
        name = $sformatf("conflict writers %b on one line", writers);
        host_enable = writers;
        register_write(REG_HOST_ENABLE, {24'd0, host_enable});
        for (int h = 0; h < HOSTS; h++)
          wanted[h] = writers[h] ? 16 : 0;
        clear_counters();
        set_run(1);
        wait_hosts_done(wanted, 4000, name);
        stop_and_drain();
        check_counters();
        check_clean(name);
        writes = write_lines.exists(line) ? write_lines[line] : 0;
        if (writes != 16 * $countones(writers) || write_lines.size() != 1)
          fail($sformatf("%s: line written %0d times in %0d lines, expected %0d times", name, writes,
                         write_lines.size(), 16 * $countones(writers)));
        check_retries(writers, name);
      end
      for (int p = 0; p < PORTS; p++)
        round_trip[p] = 40;
      host_enable = 8'hFF;

      // sustained shared writes on distinct lines, limited by the table
      shared_window.size_log2 = 10;
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].mode = 2;
        host_config[h].count = 0;
        host_config[h].write_weight = 16;
        host_config[h].shared_weight = 16;
        host_config[h].alternation = 0;
      end
      for (int p = 0; p < PORTS; p++)
        jitter[p] = 0;
      program_all();
      initialize();
      clear_observations();
      set_run(1);
      cycles(600);
      writes = shared_writes;
      window = 3000;
      cycles(window);
      writes = shared_writes - writes;
      measured = real'(writes) / real'(window);
      bound = real'(CONFLICT_DEPTH) / real'(round_trip[0] + 20);
      $display("conflict shared_writes_per_cycle %0.3f bound %0.3f (depth %0d, round trip %0d)", measured, bound, CONFLICT_DEPTH,
               round_trip[0]);
      if (measured > real'(CONFLICT_DEPTH) / real'(round_trip[0]))
        fail("conflict: more shared writes in flight than the table holds");
      if (measured < 0.8 * bound)
        fail($sformatf("conflict: shared writes %0.3f per cycle, below 80%% of the bound", measured));
      stop_and_drain();
      read_counters(values);
      if (values[0][TABLE_FULL] + values[1][TABLE_FULL] == 0)
        fail("conflict: TABLE_FULL stayed at zero while the table limited shared writes");
      check_clean("conflict throughput");
    endtask

    // contenders for one shared line
    // One host writes the line without end and each joining host 8 times. The joining hosts are enabled with the
    // run, or about `delay` cycles after it, and each must have its writes completed within `limit` cycles of that.
    static task automatic fairness_trial(logic [7:0] joining, int latency, int delay, int limit, int unlimited = 0);
      string name;
      longint enabled;
      longint took;
      int done;
      logic [7:0] writers;
      writers = joining | 8'(1 << unlimited);
      name = $sformatf("conflict_fairness hosts %b latency %0d", writers, latency);
      for (int p = 0; p < PORTS; p++)
        write_latency[p] = latency;
      for (int h = 0; h < HOSTS; h++)
        if (writers[h]) begin
          host_config[h].mode = 0;
          host_config[h].alternation = 0;
          host_config[h].write_weight = 16;
          host_config[h].shared_weight = 16;
          host_config[h].count = h == unlimited ? 0 : 8;
          program_stream(h);
        end
      host_enable = delay == 0 ? writers : 8'(1 << unlimited);
      register_write(REG_HOST_ENABLE, {24'd0, host_enable});
      initialize();
      clear_counters();
      set_run(1);
      enabled = axi_write_address_cycle;

      // late enable
      if (delay > 0) begin
        while (cycle < enabled + delay - 1)
          @(tick);
        host_enable = writers;
        register_write(REG_HOST_ENABLE, {24'd0, host_enable});
        name = $sformatf("%s enabled %0d cycles after host %0d", name, axi_write_address_cycle - enabled, unlimited);
        enabled = axi_write_address_cycle;
      end

      do begin
        cycles(4);
        done = 0;
        for (int h = 0; h < HOSTS; h++)
          if (joining[h] && host_completions[h] >= 8)
            done++;
      end while (done < $countones(joining) && cycle - enabled < limit);
      took = cycle - enabled;
      set_run(0);
      for (int h = 0; h < HOSTS; h++)
        if (joining[h] && host_completions[h] < 8)
          fail($sformatf("%s: host %0d has %0d of 8 writes completed after %0d cycles, host %0d wrote %0d", name, h,
                         host_completions[h], took, unlimited, header_host[unlimited]));
      $display("%s: %0d cycles, host %0d wrote the line %0d times", name, took, unlimited, header_host[unlimited]);
      wait_idle();
      check_counters();
      check_clean(name);
      check_waits(joining, enabled, $countones(writers) - 1, name);
    endtask

    // other hosts' writes during each wait
    // Writes of one line leave in the order they were accepted, so a wait spans the host's previous header to its
    // next. The first wait counts from the enable and may take in the write then in flight.
    static function automatic void check_waits(logic [7:0] joining, longint enabled, int bound, string name);
      for (int h = 0; h < HOSTS; h++) begin
        int others;
        int longest;
        int own;
        if (!joining[h])
          continue;
        others = 0;
        longest = 0;
        own = 0;
        foreach (write_log[i]) begin
          if (write_log[i].cycle <= enabled)
            continue;
          if (write_log[i].host != h) begin
            others++;
            continue;
          end
          if (others > bound)
            fail($sformatf("%s: write %0d of host %0d waited for %0d writes of other hosts, bound %0d", name, own + 1,
                           h, others, bound));
          if (others > longest)
            longest = others;
          others = 0;
          own++;
          if (own == 8)
            break;
        end
        $display("%s: host %0d sent %0d writes, longest wait %0d writes of other hosts", name, h, own, longest);
      end
    endfunction

    static task automatic test_conflict_fairness();
      int alone [5] = '{5, 6, 7, 11, 12};
      watchdog_limit = 200000;
      shared_window.size_log2 = 0;
      host_enable = 8'h00;
      power_up();

      // host 4 starts with host 0
      foreach (alone[i])
        fairness_trial(8'h10, alone[i], 0, 3000);

      // late joiners, both ports
      for (int latency = 1; latency <= 12; latency++) begin
        fairness_trial(8'h10, latency, 40 + 2 * (latency % 4), 3200);
        fairness_trial(8'h02, latency, 40 + 2 * ((latency + 2) % 4), 3200);
      end

      // eight writers
      fairness_trial(8'hFE, 5, 0, 6000);

      // roles swapped across the ports
      for (int latency = 1; latency <= 12; latency++)
        for (int delay = 40; delay <= 46; delay += 2)
          fairness_trial(8'h01, latency, delay, 3200, 4);

      // roles swapped on port 1
      for (int latency = 1; latency <= 12; latency++)
        fairness_trial(8'h10, latency, 40 + 2 * ((latency + 1) % 4), 3200, 5);

      // port 1 inserting into entry 11
      fail_high_entries(4);
      for (int latency = 1; latency <= 12; latency++)
        for (int delay = 40; delay <= 46; delay += 2)
          fairness_trial(8'h01, latency, delay, 3200, 4);
    endtask

    // Shared writes of host 5 to other lines time out, and their entries stay valid and failed until a core reset.
    // Port 1 takes the highest free entry, so its next inserts land below them.
    static task automatic fail_high_entries(int count);
      window_t window;
      longint start;
      int failures;
      window = shared_window;
      shared_window = '{base: window.base + 40'h10_0000, size_log2: 4, index_base: window.index_base};
      host_config[5].mode = 0;
      host_config[5].alternation = 0;
      host_config[5].write_weight = 16;
      host_config[5].shared_weight = 16;
      host_config[5].count = count;
      program_stream(5);
      timeout_cycles = 64;
      program_all();
      host_enable = 8'h20;
      register_write(REG_HOST_ENABLE, {24'd0, host_enable});
      initialize();
      clear_counters();
      repeat (count)
        arm(1, FAULT_DROP, 1, 1, 5);
      set_run(1);
      start = cycle;
      do begin
        cycles(32);
        read_counter(1, FAILURES, failures);
      end while (failures < count && cycle - start < 2000);
      set_run(0);
      wait_idle();
      check_failures(0, count, "shared writes of host 5 timed out");
      expect_equal("shared writes of host 5 sent", header_host[5], count);
      shared_window = window;
      timeout_cycles = 4096;
      program_all();
      clear_log();
    endtask

    // Host 1 writes lines A and B of a two-line window twice each, and B goes into entry 1 while A is in flight in
    // entry 0. Host 1 keeps its run after its count, so a line held for it at a release would never be freed.
    static task automatic test_conflict_finished_owner();
      int wanted [HOSTS];
      longint enabled;
      logic [39:0] line;
      watchdog_limit = 20000;
      shared_window.size_log2 = 1;
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].mode = 0;
        host_config[h].alternation = 0;
        host_config[h].write_weight = 16;
        host_config[h].shared_weight = 16;
      end
      host_config[1].count = 4;
      host_config[4].count = 8;
      host_enable = 8'h02;
      power_up();
      for (int p = 0; p < PORTS; p++)
        write_latency[p] = 30;

      set_run(1);
      wanted = '{0, 4, 0, 0, 0, 0, 0, 0};
      wait_hosts_done(wanted, 1000, "conflict_finished_owner host 1");
      enabled = cycle;
      while (host_completions[1] < 4 && cycle - enabled < 1000)
        cycles(4);
      cycles(40);

      // host 4 joins while host 1 stays enabled
      host_enable = 8'h12;
      register_write(REG_HOST_ENABLE, {24'd0, host_enable});
      enabled = axi_write_address_cycle;
      while (host_completions[4] < 8 && cycle - enabled < 2000)
        cycles(4);
      if (host_completions[4] < 8)
        fail($sformatf("conflict_finished_owner: host 4 has %0d of 8 writes completed after %0d cycles",
                       host_completions[4], cycle - enabled));
      else
        $display("conflict_finished_owner: host 4 finished its 8 writes in %0d cycles", cycle - enabled);
      set_run(0);
      wait_idle();
      check_counters();
      check_clean("conflict_finished_owner");
      for (int i = 0; i < 2; i++) begin
        line = shared_window.base + 40'(i);
        if (!write_lines.exists(line) || write_lines[line] != 6)
          fail($sformatf("conflict_finished_owner: shared line %h written %0d times, expected 6", line,
                         write_lines.exists(line) ? write_lines[line] : 0));
      end
    endtask

    static task automatic clear_log();
      command(4);
      cycles(8);
    endtask

    static task automatic test_faults();
      logic [39:0] line;
      fault_record_t record;
      int failures0;
      int failures1;
      int first;
      fault_t read_faults [10] = '{FAULT_CORRUPT, FAULT_VERSION, FAULT_WRITER, FAULT_ADDRESS, FAULT_POISON,
                                   FAULT_FIELD, FAULT_META, FAULT_LD_ID, FAULT_LINE_ECHO, FAULT_OPCODE};
      fault_t write_faults [2] = '{FAULT_LD_ID, FAULT_POISON};
      fault_t unchecked_faults [2] = '{FAULT_CORRUPT, FAULT_POISON};
      int unchecked;
      int code;
      int port;
      int passed;
      int completions;
      int version;
      logic [31:0] data;
      watchdog_limit = 180000;
      timeout_cycles = 256;
      for (int p = 0; p < PORTS; p++)
        round_trip[p] = 60;
      power_up();

      // out-of-order write completions, then a stale read
      host_config[0].priv.size_log2 = 0;
      host_enable = 8'h01;
      host_config[0].alternation = 0;
      host_config[0].write_weight = 16;
      host_config[0].count = 2;
      program_all();
      initialize();
      clear_observations();
      line = host_config[0].priv.base;
      arm(0, FAULT_DELAY, 1, 0, 0, 500);
      set_run(1);
      while (headers[0][EV_NDR] < 1)
        cycles(4);
      cycles(40);
      set_run(0);
      host_config[0].write_weight = 0;
      host_config[0].count = 1;
      program_stream(0);
      arm(0, FAULT_STALE, 0);
      first = fault_log.size();
      set_run(1);
      wait_fault(first + 1, 1000, "stale read");
      record = fault_log[first];
      cycles(round_trip[0] + 60);
      expect_log("stale read after out-of-order completions", CODE_STALE, 0, 0, record.tag_index, {1'b0, line}, 1, 2,
                 2);
      wait_idle();
      check_failures(1, 0, "stale read");

      // faults on reads of a line at rest at version 2
      for (int i = 0; i < 10; i++) begin
        clear_log();
        set_run(0);
        arm(0, read_faults[i], 0);
        first = fault_log.size();
        set_run(1);
        wait_fault(first + 1, 1000, read_faults[i].name());
        record = fault_log[first];
        cycles(round_trip[0] + 60);
        code = fault_code(read_faults[i]);
        if (code == CODE_KIND)
          expect_log(read_faults[i].name(), code, 0, -1, record.tag_index, {1'b1, line}, -1, -1, -1);
        else if (code == CODE_FIELD)
          expect_log(read_faults[i].name(), code, 0, 0, record.tag_index, {1'b0, line}, -1, -1, -1);
        else
          expect_log(read_faults[i].name(), code, 0, 0, record.tag_index, {code == CODE_ADDRESS, line}, record.seen,
                     2, 2);
        check_failures(2 + i, 0, read_faults[i].name());
      end

      // faults on write completions, where poison is a field mismatch as well
      host_config[0].write_weight = 16;
      program_stream(0);
      for (int i = 0; i < 2; i++) begin
        int done_before;
        int done_after;
        clear_log();
        set_run(0);
        read_counter(0, WR_DONE, done_before);
        arm(0, write_faults[i], 1);
        first = fault_log.size();
        set_run(1);
        wait_fault(first + 1, 1000, write_faults[i].name());
        record = fault_log[first];
        cycles(round_trip[0] + 60);
        expect_log($sformatf("write completion %s", write_faults[i].name()), CODE_FIELD, 0, 0, record.tag_index,
                   {1'b0, line}, -1, -1, -1);
        check_failures(12 + i, 0, write_faults[i].name());
        read_counter(0, WR_DONE, done_after);
        expect_equal($sformatf("WR_DONE after a write completion with %s", write_faults[i].name()), done_after,
                     done_before);
      end
      stop_and_drain();

      // one write completion held back while more than 255 later writes of the line complete, then released
      timeout_cycles = 4096;
      register_write(REG_TIMEOUT, 32'(timeout_cycles));
      host_config[0].count = 301;
      program_stream(0);
      read_counter(0, RD_PASS, passed);
      completions = headers[0][EV_NDR];
      first = fault_log.size();
      arm(0, FAULT_DELAY, 1, 0, 0, 2500);
      set_run(1);
      wait_fault(first + 1, 1000, "held write completion");
      record = fault_log[first];
      while (cycle < record.cycle + 2400)
        cycles(8);
      expect_equal("completions of the later writes before the held one", headers[0][EV_NDR] - completions, 300);
      while (headers[0][EV_NDR] - completions < 301 && cycle < record.cycle + 3000)
        cycles(8);
      expect_equal("completions after the held one", headers[0][EV_NDR] - completions, 301);
      version = shadow_version[line];

      // the read passes, a stale copy fails
      set_run(0);
      host_config[0].write_weight = 0;
      host_config[0].count = 1;
      program_stream(0);
      set_run(1);
      cycles(round_trip[0] + 60);
      check_failures(13, 0, "read after a held completion");
      read_counter(0, RD_PASS, code);
      expect_equal("RD_PASS after a read behind a held completion", code, passed + 1);
      clear_log();
      set_run(0);
      arm(0, FAULT_STALE, 0);
      first = fault_log.size();
      set_run(1);
      wait_fault(first + 1, 1000, "stale read behind a held completion");
      record = fault_log[first];
      cycles(round_trip[0] + 60);
      expect_log("stale read behind a held completion", CODE_STALE, 0, 0, record.tag_index, {1'b0, line},
                 version_sub(version, 1), version, version);
      check_failures(14, 0, "stale read behind a held completion");
      stop_and_drain();

      // distance across a multiple of 65,536 with a borrow in the low byte: ten writes of versions 65,531 to 65,540
      // are held and only 65,534 (0xFFFE) completes, so the distance falls from 10 to 6 and lo = 65,534
      host_config[0].priv.index_base = 10;
      program_host(0);
      initialize();

      // epochs far longer than the case, so that no held write times out
      timeout_cycles = 698965;
      register_write(REG_TIMEOUT, 32'(timeout_cycles));
      host_config[0].write_weight = 16;
      host_config[0].count = 65530;
      program_stream(0);
      completions = headers[0][EV_NDR];
      set_run(1);
      while (headers[0][EV_NDR] - completions < 65530 && cycle < watchdog_limit - 20000)
        cycles(64);
      expect_equal("completions up to version 65,530", headers[0][EV_NDR] - completions, 65530);
      expect_equal("version before the held writes", shadow_version[line], 65530);

      set_run(0);
      for (int v = 65531; v <= 65540; v++)
        hold_write[0][v] = 1;
      host_config[0].count = 10;
      program_stream(0);
      set_run(1);
      while (held_writes[0] < 10 && cycle < watchdog_limit - 15000)
        cycles(8);
      cycles(round_trip[0] + 20);
      expect_equal("writes held in the device", held_writes[0], 10);
      expect_equal("version after the held writes", shadow_version[line], 65540);
      expect_equal("completions with ten writes held", headers[0][EV_NDR] - completions, 65530);

      set_run(0);
      release_write[0].push_back(65534);
      while (headers[0][EV_NDR] - completions < 65531 && cycle < watchdog_limit - 10000)
        cycles(8);
      cycles(20);
      expect_equal("held writes after one release", held_writes[0], 9);

      // a copy one version below lo fails as stale, a copy at lo passes
      host_config[0].write_weight = 0;
      host_config[0].count = 1;
      program_stream(0);
      read_counter(0, RD_PASS, passed);
      clear_log();
      first = fault_log.size();
      arm(0, FAULT_REPLAY, 0, -1, -1, 0, -1, 65533);
      set_run(1);
      wait_fault(first + 1, 1000, "read of version 65,533 across 0x1_0000");
      record = fault_log[first];
      cycles(round_trip[0] + 60);
      expect_log("read of version 65,533 across 0x1_0000", CODE_STALE, 0, 0, record.tag_index, {1'b0, line}, 65533,
                 65534, 65540);
      failed_reads[0]++;
      check_failures(15, 0, "read of version 65,533 across 0x1_0000");

      set_run(0);
      first = fault_log.size();
      arm(0, FAULT_REPLAY, 0, -1, -1, 0, -1, 65534);
      set_run(1);
      wait_fault(first + 1, 1000, "read of version 65,534 across 0x1_0000");
      cycles(round_trip[0] + 60);
      check_failures(15, 0, "read of version 65,534 across 0x1_0000");
      read_counter(0, RD_PASS, code);
      expect_equal("RD_PASS after the read of version 65,534", code, passed + 1);
      expect_equal("version seen by the passing read", read_seen[0], 65534);

      set_run(0);
      for (int v = 65531; v <= 65540; v++)
        if (v != 65534)
          release_write[0].push_back(v);
      while (headers[0][EV_NDR] - completions < 65540 && cycle < watchdog_limit - 5000)
        cycles(8);
      expect_equal("completions after the release", headers[0][EV_NDR] - completions, 65540);
      expect_equal("held writes at the end", held_writes[0], 0);
      stop_and_drain();
      check_failures(15, 0, "held writes across 0x1_0000 released");
      host_config[0].priv.index_base = 0;
      program_host(0);
      timeout_cycles = 256;
      register_write(REG_TIMEOUT, 32'(timeout_cycles));

      // after an initialization the line is unchecked, so bad data is counted and not failed
      initialize();
      host_config[0].write_weight = 0;
      program_stream(0);
      for (int i = 0; i < 2; i++) begin
        read_counter(0, RD_UNCHECKED, unchecked);
        set_run(0);
        arm(0, unchecked_faults[i], 0, -1, -1, 0, 0);
        first = fault_log.size();
        set_run(1);
        wait_fault(first + 1, 1000, unchecked_faults[i].name());
        cycles(round_trip[0] + 60);
        check_failures(15, 0, $sformatf("unchecked read with %s", unchecked_faults[i].name()));
        read_counter(0, RD_UNCHECKED, code);
        expect_equal($sformatf("RD_UNCHECKED after an unchecked read with %s", unchecked_faults[i].name()), code,
                     unchecked + 1);
      end
      stop_and_drain();

      // protocol faults under traffic, with reordering
      default_config();
      timeout_cycles = 256;
      host_config[4].shared_weight = 6;
      host_config[5].shared_weight = 6;
      host_config[0].shared_weight = 4;
      for (int p = 0; p < PORTS; p++) begin
        round_trip[p] = 60;
        jitter[p] = 10;
      end
      program_all();
      initialize();
      set_run(1);
      cycles(400);
      failures0 = 15;
      failures1 = 0;

      clear_log();
      first = fault_log.size();
      arm(1, FAULT_DUPLICATE, 1, 1);
      wait_fault(first + 1, 3000, "duplicate shared completion");
      record = fault_log[first];
      cycles(round_trip[1] + 80);
      expect_log("duplicate shared completion", CODE_UNKNOWN_TAG, 1, -1, record.tag_index, {1'b1, 40'd0}, -1, -1, -1);
      failures1++;
      check_failures(failures0, failures1, "duplicate shared completion");

      clear_log();
      first = fault_log.size();
      arm(0, FAULT_EPOCH, -1);
      wait_fault(first + 1, 1000, "wrong epoch");
      record = fault_log[first];
      cycles(80);
      expect_log("wrong epoch", CODE_UNKNOWN_TAG, 0, -1, record.tag_index, {1'b1, 40'd0}, -1, -1, -1);
      failures0++;
      check_failures(failures0, failures1, "wrong epoch");

      clear_log();
      first = fault_log.size();
      arm(1, FAULT_KIND, 0);
      wait_fault(first + 1, 1000, "completion for a read");
      record = fault_log[first];
      cycles(80);
      expect_log("completion for a read", CODE_KIND, 1, -1, record.tag_index, {1'b1, 40'd0}, -1, -1, -1);
      failures1++;
      check_failures(failures0, failures1, "completion for a read");

      clear_log();
      first = fault_log.size();
      arm(0, FAULT_KIND, 1);
      wait_fault(first + 1, 1000, "read data for a write");
      record = fault_log[first];
      cycles(80);
      expect_log("read data for a write", CODE_KIND, 0, -1, record.tag_index, {1'b1, 40'd0}, -1, -1, -1);
      failures0++;
      check_failures(failures0, failures1, "read data for a write");

      clear_log();
      first = fault_log.size();
      arm(1, FAULT_DROP, 1, 0);
      wait_fault(first + 1, 1000, "dropped completion");
      record = fault_log[first];

      // the hosts pause because a time-out waits for a cycle with no response, which a saturated S2M channel may
      // not give
      set_run(0);
      wait_logged("dropped completion", 1500);
      set_run(1);
      expect_log("dropped completion", CODE_TIMEOUT, 1, record.host, record.tag_index, {1'b0, record.line}, -1, -1, -1);
      failures1++;
      check_failures(failures0, failures1, "dropped completion");

      // a completion that comes after its time-out is an unknown tag
      clear_log();
      first = fault_log.size();
      arm(0, FAULT_DROP, 0, -1, -1, 1300);
      wait_fault(first + 1, 1000, "late read data");
      record = fault_log[first];
      set_run(0);
      wait_logged("late read data", 1500);
      expect_log("late read data, time-out", CODE_TIMEOUT, 0, record.host, record.tag_index, {1'b0, record.line}, -1,
                 -1, -1);
      clear_log();
      set_run(1);
      while (cycle < record.cycle + round_trip[0] + 1320)
        cycles(8);
      cycles(60);
      expect_log("late read data, arrival", CODE_UNKNOWN_TAG, 0, -1, record.tag_index, {1'b1, 40'd0}, -1, -1, -1);
      failures0 += 2;
      check_failures(failures0, failures1, "late read data");

      cycles(600);
      stop_and_drain();
      check_failures(failures0, failures1, "faults under traffic");

      // unallocated tags with nothing outstanding, and read data whose beats must be dropped
      clear_log();
      extra_header[0].push_back({40'h12_3456_7890, 2'd0, 4'd0, 1'b0, 9'd100, 2'd0, 2'd0, 3'd0, 1'b0});
      cycles(60);
      expect_log("unallocated tag", CODE_UNKNOWN_TAG, 0, -1, 100, {1'b1, 40'd0}, -1, -1, -1);
      clear_log();
      extra_header[1].push_back({40'h12_3456_7891, 2'd0, 4'd0, 1'b0, 9'd101, 2'd0, 2'd0, 3'd0, 1'b1});
      cycles(60);
      expect_log("unallocated tag with data", CODE_UNKNOWN_TAG, 1, -1, 101, {1'b1, 40'd0}, -1, -1, -1);
      failures0++;
      failures1++;
      check_failures(failures0, failures1, "unallocated tags");

      // traffic goes on with no false failure
      set_run(1);
      cycles(1000);
      stop_and_drain();
      check_failures(failures0, failures1, "after the faults");

      // the same failure on both ports in one cycle logs port 0
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].priv.size_log2 = 0;
        host_config[h].alternation = 0;
        host_config[h].write_weight = 16;
        host_config[h].shared_weight = 0;
        host_config[h].count = 1;
      end
      host_enable = 8'h11;
      for (int p = 0; p < PORTS; p++)
        jitter[p] = 0;
      program_all();
      initialize();
      set_run(1);
      cycles(round_trip[0] + 60);
      set_run(0);
      host_config[0].write_weight = 0;
      host_config[4].write_weight = 0;
      program_stream(0);
      program_stream(4);
      clear_log();
      first = fault_log.size();
      arm(0, FAULT_CORRUPT, 0);
      arm(1, FAULT_CORRUPT, 0);
      set_run(1);
      wait_fault(first + 2, 1000, "failures on both ports");
      cycles(round_trip[0] + 60);
      read_status(data);
      if (!data[ST_FAIL_VALID])
        fail("STATUS.fail_valid clear with a failure logged");
      port = fault_log[first].cycle == fault_log[first + 1].cycle ? 0
           : fault_log[first].cycle < fault_log[first + 1].cycle ? fault_log[first].port : fault_log[first + 1].port;
      $display("faults: read data with bad beats sent on both ports %0d cycles apart",
               fault_log[first + 1].cycle - fault_log[first].cycle);
      expect_log("failures on both ports", CODE_DATA, port, port * 4, -1, {1'b1, 40'd0}, -1, -1, -1);
      check_failures(failures0 + 1, failures1 + 1, "failures on both ports");
      stop_and_drain();
    endtask

    static task automatic test_core_reset();
      real lowest;
      real baseline;
      int values [PORTS][COUNTERS];
      watchdog_limit = 30000;
      drain_cycles = 512;
      for (int p = 0; p < PORTS; p++) begin
        reset_stages[p] = 2;
        jitter[p] = 8;
      end
      power_up();
      set_run(1);
      measure(600, 6000, "core_reset before", baseline);

      // 128 tags outstanding per port and no M2S credit left
      wait_outstanding_full("before the core reset");
      key = 64'hFEDC_BA98_7654_3210;
      write_key();
      core_reset();
      wait_until_ready();
      for (int p = 0; p < PORTS; p++)
        if (drained[p] < TAGS)
          fail($sformatf("core_reset: port %0d sent only %0d old responses during the drain", p, drained[p]));
      read_counters(values);
      for (int p = 0; p < PORTS; p++)
        expect_equal($sformatf("port %0d DROPPED after the core reset", p), values[p][DROPPED], drained[p]);
      check_clean("core_reset drain");

      restart_after_core_reset("after the core reset");
      measure(600, 6000, "core_reset after", lowest);
      $display("core_reset lines_per_kcycle %0d before the reset and %0d after it", int'($floor(baseline)),
               int'($floor(lowest)));
      if (lowest < baseline - 3.0 || lowest < 400.0)
        fail($sformatf("core_reset: %0.1f lines per 1000 cycles after the reset, %0.1f before", lowest, baseline));
      check_credit_accounting("after the core reset");
      cycles(400);
      stop_and_drain();
      check_counters();
      check_clean("core_reset");
    endtask

    static task automatic test_axi_reset();
      logic [31:0] data;
      logic [31:0] log_before [6];
      longint released;
      watchdog_limit = 30000;
      // few link credits, and weighted streams, so that the block waits on credits and on its own mix
      for (int p = 0; p < PORTS; p++) begin
        round_trip[p] = 80;
        jitter[p] = 16;
        header_depth[p] = 6;
        beat_depth[p] = 9;
      end
      power_up();
      host_config[0].shared_weight = 4;
      host_config[4].shared_weight = 4;
      host_config[1].alternation = 0;
      host_config[1].write_weight = 10;
      host_config[5].alternation = 0;
      host_config[5].write_weight = 5;
      host_config[6].mode = 2;
      host_config[6].alternation = 0;
      program_all();
      initialize();
      clear_observations();
      set_run(1);
      cycles(600);
      arm(1, FAULT_POISON, 0, -1, -1, 0, 1);
      wait_fault(1, 3000, "poison before the AXI reset");
      wait_logged("poison before the AXI reset", 600);
      for (int i = 0; i < 6; i++)
        axi_read(12'(REG_FAIL_STATUS + 4 * i), log_before[i]);
      cycles(200);

      axi_reset();
      released = cycle;
      axi_read(REG_CONTROL, data);
      expect_equal("CONTROL after the AXI reset", data, 0);
      wait_idle();
      read_status(data);
      if (data[ST_RUNNING])
        fail("hosts still running after the AXI reset");

      // only requests already on their way may still go out
      for (int p = 0; p < PORTS; p++)
        if (last_header_cycle[p] > released + 300)
          fail($sformatf("port %0d request %0d cycles after the AXI reset", p, last_header_cycle[p] - released));

      // counters and the log keep their values and the registers are back at their defaults
      check_counters();
      check_failures(0, 1, "after the AXI reset");
      for (int i = 0; i < 6; i++)
        expect_register(12'(REG_FAIL_STATUS + 4 * i), log_before[i], 32'hFFFF_FFFF, "failure log after the AXI reset");
      expect_register(REG_KEY_LO, 0, 32'hFFFF_FFFF, "KEY_LO default");
      expect_register(REG_TIMEOUT, 4096, 32'hFF_FFFF, "TIMEOUT default");
      expect_register(REG_DRAIN, 1024, 32'hFFFF, "DRAIN default");
      expect_register(host_register(0, HOST_STREAM), 32'h0810, 32'h001F_1F13, "STREAM default");
      expect_register(host_register(5, HOST_PRIV_BASE_LO), 32'h0005_0000, 32'hFFFF_FFFF, "PRIV_BASE_LO default");

      // the in-use copies survive: the same registers again, no initialization
      program_all();
      set_run(1);
      cycles(1200);
      stop_and_drain();
      check_counters();
      check_failures(0, 1, "traffic after the AXI reset");

      // a key written before an AXI reset does not count for the next initialization
      write_key();
      axi_reset();
      program_all();
      initialize(0);
      clear_observations();
      set_run(1);
      cycles(300);
      read_status(data);
      if (!data[ST_KEY_STALE] || data[ST_RUNNING])
        fail($sformatf("hosts may run on a key written before the AXI reset, status %h", data));
      for (int p = 0; p < PORTS; p++)
        if (headers[p][EV_WRITE] + headers[p][EV_READ] != 0)
          fail($sformatf("port %0d sent requests on a key written before the AXI reset", p));
      set_run(0);
    endtask

    static task automatic snapshot(output logic [31:0] values [$]);
      logic [31:0] data;
      values.delete();
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < COUNTERS; c++) begin
          axi_read(counter_register(p, c), data);
          values.push_back(data);
        end
      for (int i = 0; i < 6; i++) begin
        axi_read(12'(REG_FAIL_STATUS + 4 * i), data);
        values.push_back(data);
      end
    endtask

    // initializations seen while STATUS is polled for a window
    static task automatic watch_initializations(int window, output int started);
      logic [31:0] status;
      bit busy;
      longint start;
      started = 0;
      busy = 0;
      start = cycle;
      while (cycle - start < window) begin
        read_status(status);
        if (status[ST_INIT_BUSY] && !busy)
          started++;
        busy = status[ST_INIT_BUSY];
      end
    endtask

    static task automatic log_poison(int port);
      int first;
      first = fault_log.size();
      arm(port, FAULT_POISON, 0, -1, -1, 0, 1);
      wait_fault(first + 1, 3000, "poison");
      wait_logged("poison", 600);
    endtask

    static task automatic test_commands();
      logic [31:0] saved [$];
      logic [31:0] restored [$];
      logic [31:0] data;
      int started;
      watchdog_limit = 40000;
      for (int p = 0; p < PORTS; p++)
        round_trip[p] = 60;
      drain_cycles = 256;
      power_up();

      // each command an odd number of times, then a logged failure
      set_run(1);
      cycles(600);
      stop_and_drain();
      for (int i = 0; i < 3; i++)
        command(2);
      command(4);
      clear_observations();
      set_run(1);
      log_poison(0);
      cycles(300);
      stop_and_drain();
      snapshot(saved);

      // AXI reset alone
      axi_reset();
      watch_initializations(600, started);
      if (started != 0)
        fail("an AXI reset started an initialization");
      snapshot(restored);
      for (int i = 0; i < saved.size(); i++)
        if (restored[i] != saved[i])
          fail($sformatf("register %0d changed across the AXI reset: %h to %h", i, saved[i], restored[i]));
      check_counters();
      program_all();
      set_run(1);
      cycles(800);
      stop_and_drain();
      check_counters();

      // the commands once more, then a core reset in mid-traffic
      initialize();
      command(2);
      command(4);
      clear_observations();
      set_run(1);
      log_poison(1);
      cycles(200);
      write_key();
      core_reset();
      watch_initializations(1200, started);
      if (started != 1)
        fail($sformatf("%0d initializations after one core reset", started));
      axi_read(REG_CYCLES, data);
      if (longint'(data) > cycle - reset_release || longint'(data) + 20 < cycle - reset_release)
        fail($sformatf("CYCLES %0d, %0d cycles after the core reset", data, cycle - reset_release));
      check_clean("after the core reset");
      restart_after_core_reset("commands");
      log_poison(0);
      cycles(200);
      stop_and_drain();
      check_counters();
      check_failures(1, 0, "after the core reset");
      expect_log("poison after the core reset", CODE_POISON, 0, -1, -1, {1'b1, 40'd0}, -1, -1, -1);
    endtask

    static task automatic test_regs();
      logic [31:0] data;
      logic [31:0] cycles_before;
      logic [11:0] unmapped [13] = '{12'h030, 12'h034, 12'h0FC, 12'h124, 12'h13C, 12'h300, 12'h42C, 12'h47C, 12'h484,
                                     12'h4FC, 12'h518, 12'h600, 12'hFFC};
      logic [11:0] address;
      logic [31:0] mask;
      logic [31:0] pattern;
      watchdog_limit = 30000;
      power_up(0);
      wait_until_ready();

      // defaults
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_register(REG_CONTROL, 0, 32'h1, "CONTROL");
      expect_register(REG_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND");
      expect_register(REG_STATUS, 32'h08, 32'h3F7F, "STATUS after reset");
      expect_register(REG_KEY_LO, 0, 32'hFFFF_FFFF, "KEY_LO");
      expect_register(REG_KEY_HI, 0, 32'hFFFF_FFFF, "KEY_HI");
      expect_register(REG_TIMEOUT, 4096, 32'hFF_FFFF, "TIMEOUT");
      expect_register(REG_DRAIN, 1024, 32'hFFFF, "DRAIN");
      expect_register(REG_HOST_ENABLE, 32'hFF, 32'hFF, "HOST_ENABLE");
      expect_register(REG_SHARED_CFG, 32'h0C00_000A, 32'h0FFF_000F, "SHARED_CFG");
      for (int h = 0; h < HOSTS; h++) begin
        expect_register(host_register(h, HOST_PRIV_BASE_LO), 32'(h << 16), 32'hFFFF_FFFF, "PRIV_BASE_LO");
        expect_register(host_register(h, HOST_PRIV_CFG), {4'd0, 12'(h * 384), 12'd0, 4'd8}, 32'h0FFF_000F, "PRIV_CFG");
        expect_register(host_register(h, HOST_STREAM), 32'h0810, 32'h001F_1F13, "STREAM");
        expect_register(host_register(h, HOST_STRIDE), 1, 32'hFFF, "STRIDE");
        expect_register(host_register(h, HOST_PRIV_OPS), 32'h11, 32'hFF, "PRIV_OPS opcodes");
        expect_register(host_register(h, HOST_SHARED_OPS), 32'h11, 32'hFF, "SHARED_OPS opcodes");
      end
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < COUNTERS; c++)
          expect_register(counter_register(p, c), 0, 32'hFFFF_FFFF, counter_name(c));
      for (int i = 0; i < 6; i++)
        expect_register(12'(REG_FAIL_STATUS + 4 * i), 0, 32'hFFFF_FFFF, "failure log");
      axi_read(REG_CYCLES, cycles_before);
      if (cycles_before == 0 || longint'(cycles_before) > cycle - reset_release)
        fail($sformatf("CYCLES %0d, %0d cycles after reset", cycles_before, cycle - reset_release));

      // read and write, with two patterns
      for (int round = 0; round < 2; round++) begin
        pattern = round == 0 ? 32'hA5C3_5A3C : 32'h5A3C_A5C3;
        for (int r = 0; r < 9 + 9 * HOSTS; r++) begin
          if (r < 9) begin
            logic [11:0] addresses [9] = '{REG_CONTROL, REG_KEY_LO, REG_KEY_HI, REG_TIMEOUT, REG_DRAIN, REG_HOST_ENABLE,
                                           REG_SHARED_BASE_LO, REG_SHARED_BASE_HI, REG_SHARED_CFG};
            logic [31:0] masks [9] = '{32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFF_FFFF, 32'hFFFF, 32'hFF,
                                       32'hFFFF_FFFF, 32'hFF, 32'h0FFF_000F};
            address = addresses[r];
            mask = masks[r];
          end else begin
            int offsets [9] = '{HOST_PRIV_BASE_LO, HOST_PRIV_BASE_HI, HOST_PRIV_CFG, HOST_STREAM, HOST_COUNT, HOST_SEED,
                                HOST_PRIV_OPS, HOST_SHARED_OPS, HOST_STRIDE};
            logic [31:0] masks [9] = '{32'hFFFF_FFFF, 32'hFF, 32'h0FFF_000F, 32'h001F_1F13, 32'hFFFF_FFFF, 32'hFFFF,
                                       32'h000F_F7FF, 32'h0000_F7FF, 32'hFFF};
            address = host_register((r - 9) / 9, offsets[(r - 9) % 9]);
            mask = masks[(r - 9) % 9];
          end
          if (mask == 0)
            continue;
          axi_write(address, pattern ^ 32'(r));
          expect_register(address, pattern ^ 32'(r), mask, "read back");
        end
      end

      // CONTROL alone, since run must not start hosts with a stale key
      register_write(REG_CONTROL, 1);
      expect_register(REG_CONTROL, 1, 32'h1, "CONTROL.run");
      read_status(data);
      if (data[ST_RUNNING] || !data[ST_KEY_STALE])
        fail($sformatf("hosts running with a stale key, status %h", data));
      register_write(REG_CONTROL, 0);
      expect_register(REG_CONTROL, 0, 32'h1, "CONTROL.run cleared");

      // byte strobes
      register_write(REG_KEY_LO, 32'h1122_3344);
      register_write(REG_KEY_LO, 32'hAABB_CCDD, 4'b0101);
      expect_register(REG_KEY_LO, 32'h11BB_33DD, 32'hFFFF_FFFF, "KEY_LO strobes 0101");
      register_write(REG_KEY_LO, 32'hEEFF_0099, 4'b1010);
      expect_register(REG_KEY_LO, 32'hEEBB_00DD, 32'hFFFF_FFFF, "KEY_LO strobes 1010");
      register_write(REG_TIMEOUT, 32'h0012_3456);
      register_write(REG_TIMEOUT, 32'h0000_7800, 4'b0010);
      expect_register(REG_TIMEOUT, 32'h0012_7856, 32'hFF_FFFF, "TIMEOUT strobe 0010");
      register_write(REG_TIMEOUT, 32'hFFFF_FFFF, 4'b0000);
      expect_register(REG_TIMEOUT, 32'h0012_7856, 32'hFF_FFFF, "TIMEOUT strobe 0000");

      // responses held back by the master
      axi_write(REG_KEY_HI, 32'hCAFE_0003, 4'hF, 3'd0, 0, 3);
      axi_read(REG_KEY_HI, data, 3'd0, 4);
      expect_equal("KEY_HI read with rready late", data, 32'hCAFE_0003);

      // address and data phases apart, in both orders, and a read beside a write
      axi_write(REG_KEY_HI, 32'hCAFE_0001, 4'hF, 3'd0, 3);
      expect_register(REG_KEY_HI, 32'hCAFE_0001, 32'hFFFF_FFFF, "KEY_HI, data after address");
      axi_write(REG_KEY_HI, 32'hCAFE_0002, 4'hF, 3'd0, -3);
      expect_register(REG_KEY_HI, 32'hCAFE_0002, 32'hFFFF_FFFF, "KEY_HI, address after data");
      fork
        axi_write(host_register(7, HOST_SEED), 32'h0000_BEEF);
        begin
          logic [31:0] id;
          axi_read(REG_ID, id);
          expect_equal("ID beside a write", id, ID_VALUE);
        end
      join
      expect_register(host_register(7, HOST_SEED), 32'h0000_BEEF, 32'hFFFF, "SEED written beside a read");

      // unmapped addresses read 0 and take no write
      for (int i = 0; i < 13; i++) begin
        axi_write(unmapped[i], 32'hFFFF_FFFF);
        expect_register(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped address");
      end
      expect_register(REG_KEY_LO, 32'hEEBB_00DD, 32'hFFFF_FFFF, "KEY_LO after unmapped writes");

      // read-only registers ignore writes
      axi_write(REG_ID, 0);
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      axi_write(counter_register(1, WR_ISSUED), 32'h1234);
      expect_register(counter_register(1, WR_ISSUED), 0, 32'hFFFF_FFFF, "WR_ISSUED after a write");
      axi_write(REG_FAIL_STATUS, 32'hFFFF);
      expect_register(REG_FAIL_STATUS, 0, 32'hFFFF_FFFF, "FAIL_STATUS after a write");
      axi_write(REG_CYCLES, 0);
      axi_read(REG_CYCLES, data);
      if (data <= cycles_before)
        fail($sformatf("CYCLES %0d after a write, was %0d", data, cycles_before));
      command(6);
      expect_register(REG_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND after a write");

      // protection bits of the last write and read
      axi_write(REG_KEY_HI, 32'h1, 4'hF, 3'd5);
      axi_read(REG_STATUS, data, 3'd3);
      axi_read(REG_STATUS, data, 3'd3);
      expect_equal("STATUS last awprot", data[10:8], 5);
      expect_equal("STATUS last arprot", data[13:11], 3);
      axi_write(REG_KEY_HI, 32'h1, 4'hF, 3'd2);
      axi_read(REG_STATUS, data, 3'd6);
      axi_read(REG_STATUS, data, 3'd6);
      expect_equal("STATUS last awprot", data[10:8], 2);
      expect_equal("STATUS last arprot", data[13:11], 6);

      // a core reset keeps the configuration
      register_write(REG_DRAIN, 64);
      core_reset();
      wait_until_ready();
      expect_register(REG_KEY_LO, 32'hEEBB_00DD, 32'hFFFF_FFFF, "KEY_LO after a core reset");
      expect_register(REG_TIMEOUT, 32'h0012_7856, 32'hFF_FFFF, "TIMEOUT after a core reset");
      expect_register(REG_KEY_HI, 32'h1, 32'hFFFF_FFFF, "KEY_HI after a core reset");

      // an AXI reset restores the defaults
      axi_reset();
      expect_register(REG_KEY_LO, 0, 32'hFFFF_FFFF, "KEY_LO after an AXI reset");
      expect_register(REG_TIMEOUT, 4096, 32'hFF_FFFF, "TIMEOUT after an AXI reset");
      expect_register(host_register(7, HOST_SEED), 0, 32'h0, "SEED after an AXI reset");
      expect_register(host_register(2, HOST_PRIV_CFG), {4'd0, 12'(2 * 384), 12'd0, 4'd8}, 32'h0FFF_000F,
                      "PRIV_CFG after an AXI reset");
      expect_register(REG_STATUS, 32'h08, 32'h3F7F, "STATUS after an AXI reset");
    endtask

    // reset values as configuration
    static function automatic void reset_config();
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].priv = '{base: 40'(h << 16), size_log2: 8, index_base: h * 384};
        host_config[h].mode = 0;
        host_config[h].alternation = 1;
        host_config[h].write_weight = 8;
        host_config[h].shared_weight = 0;
        host_config[h].stride = 1;
        host_config[h].count = 0;
        host_config[h].seed = 0;
        host_config[h].priv_ops = '{read_opcode: 4'h1, write_opcode: 4'h1, snp_type: 3'd0, meta_field: 2'd0,
                                    meta_value: 2'd0};
        host_config[h].shared_ops = host_config[h].priv_ops;
        host_config[h].ld_id = 4'd0;
      end
      shared_window = '{base: 40'h00_0008_0000, size_log2: 10, index_base: 'hC00};
      key = 64'd0;
      host_enable = 8'hFF;
      timeout_cycles = 4096;
      drain_cycles = 1024;
    endfunction

    static task automatic expect_reset_values();
      expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_register(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL reset");
      expect_register(REG_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND reset");
      expect_register(REG_STATUS, 32'h08, 32'hFFFF_FFFF, "STATUS after power-up");
      expect_register(REG_KEY_LO, 0, 32'hFFFF_FFFF, "KEY_LO reset");
      expect_register(REG_KEY_HI, 0, 32'hFFFF_FFFF, "KEY_HI reset");
      expect_register(REG_TIMEOUT, 32'h1000, 32'hFFFF_FFFF, "TIMEOUT reset");
      expect_register(REG_DRAIN, 32'h400, 32'hFFFF_FFFF, "DRAIN reset");
      expect_register(REG_HOST_ENABLE, 32'hFF, 32'hFFFF_FFFF, "HOST_ENABLE reset");
      expect_register(REG_SHARED_BASE_LO, 32'h0008_0000, 32'hFFFF_FFFF, "SHARED_BASE_LO reset");
      expect_register(REG_SHARED_BASE_HI, 0, 32'hFFFF_FFFF, "SHARED_BASE_HI reset");
      expect_register(REG_SHARED_CFG, 32'h0C00_000A, 32'hFFFF_FFFF, "SHARED_CFG reset");
      for (int h = 0; h < HOSTS; h++) begin
        expect_register(host_register(h, HOST_PRIV_BASE_LO), 32'(h << 16), 32'hFFFF_FFFF, "PRIV_BASE_LO reset");
        expect_register(host_register(h, HOST_PRIV_BASE_HI), 0, 32'hFFFF_FFFF, "PRIV_BASE_HI reset");
        expect_register(host_register(h, HOST_PRIV_CFG), (32'(384 * h) << 16) + 8, 32'hFFFF_FFFF, "PRIV_CFG reset");
        expect_register(host_register(h, HOST_STREAM), 32'h0810, 32'hFFFF_FFFF, "STREAM reset");
        expect_register(host_register(h, HOST_COUNT), 0, 32'hFFFF_FFFF, "COUNT reset");
        expect_register(host_register(h, HOST_SEED), 0, 32'hFFFF_FFFF, "SEED reset");
        expect_register(host_register(h, HOST_PRIV_OPS), 32'h11, 32'hFFFF_FFFF, "PRIV_OPS reset");
        expect_register(host_register(h, HOST_SHARED_OPS), 32'h11, 32'hFFFF_FFFF, "SHARED_OPS reset");
        expect_register(host_register(h, HOST_STRIDE), 1, 32'hFFFF_FFFF, "STRIDE reset");
      end
    endtask

    static task automatic test_shared_base_reset();
      int wanted [HOSTS];
      int first;
      watchdog_limit = 20000;
      reset_config();
      power_up(0);
      wait_until_ready();
      expect_reset_values();

      // host 4, default shared window
      host_enable = 8'h10;
      host_config[4].alternation = 1;
      host_config[4].write_weight = 0;
      host_config[4].shared_weight = 16;
      host_config[4].count = 8;
      key = 64'h6A09_E667_F3BC_C908;
      register_write(REG_HOST_ENABLE, {24'd0, host_enable});
      program_stream(4);
      expect_register(host_register(4, HOST_STREAM), 32'h0010_0010, 32'hFFFF_FFFF, "host 4 STREAM");
      initialize();
      clear_observations();
      set_run(1);
      wanted = '{0, 0, 0, 0, 8, 0, 0, 0};
      wait_hosts_done(wanted, 2000, "host 4 on the default shared window");

      // first write at the base
      first = -1;
      foreach (write_log[i])
        if (first < 0 && write_log[i].host == 4)
          first = i;
      if (first < 0)
        fail("shared_base_reset: host 4 sent no write");
      else if (write_log[first].line != 40'h00_0008_0000)
        fail($sformatf("shared_base_reset: first shared write of host 4 to line %h, expected 0000080000",
                       write_log[first].line));
      stop_and_drain();
      check_counters();
      check_clean("shared_base_reset");
    endtask

    static task automatic test_timeout_shared();
      int values [PORTS][COUNTERS];
      int dropped [PORTS];
      int writes;
      int skips;
      int private_headers;
      longint start;
      int wanted [HOSTS];
      logic [39:0] line;
      logic [31:0] status;
      fault_record_t record;
      watchdog_limit = 50000;
      timeout_cycles = 128;
      check_streams = 0;
      for (int p = 0; p < PORTS; p++)
        round_trip[p] = 60;
      power_up();
      shared_window.size_log2 = 0;
      line = shared_window.base;
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].count = 200;
      end
      host_config[0].alternation = 0;
      host_config[0].write_weight = 16;
      host_config[0].shared_weight = 16;
      host_config[0].count = 20;
      host_config[4].alternation = 0;
      host_config[4].write_weight = 16;
      host_config[4].shared_weight = 16;
      host_config[4].count = 10;
      host_enable = 8'h77;
      program_all();
      initialize();
      clear_observations();

      arm(0, FAULT_DROP, 1, 1, 0);
      set_run(1);
      wait_fault(1, 1000, "lost shared completion");
      record = fault_log[0];
      wait_logged("lost shared completion", 1500);
      expect_log("lost shared completion", CODE_TIMEOUT, 0, 0, record.tag_index, {1'b0, line}, -1, -1, -1);

      wanted = '{1, 200, 200, 0, 0, 200, 200, 0};
      wait_hosts_done(wanted, 8000, "private hosts beside a failed shared line");
      stop_and_drain();
      read_counters(values);
      $display("timeout_shared: skips %0d/%0d retries %0d/%0d, host 0 sent %0d and host 4 sent %0d shared writes",
               values[0][SKIPS], values[1][SKIPS], values[0][RETRIES], values[1][RETRIES], header_host[0],
               header_host[4] - 0);
      expect_equal("port 0 SKIPS", values[0][SKIPS], 20 - header_host[0]);
      expect_equal("port 1 SKIPS", values[1][SKIPS], 10 - header_host[4]);
      expect_equal("host 0 shared writes sent", header_host[0], 1);
      if (values[0][RETRIES] + values[1][RETRIES] == 0)
        fail("timeout_shared: no retry while the line's write was outstanding");
      check_failures(1, 0, "timeout_shared");
      read_status(status);
      if (status[ST_CT_DEAD])
        fail("ct_dead set with one failed entry");

      // every shared completion lost: once all entries have failed the table is dead and shared writes are skipped
      shared_window.size_log2 = 6;
      for (int h = 0; h < HOSTS; h++)
        host_config[h].count = 0;
      host_config[0].mode = 2;
      host_config[4].mode = 2;
      program_all();
      initialize();
      for (int p = 0; p < PORTS; p++)
        repeat (40)
          arm(p, FAULT_DROP, 1, 1);
      set_run(1);
      start = cycle;
      do begin
        cycles(32);
        read_status(status);
      end while (!status[ST_CT_DEAD] && cycle - start < 4000);
      if (!status[ST_CT_DEAD])
        fail("ct_dead not set with every shared completion lost");
      writes = shared_writes;
      read_counter(0, SKIPS, skips);
      private_headers = header_host[1] + header_host[5];
      cycles(400);
      read_counter(0, SKIPS, values[0][SKIPS]);
      if (shared_writes != writes)
        fail($sformatf("%0d shared writes sent with the conflict table dead", shared_writes - writes));
      if (values[0][SKIPS] <= skips)
        fail("shared writes not skipped with the conflict table dead");
      if (header_host[1] + header_host[5] <= private_headers + 50)
        fail("private hosts stalled with the conflict table dead");
      for (int p = 0; p < PORTS; p++)
        fault_queue[p].delete();
      stop_and_drain();
      dropped = '{1, 0};
      for (int i = 1; i < fault_log.size(); i++)
        dropped[fault_log[i].port]++;
      $display("timeout_shared: %0d/%0d shared completions lost in all", dropped[0], dropped[1]);
      check_failures(dropped[0], dropped[1], "conflict table dead");

      // every timed-out tag stays out of use through an initialization, and every other tag can still be used
      expect_equal("port 0 tags timed out", quarantined_tags[0], dropped[0]);
      expect_equal("port 1 tags timed out", quarantined_tags[1], dropped[1]);
      host_enable = 8'h66;
      register_write(REG_HOST_ENABLE, {24'd0, host_enable});
      timeout_cycles = 4096;
      register_write(REG_TIMEOUT, 32'(timeout_cycles));
      initialize();
      set_run(1);
      cycles(200);
      wait_outstanding_full("timed-out tags after an initialization");
      cycles(200);
      for (int p = 0; p < PORTS; p++)
        freeze[p] = 0;
      stop_and_drain();
      check_failures(dropped[0], dropped[1], "timed-out tags after an initialization");

      // a core reset frees them
      write_key();
      core_reset();
      wait_until_ready();
      restart_after_core_reset("timeout_shared");
      wait_outstanding_full("timed-out tags after a core reset");
      for (int p = 0; p < PORTS; p++)
        freeze[p] = 0;
      stop_and_drain();
      check_clean("timed-out tags after a core reset");
      every_tag_times_out();
    endtask

    // every response of one port lost: each of its 128 tags times out once and stays out of use until a core reset,
    // while the other port runs on at full rate
    static task automatic every_tag_times_out();
      int timed_out [TAGS];
      int first;
      int other;
      int sent;
      string name;
      real lowest;
      logic [31:0] status;
      fault_record_t record;
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].mode = 2;
        host_config[h].alternation = 1;
        host_config[h].shared_weight = 0;
        host_config[h].count = 0;
      end
      host_enable = 8'hFF;
      for (int p = 0; p < PORTS; p++)
        round_trip[p] = 100;
      timeout_cycles = 64;
      program_all();
      for (int port = 0; port < PORTS; port++) begin
        other = 1 - port;
        name = $sformatf("port %0d with every response lost", port);
        register_write(REG_TIMEOUT, 32'(timeout_cycles));
        initialize();
        clear_counters();
        clear_log();
        first = fault_log.size();
        drop_all[port] = 1;
        set_run(1);
        measure(600, 1500, name, lowest);
        sent = headers[port][EV_WRITE] + headers[port][EV_READ];
        if (sent != TAGS)
          fail($sformatf("%s: %0d requests sent, expected one for each of the %0d tags", name, sent, TAGS));
        if (block_header_credits[port] == 0 || block_beat_credits[port] < 2)
          fail($sformatf("%s: the device held back credits (%0d headers, %0d beats)", name,
                         block_header_credits[port], block_beat_credits[port]));
        if (rate(other, EV_WRITE) < 500.0 || rate(other, EV_DRS) < 500.0)
          fail($sformatf("%s: port %0d moves %0.1f writes and %0.1f reads per 1000 cycles, below 500", name, other,
                         rate(other, EV_WRITE), rate(other, EV_DRS)));

        // the device dropped each tag once, and the block timed out every one of them
        for (int i = 0; i < TAGS; i++)
          timed_out[i] = 0;
        for (int i = first; i < fault_log.size(); i++)
          if (fault_log[i].port == port)
            timed_out[fault_log[i].tag_index]++;
          else
            fail($sformatf("%s: port %0d response lost", name, other));
        for (int i = 0; i < TAGS; i++)
          if (timed_out[i] != 1)
            fail($sformatf("%s: tag %0d sent %0d times", name, i, timed_out[i]));

        // a time-out on a port at full rate may wait for a cycle with no response, so the counts are read when idle
        stop_and_drain();
        if (port == 0)
          check_failures(TAGS, 0, name);
        else
          check_failures(0, TAGS, name);
        axi_read(REG_FAIL_STATUS, status);
        record = fault_log[first];
        for (int i = first; i < fault_log.size(); i++)
          if (fault_log[i].tag_index == int'(status[15:9]))
            record = fault_log[i];
        expect_log(name, CODE_TIMEOUT, port, record.host, record.tag_index, {1'b0, record.line}, -1, -1, -1);

        // a core reset frees the tags, and the port runs again on all 128 of them
        drop_all[port] = 0;
        register_write(REG_TIMEOUT, 4096);
        write_key();
        core_reset();
        wait_until_ready();
        restart_after_core_reset(name);
        wait_outstanding_full($sformatf("%s, after a core reset", name));
        for (int p = 0; p < PORTS; p++)
          freeze[p] = 0;
        stop_and_drain();
        check_counters();
        check_clean($sformatf("%s, after a core reset", name));
      end

      // a tag times out at the third tick after its allocation, so a response that the device sends less than two
      // epochs after the request beats it at every phase of the tick, as long as the block takes no more than ten
      // cycles of its own from the allocation to the pins and back
      register_write(REG_TIMEOUT, 32'(timeout_cycles));
      for (int p = 0; p < PORTS; p++) begin
        round_trip[p] = 2 * timeout_cycles - 16;
        jitter[p] = 6;
      end
      initialize();
      clear_counters();
      set_run(1);
      cycles(3000);
      stop_and_drain();
      check_counters();
      check_clean("responses just inside the time-out");
    endtask

    static task automatic test_init_quarantine();
      logic [31:0] status;
      int failures;
      int wanted [HOSTS];
      int values [PORTS][COUNTERS];
      bit started;
      longint start;
      watchdog_limit = 20000;
      timeout_cycles = 40;
      for (int p = 0; p < PORTS; p++)
        round_trip[p] = 20;
      host_enable = 8'h01;
      host_config[0].mode = 2;
      host_config[0].alternation = 0;
      host_config[0].write_weight = 0;
      host_config[0].count = 0;
      power_up();

      // port 0 never answers
      drop_all[0] = 1;
      set_run(1);
      start = cycle;
      do begin
        cycles(64);
        read_counter(0, FAILURES, failures);
      end while (failures < TAGS && cycle - start < 3000);
      expect_equal("init_quarantine: port 0 requests sent", headers[0][EV_READ] + headers[0][EV_WRITE], TAGS);
      expect_equal("init_quarantine: port 0 FAILURES", failures, TAGS);
      expect_equal("init_quarantine: port 0 tags quarantined", quarantined_tags[0], TAGS);
      expect_log("init_quarantine", CODE_TIMEOUT, 0, 0, -1, {1'b1, 40'd0}, -1, -1, -1);

      // run off, key, COMMAND.init
      set_run(0);
      drop_all[0] = 0;
      cycles(32);
      key = 64'hBB67_AE85_84CA_A73B;
      write_key();
      command(1);
      take_into_use();
      start = cycle;
      started = 0;
      do begin
        read_status(status);
        if (status[ST_INIT_BUSY] || status[ST_DRAIN_BUSY])
          started = 1;
      end while ((!started || status[ST_INIT_BUSY] || status[ST_DRAIN_BUSY] || status[ST_INIT_PENDING])
                 && cycle - start < 3000);
      if (!started || status[ST_INIT_PENDING] || status[ST_INIT_BUSY] || status[ST_DRAIN_BUSY]) begin
        fail($sformatf("init_quarantine: COMMAND.init not carried out %0d cycles after it was written, status %h",
                       cycle - start, status));
        return;
      end
      $display("init_quarantine: initialization done %0d cycles after COMMAND.init, status %h", cycle - start,
               status);
      if (status[ST_KEY_STALE])
        fail($sformatf("init_quarantine: key stale after the initialization, status %h", status));

      // host 4 on port 1
      host_enable = 8'h10;
      host_config[4].count = 16;
      register_write(REG_HOST_ENABLE, {24'd0, host_enable});
      program_stream(4);
      clear_counters();
      set_run(1);
      wanted = '{0, 0, 0, 0, 16, 0, 0, 0};
      wait_hosts_done(wanted, 2000, "init_quarantine host 4");
      stop_and_drain();
      check_counters();
      check_failures(0, 0, "init_quarantine after the initialization");
      read_counters(values);
      expect_equal("init_quarantine: port 1 WR_DONE", values[1][WR_DONE], 8);
      expect_equal("init_quarantine: port 0 requests after the initialization",
                   headers[0][EV_READ] + headers[0][EV_WRITE], 0);
    endtask

    // The device holds back M2S credits of one port, header credits on port 1 and beat credits on port 0, so that
    // requests of its host wait in the issue pipeline with tags free. COMMAND.init must stay pending until they have
    // left and completed.
    static task automatic test_init_held_credits();
      logic [31:0] status;
      longint start;
      bit started;
      int sent;
      int waited;
      string name;
      watchdog_limit = 20000;
      for (int p = 0; p < PORTS; p++)
        round_trip[p] = 40;
      power_up();
      for (int port = PORTS - 1; port >= 0; port--) begin
        name = $sformatf("init_held_credits port %0d", port);
        host_enable = 8'(1 << (4 * port));
        register_write(REG_HOST_ENABLE, {24'd0, host_enable});
        clear_counters();
        set_run(1);
        cycles(200);

        // credits run out, then the run stops
        if (port == 1)
          starve_headers[port] = 1;
        else
          starve_beats[port] = 1;
        start = cycle;
        while ((port == 1 ? block_header_credits[port] != 0 : block_beat_credits[port] >= 2) && cycle - start < 1000)
          cycles(1);
        cycles(100);
        set_run(0);
        start = cycle;
        while ((outstanding[port] != 0 || pending_responses[port] != 0) && cycle - start < 1000)
          cycles(4);
        cycles(40);
        sent = headers[port][EV_WRITE] + headers[port][EV_READ];

        // held pending
        write_key();
        command(1);
        start = cycle;
        do begin
          read_status(status);
          if (!status[ST_INIT_PENDING] || status[ST_INIT_BUSY] || status[ST_DRAIN_BUSY]) begin
            fail($sformatf("%s: initialization started %0d cycles after COMMAND.init, with requests waiting, status %h",
                           name, cycle - start, status));
            break;
          end
        end while (cycle - start < 500);
        waited = headers[port][EV_WRITE] + headers[port][EV_READ] - sent;
        if (waited != 0)
          fail($sformatf("%s: %0d requests sent with the credits held", name, waited));

        // credits returned
        starve_headers[port] = 0;
        starve_beats[port] = 0;
        start = cycle;
        do begin
          read_status(status);
          started = !status[ST_INIT_PENDING] || status[ST_INIT_BUSY] || status[ST_DRAIN_BUSY];
        end while (!started && cycle - start < 2000);
        waited = headers[port][EV_WRITE] + headers[port][EV_READ] - sent;
        $display("%s: %0d requests left after the credits came back, initialization seen %0d cycles later", name,
                 waited, cycle - last_header_cycle[port]);
        if (!started)
          fail($sformatf("%s: COMMAND.init not carried out %0d cycles after the credits came back, status %h", name,
                         cycle - start, status));
        if (waited == 0)
          fail($sformatf("%s: no request waited for the credits", name));
        if (outstanding[port] != 0 || pending_responses[port] != 0)
          fail($sformatf("%s: initialization started with %0d requests outstanding", name, outstanding[port]));
        take_into_use();
        wait_until_ready();
        wait_idle();
        check_counters();
        check_clean(name);
      end
    endtask

    static task automatic test_windows_key();
      logic [31:0] status;
      int seen;
      int wanted [HOSTS];
      int values [PORTS][COUNTERS];
      watchdog_limit = 40000;
      drain_cycles = 512;
      for (int p = 0; p < PORTS; p++) begin
        round_trip[p] = 60;
        jitter[p] = 4;
      end
      power_up();
      set_run(1);
      cycles(800);
      stop_and_drain();

      // moved windows stay out of use until an initialization
      for (int h = 0; h < HOSTS; h++)
        host_config[h].priv.base = host_config[h].priv.base + 40'h1000;
      shared_window.base = shared_window.base + 40'h2_0000;
      program_all();
      set_run(1);
      cycles(800);
      stop_and_drain();
      check_clean("moved windows before initialization");

      // an initialization without a key write refuses the run
      set_run(0);
      initialize(0);
      set_run(1);
      seen = headers[0][EV_WRITE] + headers[1][EV_WRITE];
      cycles(300);
      read_status(status);
      if (!status[ST_KEY_STALE] || status[ST_RUNNING])
        fail($sformatf("run not refused with a stale key, status %h", status));
      key = 64'h5555_AAAA_0F0F_F0F0;
      write_key();
      cycles(200);
      read_status(status);
      if (!status[ST_KEY_STALE] || status[ST_RUNNING])
        fail($sformatf("a key write alone released the run, status %h", status));
      if (headers[0][EV_WRITE] + headers[1][EV_WRITE] != seen)
        fail("requests issued with a stale key");

      // an initialization with the new key takes the moved windows into use
      set_run(0);
      initialize();
      set_run(1);
      cycles(800);

      // initialization held pending while running, done once idle
      write_key();
      command(1);
      cycles(40);
      read_status(status);
      if (!status[ST_INIT_PENDING] || status[ST_RUNNING])
        fail($sformatf("initialization not pending, or hosts still running, status %h", status));
      stop_and_drain();
      take_into_use();
      wait_until_ready();
      read_status(status);
      if (status[ST_KEY_STALE])
        fail("key stale after a pending initialization");
      check_clean("moved windows after initialization");

      // every line of all 4,096 golden indices written, then read after an initialization with a new key: the device
      // still returns the old data, which must count as unchecked
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].priv.size_log2 = 9;
        host_config[h].priv.index_base = h * 512;
        host_config[h].mode = 0;
        host_config[h].alternation = 0;
        host_config[h].write_weight = 16;
        host_config[h].count = 512;
        wanted[h] = 512;
      end
      program_all();
      initialize();
      clear_observations();
      set_run(1);
      wait_hosts_done(wanted, 8000, "writes of every golden index");
      stop_and_drain();
      expect_equal("lines written over every golden index", write_lines.size(), 4096);
      key = 64'h3C96_0FF0_A55A_C33C;
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].write_weight = 0;
        program_stream(h);
      end
      initialize();
      clear_counters();
      set_run(1);
      wait_hosts_done(wanted, 8000, "reads of every golden index");
      stop_and_drain();
      check_counters();
      check_clean("reads of every golden index after an initialization");
      read_counters(values);
      expect_equal("RD_UNCHECKED over every golden index", values[0][RD_UNCHECKED] + values[1][RD_UNCHECKED], 4096);
      expect_equal("RD_PASS over every golden index", values[0][RD_PASS] + values[1][RD_PASS], 0);
      for (int h = 0; h < HOSTS; h++) begin
        host_config[h].priv.index_base = h * 384;
        host_config[h].alternation = 1;
        host_config[h].write_weight = 8;
        host_config[h].count = 0;
      end

      // with a fresh key, a device that loses writes after a core reset is caught
      set_run(1);
      cycles(600);
      for (int h = 0; h < HOSTS; h++)
        host_config[h].priv.size_log2 = 4;
      program_all();
      key = 64'h0BAD_F00D_1234_5678;
      write_key();
      lose_writes = 1;
      core_reset();
      wait_until_ready();
      restart_after_core_reset("windows_key");
      wait_logged("lost writes after a core reset", 3000);
      expect_log("lost writes after a core reset", CODE_DATA, -1, -1, -1, {1'b1, 40'd0}, -1, -1, -1);
      stop_and_drain();
      lose_writes = 0;
    endtask

    static task automatic test_credit_skew();
      real lowest;
      real baseline;
      int stages [2] = '{2, 16};
      watchdog_limit = 40000;
      drain_cycles = 512;
      for (int p = 0; p < PORTS; p++)
        reset_stages[p] = 2;
      power_up();
      set_run(1);
      measure(600, 2000, "credit_skew", baseline);
      $display("credit_skew lines_per_kcycle %0d before any core reset", int'($floor(baseline)));
      if (baseline < 500.0)
        fail($sformatf("credit_skew: %0.1f lines per 1000 cycles before any core reset, below 500", baseline));
      check_credit_accounting("after power-up");
      for (int i = 0; i < 2; i++) begin
        for (int p = 0; p < PORTS; p++)
          reset_stages[p] = stages[i];
        cycles(300);
        write_key();

        // the controller sees the same reset, delayed by its own synchronizer, so the pulse outlasts the skew
        core_reset(stages[i] + 8);
        wait_until_ready();
        restart_after_core_reset("credit_skew");
        measure(600, 2000, "credit_skew", lowest);
        $display("credit_skew controller %0d cycles out of reset: lines_per_kcycle %0d", stages[i],
                 int'($floor(lowest)));
        if (lowest < 500.0)
          fail($sformatf("credit_skew: %0.1f lines per 1000 cycles with the controller %0d cycles late, below 500",
                         lowest, stages[i]));
        check_credit_accounting($sformatf("controller %0d cycles out of reset", stages[i]));
      end
      stop_and_drain();
      check_counters();
      check_clean("credit_skew");
    endtask

    static task automatic run(string name);
      case (name)
        "workload": test_workload();
        "strides": test_strides();
        "lookup_bound": test_lookup_bound();
        "latency120": test_latency120();
        "conflict": test_conflict();
        "faults": test_faults();
        "core_reset": test_core_reset();
        "axi_reset": test_axi_reset();
        "commands": test_commands();
        "regs": test_regs();
        "timeout_shared": test_timeout_shared();
        "windows_key": test_windows_key();
        "credit_skew": test_credit_skew();
        "shared_base_reset": test_shared_base_reset();
        "conflict_fairness": test_conflict_fairness();
        "init_quarantine": test_init_quarantine();
        "conflict_finished_owner": test_conflict_finished_owner();
        "init_held_credits": test_init_held_credits();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // comma-separated test lists
    // The sign-off takes at most twelve runs, so related tests share one. Each test after the first starts from the
    // bench defaults, with its own watchdog.
    static task automatic run_list(string names);
      int from;
      from = 0;
      for (int i = 0; i <= names.len(); i++)
        if (i == names.len() || names[i] == ",") begin
          if (from > 0) begin
            clear_test_state();
            default_config();
            test_start = cycle;
          end
          run(names.substr(from, i - 1));
          from = i + 1;
        end
    endtask

  endclass

endpackage
