module mhx_device_model
  import mhx_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [95:0] m2s_hdr,
  input  logic m2s_hdr_valid,
  input  logic [255:0] m2s_data,
  input  logic m2s_data_valid,
  output logic m2s_hdr_credit,
  output logic m2s_data_credit,

  output logic [63:0] s2m_hdr,
  output logic s2m_hdr_valid,
  output logic [255:0] s2m_data,
  output logic s2m_data_valid,
  input  logic s2m_hdr_credit,
  input  logic s2m_data_credit
);

  typedef struct {
    response_t request;
    logic [255:0] beat0;
    int beats;
  } write_entry_t;

  // controller reset, from its own synchronizer
  logic [31:0] reset_history;
  bit in_reset;
  bit was_in_reset;
  int generation;

  always @(posedge clk)
    reset_history <= {reset_history[30:0], rst_n};

  // link state, cleared by the controller reset
  int expected_sequence;
  int initial_header_credits;
  int initial_beat_credits;
  int header_credits_owed;
  int beat_credits_owed;
  longint header_credit_release [$];
  longint beat_credit_release [$];
  write_entry_t write_queue [$];
  logic [255:0] beat_queue [$];
  bit tag_busy [TAGS];
  bit tag_quarantined [TAGS];
  int tag_epoch [TAGS];
  longint tag_sent [TAGS];
  bit new_header_seen;

  // responses, kept by the memory side across a controller reset
  response_t wheel [WHEEL][$];
  response_t ready [$];
  response_t held [$];

  // reset checks at the pins
  longint reset_fall;
  longint reset_rise;
  bit quiet;
  bit draining;
  bit pin_reset_low;

  initial begin
    m2s_hdr_credit = 0;
    m2s_data_credit = 0;
    s2m_hdr = '0;
    s2m_hdr_valid = 0;
    s2m_data = '0;
    s2m_data_valid = 0;
    reset_history = '0;
    was_in_reset = 1;
    generation = 0;
    quiet = 0;
    draining = 0;
    pin_reset_low = 1;
    reset_fall = 0;
    reset_rise = 0;
    clear_link();
  end

  function automatic void clear_link();
    expected_sequence = 0;
    initial_header_credits = 0;
    initial_beat_credits = 0;
    header_credits_owed = 0;
    beat_credits_owed = 0;
    header_credit_release.delete();
    beat_credit_release.delete();
    write_queue.delete();
    beat_queue.delete();
    for (int i = 0; i < TAGS; i++) begin
      tag_busy[i] = 0;
      tag_quarantined[i] = 0;
      tag_epoch[i] = 3;
      tag_sent[i] = 0;
    end
    quarantined_tags[PORT] = 0;
    block_header_credits[PORT] = 0;
    block_beat_credits[PORT] = 0;
    s2m_credits_held[PORT][0] = 0;
    s2m_credits_held[PORT][1] = 0;
    outstanding[PORT] = 0;
    new_header_seen = 0;
  endfunction

  function automatic void count_event(int kind);
    if (measuring) begin
      if (event_count[PORT][kind] == 0)
        event_first[PORT][kind] = cycle;
      event_last[PORT][kind] = cycle;
      event_count[PORT][kind]++;
    end
  endfunction

  // no link valid or credit return from a few cycles into a core reset until initialization ends
  function automatic void check_quiet();
    if (!rst_n) begin
      if (!pin_reset_low)
        reset_fall = cycle;
      pin_reset_low = 1;
      if (cycle - reset_fall >= 6)
        quiet = 1;
    end else begin
      if (pin_reset_low)
        reset_rise = cycle;
      pin_reset_low = 0;
    end

    if (quiet) begin
      if (m2s_hdr_valid || m2s_data_valid)
        fail($sformatf("port %0d M2S valid during core reset or initialization", PORT));
      if (rst_n && (s2m_hdr_credit || s2m_data_credit)) begin
        quiet = 0;
        draining = 1;
        first_s2m_credit_cycle[PORT] = cycle;
        if (cycle - reset_rise < 128)
          fail($sformatf("port %0d S2M credit %0d cycles after reset, before a 128-cycle initialization",
                         PORT, cycle - reset_rise));
      end else if (s2m_hdr_credit || s2m_data_credit) begin
        fail($sformatf("port %0d S2M credit during core reset", PORT));
      end
    end
  endfunction

  function automatic void enter_reset();
    generation++;
    clear_link();
    shared_line_pending.delete();
  endfunction

  function automatic void leave_reset();
    initial_header_credits = header_depth[PORT];
    initial_beat_credits = beat_depth[PORT];
  endfunction

  function automatic void quarantine(int index);
    if (!tag_quarantined[index])
      quarantined_tags[PORT]++;
    tag_quarantined[index] = 1;
  endfunction

  // a tag held for four epochs has reached age 3 and been taken by the time-out, even if its response comes later
  function automatic void expire_tags();
    for (int i = 0; i < TAGS; i++)
      if (tag_busy[i] && !tag_quarantined[i] && cycle - tag_sent[i] > 4 * longint'(timeout_cycles))
        quarantine(i);
  endfunction

  // requests
  function automatic void receive_header();
    response_t request;
    logic [95:0] header;
    bit shared;
    int host;
    int index;
    int epoch;
    int sequence_number;
    window_t window;
    ops_t ops;
    logic [3:0] ld_id;
    string where;

    header = m2s_hdr;
    request.is_write = header[0];
    request.meta_field = header[9:8];
    request.meta_value = header[11:10];
    request.tag = header[20:12];
    request.host = int'(header[23:21]);
    request.ld_id = header[27:24];
    request.line = header[67:28];
    request.version = int'(header[88:68]);
    request.fault = FAULT_NONE;
    request.replay_version = 0;
    request.generation = generation;
    request.copy = 0;
    sequence_number = int'(header[95:89]);
    host = request.host;
    index = int'(request.tag[6:0]);
    epoch = int'(request.tag[8:7]);
    where = $sformatf("port %0d %s host %0d line %h tag %0d.%0d", PORT, request.is_write ? "write" : "read", host,
                      request.line, epoch, index);

    // hosts start only once the drain that follows the initialization is over
    if (draining && cycle - first_s2m_credit_cycle[PORT] < drain_cycles - 4)
      fail($sformatf("%s %0d cycles after the initialization, inside a drain of %0d", where,
                     cycle - first_s2m_credit_cycle[PORT], drain_cycles));
    draining = 0;
    new_header_seen = 1;
    last_header_cycle[PORT] = cycle;
    headers[PORT][request.is_write ? EV_WRITE : EV_READ]++;
    if (header_host[host] == 0)
      host_first_header[host] = cycle;
    host_last_header[host] = cycle;
    header_host[host]++;
    count_event(request.is_write ? EV_WRITE : EV_READ);

    // credits
    if (block_header_credits[PORT] == 0)
      fail($sformatf("%s sent without a header credit", where));
    else
      block_header_credits[PORT]--;
    header_credit_release.push_back(cycle + credit_delay);

    if (sequence_number != expected_sequence)
      fail($sformatf("%s sequence %0d, expected %0d", where, sequence_number, expected_sequence));
    expected_sequence = (sequence_number + 1) % 128;

    // host and region
    if (host / 4 != PORT)
      fail($sformatf("%s from a host of the other port", where));
    if (!host_enable[host] && cycle - host_enable_changed > 400)
      fail($sformatf("%s from a disabled host", where));
    shared = in_window(request.line, inuse_shared);
    request.shared = shared;
    window = shared ? inuse_shared : inuse_private[host];
    if (!shared && !in_window(request.line, inuse_private[host]))
      fail($sformatf("%s outside the private and shared windows in use", where));

    ops = shared ? host_config[host].shared_ops : host_config[host].priv_ops;
    ld_id = host_config[host].ld_id;

    // an AXI reset under traffic acts as a write of the reset values, which may reach the last requests before
    // the hosts stop
    if (default_ops_allowed && header[11:1] == 11'h001 && request.ld_id == 0) begin
      ops = '{read_opcode: 4'h1, write_opcode: 4'h1, snp_type: 3'd0, meta_field: 2'd0, meta_value: 2'd0};
      ld_id = 4'd0;
    end
    if (header[4:1] != (request.is_write ? ops.write_opcode : ops.read_opcode))
      fail($sformatf("%s opcode %h", where, header[4:1]));
    if (header[7:5] != ops.snp_type || request.meta_field != ops.meta_field || request.meta_value != ops.meta_value)
      fail($sformatf("%s snp %h meta %h/%h, expected %h %h/%h", where, header[7:5], request.meta_field,
                     request.meta_value, ops.snp_type, ops.meta_field, ops.meta_value));
    if (request.ld_id != ld_id)
      fail($sformatf("%s ld_id %h, expected %h", where, request.ld_id, ld_id));

    // tag and epoch
    if (tag_quarantined[index])
      fail($sformatf("%s reuses tag %0d, timed out since the last core reset", where, index));
    if (tag_busy[index])
      fail($sformatf("%s reuses a tag that is still outstanding", where));
    if (epoch != ((tag_epoch[index] + 1) & 3))
      fail($sformatf("%s epoch %0d, expected %0d", where, epoch, (tag_epoch[index] + 1) & 3));
    tag_epoch[index] = epoch;
    tag_busy[index] = 1;
    tag_sent[index] = cycle;
    outstanding[PORT]++;

    // versions of a line rise by one per write in link order
    if (request.is_write) begin
      int previous;
      previous = shadow_version.exists(request.line) ? shadow_version[request.line] : 0;
      if (request.version != ((previous + 1) & VERSION_MASK))
        fail($sformatf("%s version %0d, expected %0d", where, request.version, (previous + 1) & VERSION_MASK));
      shadow_version[request.line] = request.version;
    end else begin
      int latest;
      latest = shadow_version.exists(request.line) ? shadow_version[request.line] : 0;
      if (version_sub(latest, request.version) >= (1 << 20))
        fail($sformatf("%s snapshot %0d newer than the latest write %0d", where, request.version, latest));

      // every write completed before the traffic last went idle bounds the snapshot from below
      if (settled_version.exists(request.line)) begin
        int behind;
        behind = version_sub(settled_version[request.line], request.version);
        if (behind != 0 && behind < (1 << 20))
          fail($sformatf("%s snapshot %0d older than version %0d, completed before the last idle point", where,
                         request.version, settled_version[request.line]));
      end
    end

    // sequential and strided streams
    if (check_streams && host_config[host].mode <= 1) begin
      int offset;
      int step;
      int region;
      int kind;
      region = shared ? 1 : 0;
      kind = request.is_write ? 1 : 0;
      offset = window_offset(request.line, window);
      step = host_config[host].mode == 0 ? 1 : host_config[host].stride;
      if (offset != expected_offset[host][region][kind])
        fail($sformatf("%s offset %0d, expected %0d", where, offset, expected_offset[host][region][kind]));
      expected_offset[host][region][kind] = (offset + step) & ((1 << window.size_log2) - 1);
    end

    if (request.is_write) begin
      write_log.push_back('{host: host, line: request.line, cycle: cycle});
      if (shared) begin
        if (shared_line_pending.exists(request.line) && shared_line_pending[request.line] > 0)
          fail($sformatf("%s while another write of the shared line is in flight", where));
        shared_line_pending[request.line] = 1;
        shared_writes++;
      end
      write_queue.push_back('{request: request, beat0: '0, beats: 0});
    end else begin
      schedule(request);
    end
  endfunction

  function automatic void receive_beat();
    if (block_beat_credits[PORT] == 0)
      fail($sformatf("port %0d beat sent without a beat credit", PORT));
    else
      block_beat_credits[PORT]--;
    beat_credit_release.push_back(cycle + credit_delay);

    if (write_queue.size() == 0) begin
      fail($sformatf("port %0d beat with no write header before it", PORT));
    end else if (write_queue[0].beats == 0) begin
      write_queue[0].beat0 = m2s_data;
      write_queue[0].beats = 1;
    end else begin
      write_entry_t entry;
      entry = write_queue.pop_front();
      complete_write(entry.request, {m2s_data, entry.beat0});
    end
  endfunction

  function automatic void complete_write(response_t request, logic [511:0] data);
    logic [511:0] expected;
    expected = build_line(3'(request.host), request.version, request.line, inuse_key);
    for (int i = 0; i < 8; i++)
      if (data[64*i +: 64] != expected[64*i +: 64])
        fail($sformatf("port %0d write line %h version %0d word %0d is %h, expected %h", PORT, request.line,
                       request.version, i, data[64*i +: 64], expected[64*i +: 64]));
    if (!lose_writes) begin
      if (memory.exists(request.line))
        memory_previous[request.line] = memory[request.line];
      memory[request.line] = data;
    end
    if (write_lines.exists(request.line))
      write_lines[request.line]++;
    else
      write_lines[request.line] = 1;

    if (hold_write[PORT].exists(request.version)) begin
      hold_write[PORT].delete(request.version);
      held.push_back(request);
      held_writes[PORT]++;
    end else begin
      schedule(request);
    end
  endfunction

  // a version not yet held waits in the release list until its write arrives
  function automatic void release_writes();
    for (int i = release_write[PORT].size() - 1; i >= 0; i--)
      for (int k = 0; k < held.size(); k++)
        if (held[k].version == release_write[PORT][i]) begin
          schedule(held[k]);
          held.delete(k);
          release_write[PORT].delete(i);
          held_writes[PORT]--;
          break;
        end
  endfunction

  function automatic logic [63:0] response_header(response_t request, bit drs);
    return {request.line, 2'd0, request.ld_id, 1'b0, request.tag, request.meta_value, request.meta_field, 3'd0, drs};
  endfunction

  function automatic void record_fault(response_t request, int seen);
    fault_log.push_back('{kind: request.fault, port: PORT, host: request.host, tag_index: int'(request.tag[6:0]),
                          line: request.line, seen: seen, lo: request.version, cycle: cycle});
  endfunction

  // completion after the round trip, with an armed fault if one matches
  function automatic void schedule(response_t request);
    int delay;
    int index;
    index = int'(request.tag[6:0]);
    delay = round_trip[PORT];
    if (jitter[PORT] > 0)
      delay += $urandom_range(jitter[PORT], 0);

    // completion timed from the header
    if (request.is_write && write_latency[PORT] > 0) begin
      delay = int'(tag_sent[index] + write_latency[PORT] - cycle);
      if (delay < 1)
        delay = 1;
    end

    // every response lost, so that every tag of the port times out
    if (drop_all[PORT]) begin
      request.fault = FAULT_DROP;
      record_fault(request, 0);
      quarantine(index);
      tag_busy[index] = 0;
      outstanding[PORT]--;
      return;
    end

    if (fault_queue[PORT].size() > 0) begin
      fault_request_t armed;
      armed = fault_queue[PORT][0];
      if ((armed.want_write < 0 || armed.want_write == int'(request.is_write))
          && (armed.want_shared < 0 || armed.want_shared == int'(request.shared))
          && (armed.host < 0 || armed.host == request.host)
          && (armed.want_checked < 0 || armed.want_checked == int'(request.version != 0))) begin
        void'(fault_queue[PORT].pop_front());
        request.fault = armed.kind;
        request.replay_version = armed.replay_version;
        case (armed.kind)
          FAULT_DELAY: begin
            delay += armed.delay;
            record_fault(request, 0);
          end
          FAULT_DROP: begin
            record_fault(request, 0);
            quarantine(index);
            if (armed.delay == 0) begin
              tag_busy[index] = 0;
              outstanding[PORT]--;
              return;
            end
            delay += armed.delay;
          end
          FAULT_EPOCH: begin
            logic [63:0] header;
            record_fault(request, 0);
            header = response_header(request, 0);
            header[16:15] = header[16:15] ^ 2'b10;
            extra_header[PORT].push_back(header);
          end
          FAULT_KIND: begin
            record_fault(request, 0);
            extra_header[PORT].push_back(response_header(request, request.is_write));
          end
          FAULT_OPCODE: begin
            logic [63:0] header;
            record_fault(request, 0);
            header = response_header(request, !request.is_write);
            header[3:1] = 3'd1;
            extra_header[PORT].push_back(header);
          end
          default: ;
        endcase
      end
    end

    request.delay = delay;
    wheel[(cycle + delay) % WHEEL].push_back(request);
    pending_responses[PORT]++;
  endfunction

  // responses
  function automatic void send_response(response_t request);
    logic [63:0] header;
    logic [511:0] data;
    logic [1:0] load;
    int index;

    index = int'(request.tag[6:0]);
    header = response_header(request, !request.is_write);
    load = random_devload ? 2'($urandom_range(3, 0)) : 2'd0;
    header[23:22] = load;
    if (load >= 2 && request.generation == generation)
      devload_count[PORT]++;
    if (request.fault == FAULT_POISON)
      header[17] = 1;
    case (request.fault)
      FAULT_FIELD: header[7:6] = header[7:6] ^ 2'b01;
      FAULT_META: header[5:4] = header[5:4] ^ 2'b10;
      FAULT_LD_ID: header[21:18] = header[21:18] ^ 4'b0100;
      FAULT_LINE_ECHO: header[63:24] = header[63:24] ^ 40'h80_0000_0000;
      default: ;
    endcase

    if (request.generation != generation) begin
      drained[PORT]++;
      if (new_header_seen)
        fail($sformatf("port %0d response from before the reset sent after the drain", PORT));
    end else if (!request.copy) begin
      if (!tag_busy[index])
        fail($sformatf("port %0d bench error: response for tag %0d that is not outstanding", PORT, index));
      tag_busy[index] = 0;
      outstanding[PORT]--;
      if (request.is_write && request.shared)
        shared_line_pending[request.line] = 0;
    end

    if (request.is_write) begin
      // a poisoned or mismatched completion fails and is not counted in WR_DONE
      if (request.fault inside {FAULT_FIELD, FAULT_META, FAULT_LD_ID, FAULT_LINE_ECHO, FAULT_POISON})
        record_fault(request, 0);
      else if (request.generation == generation && !request.copy)
        headers[PORT][EV_NDR]++;
      if (request.generation == generation && !request.copy) begin
        host_completions[request.host]++;
        count_event(EV_NDR);
      end

      // sent within one epoch of its request, so no time-out can have taken the tag first
      if (request.generation == generation && !request.copy && request.fault inside {FAULT_NONE, FAULT_DELAY}
          && cycle - tag_sent[index] <= longint'(timeout_cycles))
        note_done_write(request.line, request.version);
    end else begin
      data = memory.exists(request.line) ? memory[request.line] : unwritten_line(request.line);
      case (request.fault)
        FAULT_STALE: begin
          if (memory_previous.exists(request.line))
            data = memory_previous[request.line];
          else
            fail($sformatf("port %0d bench error: no older version of line %h", PORT, request.line));
        end
        FAULT_REPLAY:
          data = build_line(data[63:61], request.replay_version, data[39:0], inuse_key);
        FAULT_VERSION:
          data = build_line(data[63:61], (int'(data[60:40]) + 3) & VERSION_MASK, data[39:0], inuse_key);
        FAULT_CORRUPT:
          data[64*5 + 17] = !data[64*5 + 17];
        FAULT_WRITER:
          data = build_line(data[63:61] ^ 3'd1, int'(data[60:40]), data[39:0], inuse_key);
        FAULT_ADDRESS:
          data = build_line(data[63:61], int'(data[60:40]), data[39:0] ^ 40'd1, inuse_key);
        default: ;
      endcase
      if (request.fault inside {FAULT_STALE, FAULT_VERSION, FAULT_CORRUPT, FAULT_WRITER, FAULT_ADDRESS,
                                FAULT_POISON, FAULT_FIELD, FAULT_META, FAULT_LD_ID, FAULT_LINE_ECHO}) begin
        record_fault(request, int'(data[60:40]));
        if (request.version != 0 || request.fault inside {FAULT_FIELD, FAULT_META, FAULT_LD_ID, FAULT_LINE_ECHO})
          failed_reads[PORT]++;
      end
      if (request.fault == FAULT_REPLAY)
        record_fault(request, request.replay_version);
      read_seen[PORT] = int'(data[60:40]);
      beat_queue.push_back(data[255:0]);
      beat_queue.push_back(data[511:256]);
      s2m_credits_held[PORT][1] -= 2;
      if (request.generation == generation && !request.copy) begin
        count_event(EV_DRS);
        headers[PORT][EV_DRS]++;
      end
    end

    if (request.fault == FAULT_DUPLICATE) begin
      response_t copy;
      record_fault(request, 0);
      copy = request;
      copy.fault = FAULT_NONE;
      copy.copy = 1;
      ready.push_front(copy);
      pending_responses[PORT]++;
    end

    s2m_hdr = header;
    s2m_hdr_valid = 1;
    s2m_credits_held[PORT][0]--;
    pending_responses[PORT]--;
    last_response_cycle[PORT] = cycle;
    last_response_line[PORT] = request.line;
  endfunction

  function automatic void send_extra();
    logic [63:0] header;
    header = extra_header[PORT].pop_front();
    if (header[0]) begin
      beat_queue.push_back({4{64'hBAD0_BEA7_0000_0000 | 64'(cycle)}});
      beat_queue.push_back({4{64'hBAD1_BEA7_0000_0000 | 64'(cycle)}});
      s2m_credits_held[PORT][1] -= 2;
    end
    s2m_hdr = header;
    s2m_hdr_valid = 1;
    s2m_credits_held[PORT][0]--;
    last_response_cycle[PORT] = cycle;
    last_response_line[PORT] = header[63:24];
  endfunction

  function automatic void send();
    bit may_send;
    may_send = !freeze[PORT] && (!hold_responses[PORT] || cycle == release_cycle[PORT]);
    if (may_send && s2m_credits_held[PORT][0] > 0) begin
      if (extra_header[PORT].size() > 0) begin
        if (!extra_header[PORT][0][0] || (s2m_credits_held[PORT][1] >= 2 && beat_queue.size() <= 2))
          send_extra();
      end else if (ready.size() > 0) begin
        if (ready[0].is_write || (s2m_credits_held[PORT][1] >= 2 && beat_queue.size() <= 2)) begin
          send_response(ready.pop_front());
        end else begin
          // read data waiting for the beat lane lets a completion behind it go first
          int found;
          found = -1;
          for (int i = 1; i < ready.size() && i < 16 && found < 0; i++)
            if (ready[i].is_write)
              found = i;
          if (found > 0) begin
            response_t completion;
            completion = ready[found];
            ready.delete(found);
            send_response(completion);
          end else if (measuring) begin
            s2m_stalls[PORT]++;
          end
        end
      end
    end else if (!freeze[PORT] && ready.size() > 0 && measuring) begin
      s2m_stalls[PORT]++;
    end

    if (beat_queue.size() > 0) begin
      s2m_data = beat_queue.pop_front();
      s2m_data_valid = 1;
    end
  endfunction

  // credits
  function automatic void return_credits();
    while (header_credit_release.size() > 0 && header_credit_release[0] <= cycle) begin
      void'(header_credit_release.pop_front());
      header_credits_owed++;
    end
    while (beat_credit_release.size() > 0 && beat_credit_release[0] <= cycle) begin
      void'(beat_credit_release.pop_front());
      beat_credits_owed++;
    end

    if (initial_header_credits > 0) begin
      m2s_hdr_credit = 1;
      initial_header_credits--;
      block_header_credits[PORT]++;
    end else if (header_credits_owed > 0 && !starve_headers[PORT]
                 && !(freeze[PORT] && outstanding[PORT] + block_header_credits[PORT] >= TAGS)) begin
      m2s_hdr_credit = 1;
      header_credits_owed--;
      block_header_credits[PORT]++;
    end

    if (initial_beat_credits > 0) begin
      m2s_data_credit = 1;
      initial_beat_credits--;
      block_beat_credits[PORT]++;
    end else if (beat_credits_owed > 0 && !starve_beats[PORT]) begin
      m2s_data_credit = 1;
      beat_credits_owed--;
      block_beat_credits[PORT]++;
    end
  endfunction

  function automatic void take_s2m_credits();
    if (s2m_hdr_credit) begin
      s2m_credits_held[PORT][0]++;
      if (s2m_credits_held[PORT][0] > S2M_DEPTH)
        fail($sformatf("port %0d returned more than %0d S2M header credits", PORT, S2M_DEPTH));
    end
    if (s2m_data_credit) begin
      s2m_credits_held[PORT][1]++;
      if (s2m_credits_held[PORT][1] > S2M_DEPTH)
        fail($sformatf("port %0d returned more than %0d S2M beat credits", PORT, S2M_DEPTH));
    end
  endfunction

  always @(negedge clk) begin
    int stages;
    stages = reset_stages[PORT] < 1 ? 1 : reset_stages[PORT];
    in_reset = !reset_history[stages - 1];

    m2s_hdr_credit = 0;
    m2s_data_credit = 0;
    s2m_hdr_valid = 0;
    s2m_data_valid = 0;
    check_quiet();

    while (wheel[cycle % WHEEL].size() > 0)
      ready.push_back(wheel[cycle % WHEEL].pop_front());

    if (in_reset) begin
      if (!was_in_reset)
        enter_reset();
      was_in_reset = 1;
    end else begin
      if (was_in_reset)
        leave_reset();
      was_in_reset = 0;
      if (measuring && (block_header_credits[PORT] == 0 || block_beat_credits[PORT] < 2))
        m2s_dry[PORT]++;
      expire_tags();
      release_writes();
      if (m2s_hdr_valid)
        receive_header();
      if (m2s_data_valid)
        receive_beat();
      send();
      return_credits();
      take_s2m_credits();
    end
  end

endmodule
