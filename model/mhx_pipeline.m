const
  FAULT: 0;
  SPENT: false;
  PORTS: 2;
  HOSTS: 3;
  TAGS: 2;
  ENTRIES: 2;
  DEPTH: 2;
  LANES: 8;
  VERSIONS: 4;
  DISTANCE_MAX: 2;
  BUDGET_0: 2;
  BUDGET_1: 1;
  BUDGET_2: 1;

type
  port_t: 0..PORTS-1;
  host_t: 0..HOSTS-1;
  line_t: 0..1;
  tag_t: 0..TAGS-1;
  entry_id_t: 0..ENTRIES-1;
  entry_fill_t: 0..ENTRIES;
  slot_t: 0..DEPTH-1;
  fill_t: 0..DEPTH;
  tag_fill_t: 0..TAGS;
  lane_t: 0..LANES-1;
  version_t: 0..VERSIONS-1;
  distance_t: 0..DISTANCE_MAX;
  budget_t: 0..2;
  kind_t: enum { READ, WRITE };
  op_t: enum { ISSUE_WRITE, ISSUE_READ, DONE_WRITE, DONE_READ };
  result_t: enum { ACCEPT, RETRY };

  entry_t: record
    version: version_t;
    distance: distance_t;
    writer: host_t;
  end;

  data_t: record
    version: version_t;
    writer: host_t;
  end;

  request_t: record
    kind: kind_t;
    line: line_t;
  end;

  -- one golden lookup and what travels with it to the link or the verdict
  lookup_t: record
    op: op_t;
    line: line_t;
    host: host_t;
    version: version_t;
    data: data_t;
  end;

  queue_t: record
    count: fill_t;
    slot: array [slot_t] of lookup_t;
  end;

  stage_t: record
    valid: boolean;
    lane: lane_t;
    lookup: lookup_t;
    read: entry_t;
    value: entry_t;
  end;

  tag_record_t: record
    busy: boolean;
    kind: kind_t;
    line: line_t;
    version: version_t;
  end;

  message_t: record
    kind: kind_t;
    tag: tag_t;
    line: line_t;
    data: data_t;
  end;

  channel_t: record
    count: tag_fill_t;
    slot: array [tag_t] of message_t;
  end;

  host_state_t: record
    budget: budget_t;
    presenting: boolean;
    request: request_t;
  end;

  p1_t: record
    valid: boolean;
    host: host_t;
    request: request_t;
  end;

var
  hosts: array [host_t] of host_state_t;
  round_robin: boolean;
  p1: array [port_t] of p1_t;
  tie_port: port_t;
  entry_valid: array [entry_id_t] of boolean;
  entry_held: array [entry_id_t] of boolean;
  entry_owner: array [entry_id_t] of host_t;
  entry_claim: array [entry_id_t] of host_t;
  reserved: array [lane_t] of fill_t;
  lanes: array [lane_t] of queue_t;
  crossbar: lane_t;
  s0: stage_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  sram: array [line_t] of entry_t;
  ready: array [lane_t] of queue_t;
  send_read_next: array [port_t] of boolean;
  tags: array [port_t] of array [tag_t] of tag_record_t;
  m2s: array [port_t] of channel_t;
  s2m: array [port_t] of channel_t;
  memory: array [line_t] of data_t;
  golden: array [line_t] of entry_t;
  shared_in_flight: 0..HOSTS;
  run: boolean;
  retried: array [port_t] of boolean;
  retried_host: array [port_t] of host_t;
  waiting: array [host_t] of boolean;
  waited: array [host_t] of 0..HOSTS;

-- lanes: 4 * port + 2 * completion + read

function lane_of(p: port_t; completion: boolean; k: kind_t): lane_t;
begin
  return 4 * p + (completion ? 2 : 0) + (k = READ ? 1 : 0);
end;

function port_of(h: host_t): port_t;
begin
  return (h = 2 ? 1 : 0);
end;

function age(newest: version_t; v: version_t): version_t;
begin
  return (newest + VERSIONS - v) % VERSIONS;
end;

-- host order after the owner, 0 for the owner itself
function distance(owner: host_t; h: host_t): host_t;
begin
  return (h + HOSTS - owner) % HOSTS;
end;

function held_for(h: host_t): boolean;
begin
  for e: entry_id_t do
    if entry_held[e] then
      if entry_claim[e] = h then return true; endif;
    end;
  end;
  return false;
end;

procedure push(var q: queue_t; l: lookup_t);
begin
  assert q.count < DEPTH "queue overflow";
  q.slot[q.count] := l;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for j: slot_t do
    if j + 1 < q.count then
      q.slot[j] := q.slot[j + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure send(var c: channel_t; m: message_t);
begin
  assert c.count < TAGS "channel overflow";
  c.slot[c.count] := m;
  c.count := c.count + 1;
end;

procedure take(var c: channel_t; i: tag_t);
begin
  for j: tag_t do
    if j >= i & j + 1 < c.count then
      c.slot[j] := c.slot[j + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

procedure free_entry(e: entry_id_t);
begin
  entry_valid[e] := false;
  entry_held[e] := false;
  undefine entry_owner[e];
  undefine entry_claim[e];
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function writes(s: stage_t; l: line_t): boolean;
begin
  return s.valid & (s.lookup.op = ISSUE_WRITE | s.lookup.op = DONE_WRITE) & s.lookup.line = l;
end;

function idle(): boolean;
begin
  if s0.valid | s1.valid | s2.valid | s3.valid then return false; endif;
  for p: port_t do
    if p1[p].valid | m2s[p].count != 0 | s2m[p].count != 0 then return false; endif;
    for t: tag_t do
      if tags[p][t].busy then return false; endif;
    end;
  end;
  for n: lane_t do
    if reserved[n] != 0 then return false; endif;
  end;
  for h: host_t do
    if hosts[h].budget != 0 | hosts[h].presenting then return false; endif;
  end;
  return true;
end;

-- bank: read, modify with bypass, write two cycles after the read

procedure bank_cycle();
var merged: entry_t;
var next: entry_t;
var l: line_t;
var captured: entry_t;
begin
  -- modify stage, with bypass per half from both write stages, nearest first
  if s1.valid then
    l := s1.lookup.line;
    if writes(s2, l) then
      merged := s2.value;
    elsif writes(s3, l) & FAULT != 2 then
      merged := s3.value;
    else
      merged := s1.read;
    end;
    assert merged = golden[l] "bank bypass gave an old entry";

    next := merged;
    switch s1.lookup.op
    case ISSUE_WRITE:
      next.version := (merged.version + 1) % VERSIONS;
      if merged.distance < DISTANCE_MAX then
        next.distance := merged.distance + 1;
      end;
      next.writer := s1.lookup.host;
    case DONE_WRITE:
      if age(merged.version, s1.lookup.version) < merged.distance then
        next.distance := age(merged.version, s1.lookup.version);
      end;
    else
    end;
    golden[l] := next;
  end;

  -- write stage, S3 holds the written value for one more cycle
  if writes(s2, s2.lookup.line) then
    s3 := s2;
  else
    clear_stage(s3);
  end;

  if s1.valid then
    s2 := s1;
    s2.value := next;
  else
    clear_stage(s2);
  end;

  -- read stage, a read of the word written on the same edge returns the old contents
  if s0.valid then
    captured := sram[s0.lookup.line];
    s1 := s0;
    s1.read := captured;
  else
    clear_stage(s1);
  end;
  if writes(s3, s3.lookup.line) then
    sram[s3.lookup.line] := s3.value;
  end;
end;

-- verdict of a completion lookup and return of an issue lookup

procedure return_cycle();
var l: lookup_t;
var p: port_t;
var hi: version_t;
var checked: boolean;
var pass: boolean;
begin
  if s2.valid then
    l := s2.lookup;
    p := s2.lane / 4;
    switch l.op
    case ISSUE_WRITE:
      l.version := s2.value.version;
      push(ready[s2.lane], l);
    case ISSUE_READ:
      l.version := age(s2.value.version, s2.value.distance);
      push(ready[s2.lane], l);
    case DONE_WRITE:
      reserved[s2.lane] := reserved[s2.lane] - 1;
    case DONE_READ:
      reserved[s2.lane] := reserved[s2.lane] - 1;
      hi := s2.value.version;
      checked := l.version != 0;
      pass := age(l.data.version, l.version) <= age(hi, l.version) & (l.data.version != hi | l.data.writer = s2.value.writer);
      assert !checked | pass "correct read failed";
      cover checked & pass "checked read passed";
    end;
  end;
end;

-- crossbar: one lane head a cycle into the bank, round robin

procedure crossbar_cycle();
var n: lane_t;
var found: boolean;
begin
  clear_stage(s0);
  found := false;
  for k: lane_t do
    n := (crossbar + k) % LANES;
    if !found & lanes[n].count > 0 then
      found := true;
      s0.valid := true;
      s0.lane := n;
      s0.lookup := lanes[n].slot[0];
      pop(lanes[n]);
      crossbar := (n + 1) % LANES;
    end;
  end;
end;

-- release of the shared line: held for its claimant, else freed

procedure release_line(e: entry_fill_t);
begin
  assert e < ENTRIES "release without a live entry";
  assert !entry_held[e] "release of a held entry";
  for h: host_t do
    if waiting[h] & h != entry_owner[e] & waited[h] < HOSTS then
      waited[h] := waited[h] + 1;
    end;
  end;
  -- the first-comer fault frees a claimed entry, the rule before claims
  if entry_claim[e] != entry_owner[e] & FAULT != 3 then
    entry_held[e] := true;
  else
    free_entry(e);
  end;
end;

-- completion path: screen, tracker read and release, completion lookup

procedure completion_cycle(p: port_t; var released: boolean);
var m: message_t;
var r: tag_record_t;
var l: lookup_t;
var n: lane_t;
begin
  if s2m[p].count > 0 then
    m := s2m[p].slot[0];
    n := lane_of(p, true, m.kind);
    if reserved[n] < DEPTH then
      r := tags[p][m.tag];
      assert r.busy & r.kind = m.kind "unexpected response from a correct device";
      take(s2m[p], 0);
      undefine tags[p][m.tag];
      tags[p][m.tag].busy := false;

      undefine l;
      l.line := r.line;
      l.version := r.version;
      if m.kind = WRITE then
        l.op := DONE_WRITE;
        if r.line = 0 then
          released := true;
          shared_in_flight := shared_in_flight - 1;
        end;
      else
        l.op := DONE_READ;
        l.data := m.data;
      end;
      reserved[n] := reserved[n] + 1;
      push(lanes[n], l);
    end;
  end;
end;

-- link port: one header a cycle with a free tag, writes and reads alternate

function free_tag(p: port_t): tag_fill_t;
begin
  if SPENT & p = 1 then return TAGS; endif;
  for t: tag_t do
    if !tags[p][t].busy then
      return t;
    end;
  end;
  return TAGS;
end;

procedure link_cycle(p: port_t);
var n: lane_t;
var t: tag_t;
var l: lookup_t;
var m: message_t;
begin
  if free_tag(p) < TAGS & (ready[4 * p].count > 0 | ready[4 * p + 1].count > 0) then
    if ready[4 * p].count = 0 | (ready[4 * p + 1].count > 0 & send_read_next[p]) then
      n := 4 * p + 1;
    else
      n := 4 * p;
    end;
    send_read_next[p] := (n = 4 * p);
    l := ready[n].slot[0];
    pop(ready[n]);
    reserved[n] := reserved[n] - 1;

    t := free_tag(p);
    tags[p][t].busy := true;
    tags[p][t].line := l.line;
    tags[p][t].version := l.version;
    undefine m;
    m.tag := t;
    m.line := l.line;
    if l.op = ISSUE_WRITE then
      tags[p][t].kind := WRITE;
      m.kind := WRITE;
      m.data.version := l.version;
      m.data.writer := l.host;
    else
      tags[p][t].kind := READ;
      m.kind := READ;
    end;
    send(m2s[p], m);
  end;
end;

-- P1: conflict check of both ports in the same cycle, then into the issue lanes

function shared_write(p: port_t): boolean;
begin
  return p1[p].valid & p1[p].request.kind = WRITE & p1[p].request.line = 0;
end;

-- a retry on a live entry claims it when the host comes sooner after the owner than the claimant
procedure claim(e: entry_id_t; h: host_t);
begin
  if distance(entry_owner[e], h) != 0 then
    if entry_claim[e] = entry_owner[e] | distance(entry_owner[e], h) < distance(entry_owner[e], entry_claim[e]) then
      cover entry_claim[e] != entry_owner[e] "claim taken over by a nearer host";
      entry_claim[e] := h;
    end;
  end;
end;

procedure p1_cycle(released: boolean);
var result: array [port_t] of result_t;
var give_up: array [entry_id_t] of boolean;
var taken: boolean;
var found: entry_fill_t;
var full: boolean;
var tie: boolean;
var inserted: boolean;
var l: lookup_t;
var h: host_t;
var n: lane_t;
begin
  found := ENTRIES;
  full := true;
  for e: entry_id_t do
    if entry_valid[e] then found := e; else full := false; endif;
    give_up[e] := entry_held[e] & !run;
  end;

  -- claims of the retries of the cycle before, while their entry is still live
  if found < ENTRIES then
    if !entry_held[found] then
      for p: port_t do
        if retried[p] then
          claim(found, retried_host[p]);
        end;
      end;
    end;
  end;
  for p: port_t do
    retried[p] := false;
    undefine retried_host[p];
  end;

  tie := shared_write(0) & shared_write(1) & found = ENTRIES & !full;
  for p: port_t do
    if shared_write(p) then
      if found < ENTRIES then
        if entry_held[found] & entry_claim[found] = p1[p].host then
          result[p] := ACCEPT;
        else
          result[p] := RETRY;
        end;
      elsif full then
        result[p] := RETRY;
      elsif tie & FAULT != 1 & tie_port != p then
        result[p] := RETRY;
      else
        result[p] := ACCEPT;
      end;
    end;
  end;
  if tie & FAULT != 1 then
    tie_port := 1 - tie_port;
  end;

  -- the table sees the release at the edge, so the lookups of this cycle still hit the released entry
  if released then
    release_line(found);
  end;

  for p: port_t do
    if p1[p].valid then
      h := p1[p].host;
      n := lane_of(p, false, p1[p].request.kind);
      if shared_write(p) & result[p] = RETRY then
        reserved[n] := reserved[n] - 1;
        waiting[h] := run;
        if found < ENTRIES then
          if !entry_held[found] | released then
            retried[p] := true;
            retried_host[p] := h;
          end;
        end;
      else
        if shared_write(p) then
          if found < ENTRIES then
            cover waited[h] = HOSTS - 1 "line handed over at the last release of the bound";
            entry_held[found] := false;
            entry_owner[found] := h;
            entry_claim[found] := h;
          else
            inserted := false;
            for e: entry_id_t do
              if !inserted & !entry_valid[e] then
                entry_valid[e] := true;
                entry_held[e] := false;
                entry_owner[e] := h;
                entry_claim[e] := h;
                inserted := true;
              end;
            end;
          end;
          shared_in_flight := shared_in_flight + 1;
          waiting[h] := false;
          waited[h] := 0;
          hosts[h].presenting := false;
          undefine hosts[h].request;
          hosts[h].budget := hosts[h].budget - 1;
        end;
        undefine l;
        l.op := (p1[p].request.kind = WRITE ? ISSUE_WRITE : ISSUE_READ);
        l.line := p1[p].request.line;
        l.host := h;
        push(lanes[n], l);
      end;
    end;
    undefine p1[p];
    p1[p].valid := false;
  end;

  -- a line held for a host whose run condition has fallen is given up, unless the host takes it in this cycle;
  -- the give-up fault frees it all the same and leaves the accepted write without its entry
  taken := false;
  for e: entry_id_t do
    if give_up[e] then
      taken := taken | !entry_held[e];
      if entry_held[e] | FAULT = 6 then
        free_entry(e);
      end;
    end;
  end;
  cover !SPENT | taken "held line taken as the run condition falls";
end;

-- P0: round robin pick among presenting hosts whose lane has room

function pickable(h: host_t; busy: boolean): boolean;
var n: lane_t;
begin
  if !run | !hosts[h].presenting | busy then return false; endif;
  n := lane_of(port_of(h), false, hosts[h].request.kind);
  return reserved[n] < DEPTH;
end;

procedure p0_cycle(in_p1: array [host_t] of boolean);
var chosen: host_t;
var found: boolean;
var n: lane_t;
begin
  for p: port_t do
    found := false;
    if p = 0 then
      if pickable(0, in_p1[0]) & (round_robin = false | !pickable(1, in_p1[1])) then
        chosen := 0;
        found := true;
      elsif pickable(1, in_p1[1]) then
        chosen := 1;
        found := true;
      end;
    elsif pickable(2, in_p1[2]) then
      chosen := 2;
      found := true;
    end;
    if found then
      if p = 0 then
        round_robin := (chosen = 0);
      end;
      n := lane_of(p, false, hosts[chosen].request.kind);
      reserved[n] := reserved[n] + 1;
      p1[p].valid := true;
      p1[p].host := chosen;
      p1[p].request := hosts[chosen].request;
      -- a shared write stays presented until its P1 result
      if !(hosts[chosen].request.kind = WRITE & hosts[chosen].request.line = 0) then
        hosts[chosen].presenting := false;
        undefine hosts[chosen].request;
        hosts[chosen].budget := hosts[chosen].budget - 1;
      end;
    end;
  end;
end;

startstate "initialized"
  for h: host_t do
    undefine hosts[h].request;
    hosts[h].presenting := false;
  end;
  hosts[0].budget := BUDGET_0;
  hosts[1].budget := BUDGET_1;
  hosts[2].budget := BUDGET_2;
  round_robin := false;
  tie_port := 0;
  for p: port_t do
    undefine p1[p];
    p1[p].valid := false;
    send_read_next[p] := false;
    for t: tag_t do
      undefine tags[p][t];
      tags[p][t].busy := false;
    end;
    undefine m2s[p];
    m2s[p].count := 0;
    undefine s2m[p];
    s2m[p].count := 0;
  end;
  for e: entry_id_t do
    entry_valid[e] := false;
    entry_held[e] := false;
    undefine entry_owner[e];
    undefine entry_claim[e];
  end;
  for n: lane_t do
    reserved[n] := 0;
    undefine lanes[n];
    lanes[n].count := 0;
    undefine ready[n];
    ready[n].count := 0;
  end;
  crossbar := 0;
  clear_stage(s0);
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  for l: line_t do
    sram[l].version := 0;
    sram[l].distance := 0;
    sram[l].writer := 0;
    golden[l] := sram[l];
    memory[l].version := 0;
    memory[l].writer := 0;
  end;
  shared_in_flight := 0;
  for h: host_t do
    waiting[h] := false;
    waited[h] := 0;
  end;
  for p: port_t do
    retried[p] := false;
    undefine retried_host[p];
  end;
  run := true;
end;

-- one core cycle; stages are updated from the last towards the first

rule "clock"
  true
==>
var in_p1: array [host_t] of boolean;
var released: boolean;
begin
  for h: host_t do
    in_p1[h] := p1[port_of(h)].valid & p1[port_of(h)].host = h;
  end;
  released := false;
  return_cycle();
  bank_cycle();
  crossbar_cycle();
  for p: port_t do
    completion_cycle(p, released);
    link_cycle(p);
  end;
  p1_cycle(released);
  p0_cycle(in_p1);
end;

-- hosts: host 0 writes and reads the shared line 0 and its own line 1, hosts 1 and 2 write the shared line

ruleset h: host_t; k: kind_t; l: line_t do
  rule "host presents"
    run & hosts[h].budget > 0 & !hosts[h].presenting & (h = 0 | (k = WRITE & l = 0))
  ==>
  begin
    hosts[h].presenting := true;
    hosts[h].request.kind := k;
    hosts[h].request.line := l;
  end;
end;

rule "hosts start again"
  idle()
==>
begin
  hosts[0].budget := BUDGET_0;
  hosts[1].budget := BUDGET_1;
  hosts[2].budget := BUDGET_2;
end;

-- initialization with every tag of port 1 quarantined

-- requests that wait for a tag of a spent port, with their golden lookups returned
function stranded(p: port_t): boolean;
begin
  if !(SPENT & p = 1) | p1[p].valid | FAULT = 4 then return false; endif;
  for k: 0..1 do
    if reserved[4 * p + k] != ready[4 * p + k].count then return false; endif;
  end;
  return true;
end;

function initializable(): boolean;
begin
  if run then return false; endif;
  for p: port_t do
    if m2s[p].count != 0 | s2m[p].count != 0 then return false; endif;
    for t: tag_t do
      if tags[p][t].busy then return false; endif;
    end;
    if !stranded(p) then
      if p1[p].valid | reserved[4 * p] != 0 | reserved[4 * p + 1] != 0 then return false; endif;
    end;
    if reserved[4 * p + 2] != 0 | reserved[4 * p + 3] != 0 then return false; endif;
  end;
  return true;
end;

rule "software clears CONTROL.run"
  SPENT & run
==>
begin
  run := false;
  -- a waiting write is given up with the run, and its stream starts again with the next run
  for h: host_t do
    waiting[h] := false;
    waited[h] := 0;
  end;
end;

-- the initialization is one step: the drop, the clearing of the golden image, then the next run; the device's copy
-- is set back with the image, since the model compares the versions that the device receives
rule "initialization"
  SPENT & initializable()
==>
begin
  for p: port_t do
    if stranded(p) then
      for k: 0..1 do
        for j: slot_t do
          if j < ready[4 * p + k].count then
            if ready[4 * p + k].slot[j].op = ISSUE_WRITE & ready[4 * p + k].slot[j].line = 0 then
              shared_in_flight := shared_in_flight - 1;
            end;
          end;
        end;
        reserved[4 * p + k] := 0;
        undefine ready[4 * p + k];
        ready[4 * p + k].count := 0;
      end;
      -- the drop fault leaves the entries of the dropped writes
      for e: entry_id_t do
        if entry_valid[e] & !entry_held[e] & FAULT != 5 then
          if port_of(entry_owner[e]) = p then
            free_entry(e);
          end;
        end;
      end;
    end;
  end;
  for e: entry_id_t do
    if entry_held[e] then
      free_entry(e);
    end;
    assert !entry_valid[e] "initialization left a table entry";
  end;

  clear_stage(s3);
  for l: line_t do
    sram[l].version := 0;
    sram[l].distance := 0;
    sram[l].writer := 0;
    golden[l] := sram[l];
    memory[l].version := 0;
    memory[l].writer := 0;
  end;
  for h: host_t do
    undefine hosts[h].request;
    hosts[h].presenting := false;
  end;
  hosts[0].budget := BUDGET_0;
  hosts[1].budget := BUDGET_1;
  hosts[2].budget := BUDGET_2;
  run := true;
end;

-- device

function write_ahead(p: port_t; i: tag_t): boolean;
begin
  for j: tag_t do
    if j < i then
      if m2s[p].slot[j].kind = WRITE & m2s[p].slot[j].line = m2s[p].slot[i].line then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset p: port_t; i: tag_t do
  rule "device applies write"
    i < m2s[p].count & m2s[p].slot[i].kind = WRITE & !write_ahead(p, i)
  ==>
  var m: message_t;
  begin
    m := m2s[p].slot[i];
    assert m.data.version = (memory[m.line].version + 1) % VERSIONS "write reached the device out of version order";
    memory[m.line] := m.data;
    undefine m.data;
    take(m2s[p], i);
    send(s2m[p], m);
  end;

  rule "device returns read data"
    i < m2s[p].count & m2s[p].slot[i].kind = READ
  ==>
  var m: message_t;
  begin
    m := m2s[p].slot[i];
    m.data := memory[m.line];
    take(m2s[p], i);
    send(s2m[p], m);
  end;
end;

-- properties

invariant "one write in flight to the shared line"
  shared_in_flight <= 1;

invariant "no two valid entries hold one line"
  !(entry_valid[0] & entry_valid[1]);

invariant "a held entry has no write in flight"
  forall e: entry_id_t do
    entry_held[e] -> (entry_valid[e] & shared_in_flight = 0)
  end;

invariant "a held entry waits for its claimant"
  forall e: entry_id_t do
    entry_held[e] -> (hosts[entry_claim[e]].presenting
                      & hosts[entry_claim[e]].request.kind = WRITE & hosts[entry_claim[e]].request.line = 0)
  end;

-- with HOSTS hosts a waiting write is accepted within HOSTS - 1 releases of other hosts' writes after its first retry
invariant "waiting write accepted within HOSTS - 1 releases"
  forall h: host_t do
    waited[h] < HOSTS - 1 | held_for(h)
  end;
