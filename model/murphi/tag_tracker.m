-- Tag tracker pipeline model

const
  TAGS: 4;
  SLOTS: 2;
  MAX_VL: 3;
  IDS: 8;
  DEPTH: 3;
  CHOICES: 864;

type
  Tag: 0..TAGS-1;
  TagCount: 0..TAGS;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Elem: 0..MAX_VL-1;
  Length: 0..MAX_VL;
  OpId: 0..IDS-1;
  Position: 0..DEPTH-1;
  PositionCount: 0..DEPTH;
  IdMap: array[OpId] of OpId;

  -- Segment address, which the L1 also returns as the segment's data
  Segment: record
    id: OpId;
    elem: Elem;
  end;

  TagEntry: record
    returned: boolean;
    squash: boolean;
    dropped: boolean;
    slot: Slot;
  end;

  Operation: record
    valid: boolean;
    id: OpId;
    next_elem: Length;
    last_sent: boolean;
    trimmed: boolean;
    fault_record: Segment;
    drain_elem: Length;
    trapped: boolean;
    drained: boolean;
  end;

  Request: record
    valid: boolean;
    tag: Tag;
    addr: Segment;
  end;

  TrimRecord: record
    valid: boolean;
    slot: Slot;
    data: Segment;
  end;

  Report: record
    valid: boolean;
    id: OpId;
    vl: Length;
    fault: boolean;
    fault_record: Segment;
  end;

  Unit: record
    head: Tag;
    count: TagCount;
    tag: array[Tag] of TagEntry;
    segment_table: array[Tag] of Segment;
    return_buffer: array[Tag] of Segment;
    op: array[Slot] of Operation;
    op_head: Slot;
    op_count: SlotCount;
    request: Request;
    trim: TrimRecord;
    allocated_last: boolean;
    report: Report;
    trap_hold: boolean;
    flush_pulse: boolean;
    -- input combinations that matter in this state, derived from the fields above
    choices: 1..CHOICES;
  end;

  L1Cache: record
    outstanding: array[Tag] of boolean;
    address: array[Tag] of Segment;
  end;

  -- What the core expects of one operation
  Expected: record
    id: OpId;
    vl: Length;
    first_fault: Length;
    written: Length;
    drained: boolean;
  end;

  Core: record
    count: PositionCount;
    op: array[Position] of Expected;
    trap_seen: boolean;
    trap_id: OpId;
    trap_reported: boolean;
    spare_flush: boolean;
  end;

var
  u: Unit;
  l1: L1Cache;
  core: Core;

-- Ring

function age(t: Tag): TagCount;
begin
  return (t + TAGS - u.head) % TAGS;
end;

function allocated(t: Tag): boolean;
begin
  return age(t) < u.count;
end;

function slot_at(k: SlotCount): Slot;
begin
  return (u.op_head + k) % SLOTS;
end;

function allocation_done(s: Slot): boolean;
begin
  return u.op[s].trimmed | u.op[s].last_sent;
end;

-- Operation selection

function allocating_op_exists(): boolean;
begin
  for k: 0..SLOTS-1 do
    if k < u.op_count then
      if !allocation_done(slot_at(k)) then
        return true;
      end;
    end;
  end;
  return false;
end;

function allocating_op(): Slot;
begin
  for k: 0..SLOTS-1 do
    if k < u.op_count then
      if !allocation_done(slot_at(k)) then
        return slot_at(k);
      end;
    end;
  end;
  error "no operation to allocate for";
end;

function draining_op_exists(): boolean;
begin
  for k: 0..SLOTS-1 do
    if k < u.op_count then
      if !u.op[slot_at(k)].drained then
        return true;
      end;
    end;
  end;
  return false;
end;

function draining_op(): Slot;
begin
  for k: 0..SLOTS-1 do
    if k < u.op_count then
      if !u.op[slot_at(k)].drained then
        return slot_at(k);
      end;
    end;
  end;
  error "no operation to drain";
end;

function younger_tag_of(s: Slot; t: Tag): boolean;
begin
  for x: Tag do
    if allocated(x) & age(x) > age(t) then
      if !u.tag[x].dropped then
        if u.tag[x].slot = s then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Stage conditions

function can_allocate(): boolean;
begin
  return !u.flush_pulse & u.count < TAGS & allocating_op_exists();
end;

function head_dropped(): boolean;
begin
  if u.count = 0 then
    return false;
  end;
  return u.tag[u.head].dropped;
end;

function pseudo_entry(): boolean;
var s: Slot;
begin
  if u.flush_pulse | u.trap_hold | head_dropped() | !draining_op_exists() then
    return false;
  end;
  s := draining_op();
  return u.op[s].next_elem = 0 & allocation_done(s);
end;

function drain_presents(): boolean;
begin
  if u.flush_pulse | u.trap_hold | head_dropped() | !draining_op_exists() then
    return false;
  end;
  if pseudo_entry() then
    return true;
  end;
  if u.count = 0 then
    return false;
  end;
  return u.tag[u.head].returned;
end;

function can_retire(): boolean;
begin
  if u.flush_pulse | u.op_count = 0 then
    return false;
  end;
  return u.op[u.op_head].drained;
end;

-- Input radices: an input that cannot matter in a state has one value

function issue_radix(): 1..3;
begin
  if u.op_count < SLOTS | u.flush_pulse then
    return 3;
  end;
  return 1;
end;

function allocate_radix(): 1..3;
begin
  if !can_allocate() then
    return 1;
  end;
  if u.op[allocating_op()].next_elem + 1 < MAX_VL then
    return 3;
  end;
  return 2;
end;

function request_radix(): 1..4;
begin
  if u.request.valid then
    return 1 + allocate_radix();
  end;
  return allocate_radix();
end;

function response_radix(): 1..2*TAGS+1;
var k: 0..TAGS;
begin
  k := 0;
  for t: Tag do
    if l1.outstanding[t] then k := k + 1; end;
  end;
  return 1 + 2 * k;
end;

function write_radix(): 1..2;
begin
  if drain_presents() | can_retire() then return 2; end;
  return 1;
end;

function retire_radix(): 1..2;
begin
  if u.report.valid then return 2; end;
  return 1;
end;

function flush_radix(): 1..2;
begin
  if core.spare_flush | core.trap_reported then return 2; end;
  return 1;
end;

procedure update_choices();
var c: 1..CHOICES*4;
begin
  c := issue_radix() * request_radix() * response_radix() * write_radix() *
       retire_radix() * flush_radix();
  assert c <= CHOICES "more input combinations than the rule enumerates";
  u.choices := c;
end;

-- Core bookkeeping

function id_in_use(i: OpId): boolean;
begin
  for p: Position do
    if p < core.count then
      if core.op[p].id = i then return true; end;
    end;
  end;
  if core.trap_seen & core.trap_id = i then return true; end;
  if u.report.valid & u.report.id = i then return true; end;
  for s: Slot do
    if u.op[s].valid & u.op[s].id = i then return true; end;
  end;
  for t: Tag do
    if !isundefined(u.segment_table[t].id) then
      if u.segment_table[t].id = i then return true; end;
    end;
    if !isundefined(u.return_buffer[t].id) then
      if u.return_buffer[t].id = i then return true; end;
    end;
    if l1.outstanding[t] then
      if l1.address[t].id = i then return true; end;
    end;
  end;
  if u.request.valid & u.request.addr.id = i then return true; end;
  if u.trim.valid & u.trim.data.id = i then return true; end;
  return false;
end;

function fresh_id(): OpId;
begin
  for i: OpId do
    if !id_in_use(i) then return i; end;
  end;
  error "operation ids exhausted";
end;

function position_exists(i: OpId): boolean;
begin
  for p: Position do
    if p < core.count then
      if core.op[p].id = i then return true; end;
    end;
  end;
  return false;
end;

function position_of(i: OpId): Position;
begin
  for p: Position do
    if p < core.count then
      if core.op[p].id = i then return p; end;
    end;
  end;
  error "operation not expected by the core";
end;

-- Relabel operation ids in order of first appearance. Ids are only compared
-- for equality, so this merges states that differ in their labels alone.

procedure label(var map: IdMap; var next: 0..IDS; i: OpId);
begin
  if isundefined(map[i]) then
    map[i] := next;
    next := next + 1;
  end;
end;

procedure relabel();
var
  map: IdMap;
  next: 0..IDS;
begin
  undefine map;
  next := 0;
  for p: Position do
    if p < core.count then label(map, next, core.op[p].id); end;
  end;
  for s: Slot do
    if u.op[s].valid then label(map, next, u.op[s].id); end;
  end;
  if u.report.valid then label(map, next, u.report.id); end;
  for t: Tag do
    if !isundefined(u.segment_table[t].id) then label(map, next, u.segment_table[t].id); end;
    if !isundefined(u.return_buffer[t].id) then label(map, next, u.return_buffer[t].id); end;
    if l1.outstanding[t] then label(map, next, l1.address[t].id); end;
  end;
  if u.request.valid then label(map, next, u.request.addr.id); end;
  if u.trim.valid then label(map, next, u.trim.data.id); end;
  if core.trap_seen then label(map, next, core.trap_id); end;

  for p: Position do
    if p < core.count then core.op[p].id := map[core.op[p].id]; end;
  end;
  if core.trap_seen then core.trap_id := map[core.trap_id]; end;
  for s: Slot do
    if u.op[s].valid then
      u.op[s].id := map[u.op[s].id];
      if !isundefined(u.op[s].fault_record.id) then
        u.op[s].fault_record.id := map[u.op[s].fault_record.id];
      end;
    end;
  end;
  if u.report.valid then
    u.report.id := map[u.report.id];
    if !isundefined(u.report.fault_record.id) then
      u.report.fault_record.id := map[u.report.fault_record.id];
    end;
  end;
  for t: Tag do
    if !isundefined(u.segment_table[t].id) then u.segment_table[t].id := map[u.segment_table[t].id]; end;
    if !isundefined(u.return_buffer[t].id) then u.return_buffer[t].id := map[u.return_buffer[t].id]; end;
    if l1.outstanding[t] then l1.address[t].id := map[l1.address[t].id]; end;
  end;
  if u.request.valid then u.request.addr.id := map[u.request.addr.id]; end;
  if u.trim.valid then u.trim.data.id := map[u.trim.data.id]; end;
end;

startstate
begin
  undefine u;
  u.head := 0;
  u.count := 0;
  u.op_head := 0;
  u.op_count := 0;
  for s: Slot do
    u.op[s].valid := false;
  end;
  u.request.valid := false;
  u.trim.valid := false;
  u.allocated_last := false;
  u.report.valid := false;
  u.trap_hold := false;
  u.flush_pulse := false;
  undefine l1;
  for t: Tag do
    l1.outstanding[t] := false;
  end;
  undefine core;
  core.count := 0;
  core.trap_seen := false;
  core.trap_reported := false;
  core.spare_flush := true;
  update_choices();
end;

-- One core clock cycle. Reads see the registers at the start of the cycle (u),
-- writes build the registers at its end (n). The choice number selects the
-- inputs of the cycle, in mixed radix over the inputs that matter.
ruleset choice: 0..CHOICES-1 do
rule "cycle"
  choice < u.choices
==>
var
  n: Unit;
  c: 0..CHOICES-1;
  k: 0..2*TAGS;
  j: -TAGS..TAGS;
  radix: 1..2*TAGS+1;
  issue: 0..2;
  take: boolean;
  allocate: boolean;
  allocate_last: boolean;
  response: 0..2*TAGS;
  write_ready: boolean;
  retire_ready: boolean;
  flush: boolean;
  t: Tag;
  s: Slot;
  a: Segment;
  p: Position;
  fault: boolean;
  rb_write: boolean;
  rb_write_tag: Tag;
  st_read: boolean;
  st_read_tag: Tag;
  write: boolean;
  last: boolean;
  elem: Length;
  pop: boolean;
  retire: boolean;
  expected_vl: Length;
  keep: boolean;
  kept: Expected;
  new_id: OpId;
  moved: L1Cache;
begin
  -- Decode the inputs of the cycle
  c := choice;
  radix := issue_radix();
  issue := c % radix;
  c := c / radix;

  radix := request_radix();
  k := c % radix;
  c := c / radix;
  take := u.request.valid & k >= 1;
  if u.request.valid & k >= 1 then
    k := k - 1;
  elsif u.request.valid then
    k := 0;
  end;
  allocate := k >= 1;
  allocate_last := false;
  if allocate then
    allocate_last := k = 2 | u.op[allocating_op()].next_elem + 1 = MAX_VL;
  end;

  radix := response_radix();
  k := c % radix;
  c := c / radix;
  response := 0;
  if k > 0 then
    j := (k - 1) / 2;
    for x: Tag do
      if l1.outstanding[x] then
        if j = 0 then
          response := 1 + 2 * x + (k - 1) % 2;
        end;
        j := j - 1;
      end;
    end;
  end;

  radix := write_radix();
  write_ready := c % radix = 1;
  c := c / radix;
  radix := retire_radix();
  retire_ready := c % radix = 1;
  c := c / radix;
  radix := flush_radix();
  flush := c % radix = 1;

  n := u;
  rb_write := false;
  st_read := false;
  pop := false;

  -- Core takes the retire report
  if u.report.valid & retire_ready then
    assert core.count > 0 "retire report for no operation";
    assert u.report.id = core.op[0].id "retire report out of order";
    -- The vector length stays open until the address unit sends the last segment
    expected_vl := core.op[0].first_fault;
    if !isundefined(core.op[0].vl) then
      if core.op[0].vl < expected_vl then
        expected_vl := core.op[0].vl;
      end;
    end;
    assert u.report.vl = expected_vl "retire_vl is not the trimmed vector length";
    assert u.report.fault = (core.op[0].first_fault < MAX_VL) "retire_fault wrong";
    if u.report.fault then
      assert u.report.fault_record.id = u.report.id &
             u.report.fault_record.elem = core.op[0].first_fault
        "fault element or address taken from another segment";
      if u.report.fault_record.elem = 0 then
        core.trap_reported := true;
      end;
    end;
    assert core.op[0].drained & core.op[0].written = expected_vl "retired before write-back ended";
    for q: Position do
      if q + 1 < core.count then
        core.op[q] := core.op[q + 1];
      end;
    end;
    core.count := core.count - 1;
    undefine core.op[core.count];
    n.report.valid := false;
    undefine n.report.id;
    undefine n.report.vl;
    undefine n.report.fault;
    undefine n.report.fault_record;
  end;

  -- L1 takes the held request
  if take then
    assert !l1.outstanding[u.request.tag] "request for a tag that the L1 still holds";
    l1.outstanding[u.request.tag] := true;
    l1.address[u.request.tag] := u.request.addr;
    n.request.valid := false;
    undefine n.request.tag;
    undefine n.request.addr;
  end;

  -- Flush pulse: drop every tag in the ring and every operation
  if u.flush_pulse then
    for x: Tag do
      if allocated(x) then
        n.tag[x].dropped := true;
        n.tag[x].squash := true;
        undefine n.tag[x].slot;
      end;
    end;
    for x: Slot do
      undefine n.op[x];
      n.op[x].valid := false;
    end;
    n.op_head := 0;
    n.op_count := 0;
    n.trap_hold := false;
  end;

  -- L1 response into the tag tracker
  n.trim.valid := false;
  undefine n.trim.slot;
  undefine n.trim.data;
  if response > 0 then
    t := (response - 1) / 2;
    fault := (response - 1) % 2 = 1;
    a := l1.address[t];
    l1.outstanding[t] := false;
    undefine l1.address[t];
    assert allocated(t) & !u.tag[t].returned "response for a tag that is not outstanding";
    n.tag[t].returned := true;
    if fault & position_exists(a.id) then
      p := position_of(a.id);
      if a.elem < core.op[p].first_fault then
        core.op[p].first_fault := a.elem;
      end;
      if a.elem = 0 then
        core.trap_seen := true;
        core.trap_id := a.id;
      end;
    end;
    if !fault then
      n.return_buffer[t] := a;
      rb_write := true;
      rb_write_tag := t;
    elsif !u.flush_pulse & !u.tag[t].dropped & !u.tag[t].squash then
      -- Fault-trim loop: squash the faulting tag and every younger tag of its operation
      s := u.tag[t].slot;
      n.op[s].trimmed := true;
      for x: Tag do
        if allocated(x) then
          if !u.tag[x].dropped then
            if u.tag[x].slot = s & age(x) >= age(t) then
              n.tag[x].squash := true;
            end;
          end;
        end;
      end;
      -- Read the segment table while the tag is still allocated
      n.trim.valid := true;
      n.trim.slot := s;
      n.trim.data := u.segment_table[t];
      st_read := true;
      st_read_tag := t;
    end;
  end;

  -- Registered trim record: fault record, and the tag allocated in the trim cycle
  if u.trim.valid & !u.flush_pulse then
    assert u.op[u.trim.slot].valid "fault record for a free slot";
    n.op[u.trim.slot].fault_record := u.trim.data;
    if u.allocated_last then
      t := (u.head + u.count + TAGS - 1) % TAGS;
      if u.tag[t].slot = u.trim.slot then
        n.tag[t].squash := true;
      end;
    end;
  end;

  -- Address unit
  n.allocated_last := allocate;
  if allocate then
    s := allocating_op();
    t := (u.head + u.count) % TAGS;
    assert !(st_read & st_read_tag = t) "segment table read and write of one entry";
    n.tag[t].returned := false;
    n.tag[t].squash := false;
    n.tag[t].dropped := false;
    n.tag[t].slot := s;
    n.segment_table[t].id := u.op[s].id;
    n.segment_table[t].elem := u.op[s].next_elem;
    n.request.valid := true;
    n.request.tag := t;
    n.request.addr := n.segment_table[t];
    n.op[s].next_elem := u.op[s].next_elem + 1;
    if allocate_last then
      n.op[s].last_sent := true;
      p := position_of(u.op[s].id);
      core.op[p].vl := u.op[s].next_elem + 1;
    end;
  end;

  -- Drain stream
  if head_dropped() then
    if u.tag[u.head].returned then
      pop := true;
    end;
  elsif write_ready & drain_presents() then
    s := draining_op();
    elem := u.op[s].drain_elem;
    p := position_of(u.op[s].id);
    if pseudo_entry() then
      n.op[s].drained := true;
      core.op[p].drained := true;
    else
      t := u.head;
      assert u.tag[t].slot = s "ring head belongs to another operation";
      write := !u.tag[t].squash;
      last := allocation_done(s) & !younger_tag_of(s, t);
      if write then
        assert !(rb_write & rb_write_tag = t) "return buffer read and write of one entry";
        a := u.return_buffer[t];
        assert a.id = u.op[s].id & a.elem = elem "element written with another segment's data";
        assert elem < core.op[p].first_fault "element beyond the trimmed vector length";
        assert elem = core.op[p].written "write-back out of element order";
        for q: Position do
          if q < p then
            assert core.op[q].drained "write-back ahead of an older operation";
          end;
        end;
        if core.trap_seen then
          assert position_exists(core.trap_id) &
                 p <= position_of(core.trap_id) "write of an operation younger than a trap";
        end;
        core.op[p].written := elem + 1;
      elsif elem = 0 then
        n.op[s].trapped := true;
      end;
      n.op[s].drain_elem := elem + 1;
      pop := true;
      if last then
        n.op[s].drained := true;
        core.op[p].drained := true;
        if u.op[s].trapped | (!write & elem = 0) then
          n.trap_hold := true;
        end;
      end;
    end;
  end;
  if pop then
    t := u.head;
    undefine n.tag[t];
    undefine n.segment_table[t];
    undefine n.return_buffer[t];
    n.head := (u.head + 1) % TAGS;
  end;
  n.count := u.count;
  if allocate then n.count := n.count + 1; end;
  if pop then n.count := n.count - 1; end;

  -- Retire unit
  retire := write_ready & can_retire() & (!u.report.valid | retire_ready);
  if retire then
    s := u.op_head;
    n.report.valid := true;
    n.report.id := u.op[s].id;
    n.report.fault := u.op[s].trimmed;
    if u.op[s].trimmed then
      n.report.vl := u.op[s].fault_record.elem;
      n.report.fault_record := u.op[s].fault_record;
    else
      n.report.vl := u.op[s].next_elem;
      undefine n.report.fault_record;
    end;
    undefine n.op[s];
    n.op[s].valid := false;
    n.op_head := (u.op_head + 1) % SLOTS;
  end;

  -- Issue port: an operation word reaches the table in the next cycle
  if issue > 0 then
    new_id := fresh_id();
    s := (u.op_head + u.op_count) % SLOTS;
    if u.flush_pulse then
      s := 0;
    end;
    n.op[s].valid := true;
    n.op[s].id := new_id;
    n.op[s].next_elem := 0;
    n.op[s].last_sent := issue = 1;
    n.op[s].trimmed := false;
    n.op[s].drain_elem := 0;
    n.op[s].trapped := false;
    n.op[s].drained := false;
    n.op_count := n.op_count + 1;
    if !flush then
      core.op[core.count].id := new_id;
      if issue = 1 then
        core.op[core.count].vl := 0;
      end;
      core.op[core.count].first_fault := MAX_VL;
      core.op[core.count].written := 0;
      core.op[core.count].drained := false;
      core.count := core.count + 1;
    end;
  end;
  if retire then
    n.op_count := n.op_count - 1;
  end;

  -- Flush port: keep only the operation whose report stands on the retire port
  n.flush_pulse := flush;
  if flush then
    keep := false;
    if n.report.valid then
      assert position_exists(n.report.id) "report on the port for a dropped operation";
      kept := core.op[position_of(n.report.id)];
      keep := true;
    end;
    undefine core.op;
    core.count := 0;
    if keep then
      core.op[0] := kept;
      core.count := 1;
    end;
    if !core.trap_reported then
      core.spare_flush := false;
    end;
    core.trap_reported := false;
    core.trap_seen := false;
    undefine core.trap_id;
  end;

  -- Rotate the ring and the operation table back to index zero. Both behave
  -- the same under rotation, so this only merges equivalent states.
  if n.count = 0 then
    n.head := 0;
  end;
  if n.op_count = 0 then
    n.op_head := 0;
  end;
  u := n;
  if n.head != 0 then
    for x: Tag do
      u.tag[x] := n.tag[(x + n.head) % TAGS];
      u.segment_table[x] := n.segment_table[(x + n.head) % TAGS];
      u.return_buffer[x] := n.return_buffer[(x + n.head) % TAGS];
      moved.outstanding[x] := l1.outstanding[(x + n.head) % TAGS];
      moved.address[x] := l1.address[(x + n.head) % TAGS];
    end;
    l1 := moved;
    if n.request.valid then
      u.request.tag := (n.request.tag + TAGS - n.head) % TAGS;
    end;
    u.head := 0;
  end;
  if n.op_head != 0 then
    n := u;
    for x: Slot do
      u.op[x] := n.op[(x + n.op_head) % SLOTS];
    end;
    for x: Tag do
      if x < n.count then
        if !n.tag[x].dropped then
          u.tag[x].slot := (n.tag[x].slot + SLOTS - n.op_head) % SLOTS;
        end;
      end;
    end;
    if n.trim.valid then
      u.trim.slot := (n.trim.slot + SLOTS - n.op_head) % SLOTS;
    end;
    u.op_head := 0;
  end;
  relabel();
  update_choices();
end;
end;

-- Ownership: a tag in flight sits in exactly one place
invariant "tag has one owner"
  forall t: Tag do
    (allocated(t) & !u.tag[t].returned) =
      ((u.request.valid & u.request.tag = t) | l1.outstanding[t]) &
    !(u.request.valid & u.request.tag = t & l1.outstanding[t])
  end;
