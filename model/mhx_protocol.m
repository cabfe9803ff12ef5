const
  FAULT: 0;
  TIMEOUTS: false;
  STALE_DATA: true;
  DRAIN_CHECK: false;
  PORTS: 2;
  TAGS: 2;
  VERSIONS: 4;
  DISTANCE_MAX: 2;
  READ_WINDOW: 1;
  WRITE_WINDOW: VERSIONS - 1;

type
  port_t: 0..PORTS-1;
  line_t: 0..1;
  tag_t: 0..TAGS-1;
  slot_t: 0..TAGS-1;
  fill_t: 0..TAGS;
  version_t: 0..VERSIONS-1;
  distance_t: 0..DISTANCE_MAX;
  window_t: 0..WRITE_WINDOW;
  kind_t: enum { READ, WRITE };
  tag_state_t: enum { FREE, OUTSTANDING, QUARANTINED };

  entry_t: record
    version: version_t;
    distance: distance_t;
    writer: port_t;
  end;

  data_t: record
    version: version_t;
    writer: port_t;
  end;

  tag_record_t: record
    state: tag_state_t;
    kind: kind_t;
    line: line_t;
    version: version_t;
    floor: version_t;
    floor_valid: boolean;
    writes: window_t;
  end;

  message_t: record
    kind: kind_t;
    tag: tag_t;
    line: line_t;
    data: data_t;
    faulty: boolean;
  end;

  channel_t: record
    count: fill_t;
    slot: array [slot_t] of message_t;
  end;

var
  golden: array [line_t] of entry_t;
  applied: array [line_t] of version_t;
  applied_valid: array [line_t] of boolean;
  entry_valid: boolean;
  entry_failed: boolean;
  tags: array [port_t] of array [tag_t] of tag_record_t;
  m2s: array [port_t] of channel_t;
  s2m: array [port_t] of channel_t;
  memory: array [line_t] of data_t;
  written: array [line_t] of boolean;

-- functions

function age(newest: version_t; v: version_t): version_t;
begin
  return (newest + VERSIONS - v) % VERSIONS;
end;

function free_tag(p: port_t): fill_t;
begin
  for t: tag_t do
    if tags[p][t].state = FREE then
      return t;
    end;
  end;
  return TAGS;
end;

function window_open(l: line_t): boolean;
begin
  for p: port_t do
    for t: tag_t do
      if tags[p][t].state = OUTSTANDING & tags[p][t].line = l then
        if tags[p][t].writes = (tags[p][t].kind = READ ? READ_WINDOW : WRITE_WINDOW) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

procedure push(var c: channel_t; m: message_t);
begin
  assert c.count < TAGS "channel overflow";
  c.slot[c.count] := m;
  c.count := c.count + 1;
end;

-- a response may overtake those already waiting, so the device completes out of order
procedure insert(var c: channel_t; m: message_t; i: fill_t);
begin
  assert c.count < TAGS & i <= c.count "channel overflow";
  for j := TAGS - 1 to 1 by -1 do
    if j > i & j <= c.count then
      c.slot[j] := c.slot[j - 1];
    end;
  end;
  c.slot[i] := m;
  c.count := c.count + 1;
end;

procedure take(var c: channel_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < c.count then
      c.slot[j] := c.slot[j + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

procedure release_tag(p: port_t; t: tag_t);
begin
  undefine tags[p][t];
  tags[p][t].state := FREE;
end;

function shared_writes_in_flight(): 0..2*PORTS*TAGS;
var n: 0..2*PORTS*TAGS;
begin
  n := 0;
  for p: port_t do
    for i: slot_t do
      if i < m2s[p].count then
        if m2s[p].slot[i].kind = WRITE & m2s[p].slot[i].line = 0 then n := n + 1; endif;
      end;
      if i < s2m[p].count then
        if s2m[p].slot[i].kind = WRITE & s2m[p].slot[i].line = 0 then n := n + 1; endif;
      end;
    end;
  end;
  return n;
end;

function quiescent(): boolean;
begin
  for p: port_t do
    if m2s[p].count != 0 | s2m[p].count != 0 then return false; endif;
    for t: tag_t do
      if tags[p][t].state = OUTSTANDING then return false; endif;
    end;
  end;
  return true;
end;

-- after initialization

startstate "initialized"
  for l: line_t do
    golden[l].version := 0;
    golden[l].distance := 0;
    golden[l].writer := 0;
    memory[l].version := 0;
    memory[l].writer := 0;
    written[l] := false;
    undefine applied[l];
    applied_valid[l] := false;
  end;
  entry_valid := false;
  entry_failed := false;
  for p: port_t do
    for t: tag_t do
      undefine tags[p][t];
      tags[p][t].state := FREE;
    end;
    undefine m2s[p];
    m2s[p].count := 0;
    undefine s2m[p];
    s2m[p].count := 0;
  end;
end;

-- hosts: host p issues on port p, line 0 is shared, line 1 is private to host 0

ruleset p: port_t; l: line_t do
  rule "issue write"
    (l = 0 | p = 0) & free_tag(p) < TAGS & window_open(l) & (l = 1 | !entry_valid)
  ==>
  var t: tag_t;
  var m: message_t;
  begin
    t := free_tag(p);

    -- golden read-modify-write
    golden[l].version := (golden[l].version + 1) % VERSIONS;
    if golden[l].distance < DISTANCE_MAX then
      golden[l].distance := golden[l].distance + 1;
    end;
    golden[l].writer := p;

    -- the early-release fault frees the entry once the write is sent
    if l = 0 & FAULT != 2 then
      entry_valid := true;
      entry_failed := false;
    end;

    tags[p][t].state := OUTSTANDING;
    tags[p][t].kind := WRITE;
    tags[p][t].line := l;
    tags[p][t].version := golden[l].version;

    tags[p][t].writes := 0;

    -- the time-out keeps every tag younger than a full turn of the version
    for q: port_t do
      for u: tag_t do
        if tags[q][u].state = OUTSTANDING & tags[q][u].line = l & !(q = p & u = t) then
          tags[q][u].writes := tags[q][u].writes + 1;
        end;
      end;
    end;

    m.kind := WRITE;
    m.tag := t;
    m.line := l;
    m.data.version := golden[l].version;
    m.data.writer := p;
    m.faulty := false;
    push(m2s[p], m);
  end;

  rule "issue read"
    (l = 0 | p = 0) & free_tag(p) < TAGS
  ==>
  var t: tag_t;
  var m: message_t;
  begin
    t := free_tag(p);
    tags[p][t].state := OUTSTANDING;
    tags[p][t].kind := READ;
    tags[p][t].line := l;
    tags[p][t].version := age(golden[l].version, golden[l].distance);
    tags[p][t].floor_valid := applied_valid[l];
    if applied_valid[l] then
      tags[p][t].floor := applied[l];
    end;
    tags[p][t].writes := 0;

    undefine m;
    m.kind := READ;
    m.tag := t;
    m.line := l;
    m.faulty := false;
    push(m2s[p], m);
  end;
end;

-- device: any order across ports and within a port, except that one port's writes to one line keep their order

function write_ahead(p: port_t; i: slot_t): boolean;
begin
  for j: slot_t do
    if j < i then
      if m2s[p].slot[j].kind = WRITE & m2s[p].slot[j].line = m2s[p].slot[i].line then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset p: port_t; i: slot_t; o: fill_t do
  rule "device applies write"
    i < m2s[p].count & o <= s2m[p].count & m2s[p].slot[i].kind = WRITE & !write_ahead(p, i)
  ==>
  var m: message_t;
  begin
    m := m2s[p].slot[i];
    assert m.data.version = (memory[m.line].version + 1) % VERSIONS "write reached the device out of version order";
    written[m.line] := true;
    memory[m.line] := m.data;
    undefine m.data;
    take(m2s[p], i);
    insert(s2m[p], m, o);
  end;

  rule "device returns read data"
    i < m2s[p].count & o <= s2m[p].count & m2s[p].slot[i].kind = READ
  ==>
  var m: message_t;
  begin
    m := m2s[p].slot[i];
    m.data := memory[m.line];
    take(m2s[p], i);
    insert(s2m[p], m, o);
  end;

  -- faulty device: data of the write before the latest one, whose writer does not matter because it is never hi
  rule "device returns stale data"
    STALE_DATA & i < m2s[p].count & o <= s2m[p].count & m2s[p].slot[i].kind = READ & written[m2s[p].slot[i].line]
  ==>
  var m: message_t;
  begin
    m := m2s[p].slot[i];
    m.data.version := (memory[m.line].version + VERSIONS - 1) % VERSIONS;
    m.data.writer := 0;
    m.faulty := true;
    take(m2s[p], i);
    insert(s2m[p], m, o);
  end;
end;

-- completion: screen, golden update or read check, release

ruleset p: port_t do
  rule "complete"
    s2m[p].count > 0
  ==>
  var m: message_t;
  var r: tag_record_t;
  var hi: version_t;
  var checked: boolean;
  var pass: boolean;
  var stale: boolean;
  begin
    m := s2m[p].slot[0];
    take(s2m[p], 0);
    r := tags[p][m.tag];

    if r.state != OUTSTANDING | r.kind != m.kind then
      assert r.state = QUARANTINED "unexpected response from a correct device";
    elsif m.kind = WRITE then
      if !applied_valid[m.line] then
        applied[m.line] := r.version;
        applied_valid[m.line] := true;
      elsif age(golden[m.line].version, r.version) < age(golden[m.line].version, applied[m.line]) then
        applied[m.line] := r.version;
      end;

      -- the pending-count fault steps the distance down instead of taking the minimum
      if FAULT = 1 then
        if golden[m.line].distance > 0 then
          golden[m.line].distance := golden[m.line].distance - 1;
        end;
      elsif age(golden[m.line].version, r.version) < golden[m.line].distance then
        golden[m.line].distance := age(golden[m.line].version, r.version);
      end;

      if m.line = 0 & FAULT != 2 then
        entry_valid := false;
        entry_failed := false;
      end;
      release_tag(p, m.tag);
    else
      hi := golden[m.line].version;
      checked := r.version != 0;
      pass := age(m.data.version, r.version) <= age(hi, r.version) & (m.data.version != hi | m.data.writer = golden[m.line].writer);
      stale := r.floor_valid & age(hi, m.data.version) > age(hi, r.floor);
      cover checked & pass "checked read passed";
      cover !STALE_DATA | (m.faulty & checked & stale) "stale read caught";
      if m.faulty then
        assert !(checked & stale & pass) "stale read passed";
      else
        assert !checked | pass "correct read failed";
      end;
      release_tag(p, m.tag);
    end;
  end;

  ruleset t: tag_t do
    rule "time-out"
      TIMEOUTS & tags[p][t].state = OUTSTANDING
    ==>
    begin
      if tags[p][t].kind = WRITE & tags[p][t].line = 0 & FAULT != 2 then
        entry_failed := true;
      end;
      undefine tags[p][t];
      tags[p][t].state := QUARANTINED;
    end;
  end;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- properties

invariant "one write in flight to the shared line"
  shared_writes_in_flight() <= 1;

invariant "failed entry stays valid"
  entry_failed -> entry_valid;

liveness "traffic drains"
  !DRAIN_CHECK | quiescent();
