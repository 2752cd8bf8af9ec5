-- Port message model

const
  TAGS: 4;
  SLOTS: 2;
  MAX_VL: 2;
  IDS: 8;
  DEPTH: 4;
  MAX_LIMIT: TAGS - 1;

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
  Limit: 0..MAX_LIMIT;
  IdMap: array[OpId] of OpId;

  -- Segment address, which the L1 also returns as the segment's data
  Segment: record
    id: OpId;
    elem: Elem;
  end;

  -- Tag life: free, held on l1_req, sent to the L1, returned
  TagState: enum { HELD, SENT, RETURNED };

  TagEntry: record
    state: TagState;
    squash: boolean;
    dropped: boolean;
    slot: Slot;
    addr: Segment;
    data: Segment;
  end;

  Operation: record
    valid: boolean;
    id: OpId;
    next_elem: Length;
    last_sent: boolean;
    trimmed: boolean;
    fault_elem: Elem;
    drain_elem: Length;
    trapped: boolean;
    drained: boolean;
  end;

  IssueWord: record
    valid: boolean;
    id: OpId;
    empty: boolean;
  end;

  Request: record
    valid: boolean;
    tag: Tag;
    addr: Segment;
  end;

  WriteBeat: record
    valid: boolean;
    addr: Segment;
    data: Segment;
  end;

  Report: record
    valid: boolean;
    id: OpId;
    vl: Length;
    fault: boolean;
    fault_addr: Segment;
  end;

  Unit: record
    in_reset: boolean;
    tag_limit: Limit;
    head: Tag;
    count: TagCount;
    tag: array[Tag] of TagEntry;
    issue: IssueWord;
    op: array[Slot] of Operation;
    op_head: Slot;
    op_count: SlotCount;
    request: Request;
    write: WriteBeat;
    report: Report;
    trap_hold: boolean;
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
  end;

  Core: record
    count: PositionCount;
    op: array[Position] of Expected;
    trap_seen: boolean;
    trap_id: OpId;
    trap_reported: boolean;
    held_write: boolean;
    spare_flush: boolean;
    spare_reset: boolean;
    spare_csr: 0..2;
  end;

var
  u: Unit;
  l1: L1Cache;
  core: Core;

-- Ring and table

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

function allocating_op_exists(): boolean;
begin
  for k: 0..SLOTS-1 do
    if k < u.op_count then
      if !allocation_done(slot_at(k)) then return true; end;
    end;
  end;
  return false;
end;

function allocating_op(): Slot;
begin
  for k: 0..SLOTS-1 do
    if k < u.op_count then
      if !allocation_done(slot_at(k)) then return slot_at(k); end;
    end;
  end;
  error "no operation to allocate for";
end;

function draining_op_exists(): boolean;
begin
  for k: 0..SLOTS-1 do
    if k < u.op_count then
      if !u.op[slot_at(k)].drained then return true; end;
    end;
  end;
  return false;
end;

function draining_op(): Slot;
begin
  for k: 0..SLOTS-1 do
    if k < u.op_count then
      if !u.op[slot_at(k)].drained then return slot_at(k); end;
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

-- Core bookkeeping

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

function id_in_use(i: OpId): boolean;
begin
  for p: Position do
    if p < core.count then
      if core.op[p].id = i then return true; end;
    end;
  end;
  if core.trap_seen & core.trap_id = i then return true; end;
  if u.issue.valid & u.issue.id = i then return true; end;
  if u.report.valid then
    if u.report.id = i then return true; end;
  end;
  for s: Slot do
    if u.op[s].valid & u.op[s].id = i then return true; end;
  end;
  for t: Tag do
    if allocated(t) then
      if u.tag[t].addr.id = i then return true; end;
    end;
    if l1.outstanding[t] then
      if l1.address[t].id = i then return true; end;
    end;
  end;
  if u.write.valid then
    if u.write.addr.id = i | u.write.data.id = i then return true; end;
  end;
  return false;
end;

function fresh_id(): OpId;
begin
  for i: OpId do
    if !id_in_use(i) then return i; end;
  end;
  error "operation ids exhausted";
end;

-- Canonical form: ring and table rotated to index zero, ids relabelled in
-- order of first appearance

procedure label(var map: IdMap; var next: 0..IDS; i: OpId);
begin
  if isundefined(map[i]) then
    map[i] := next;
    next := next + 1;
  end;
end;

procedure canonicalize();
var
  map: IdMap;
  next: 0..IDS;
  v: Unit;
  moved: L1Cache;
begin
  if u.count = 0 then u.head := 0; end;
  if u.op_count = 0 then u.op_head := 0; end;
  if u.head != 0 then
    v := u;
    for x: Tag do
      u.tag[x] := v.tag[(x + v.head) % TAGS];
      moved.outstanding[x] := l1.outstanding[(x + v.head) % TAGS];
      moved.address[x] := l1.address[(x + v.head) % TAGS];
    end;
    l1 := moved;
    if v.request.valid then
      u.request.tag := (v.request.tag + TAGS - v.head) % TAGS;
    end;
    u.head := 0;
  end;
  if u.op_head != 0 then
    v := u;
    for x: Slot do
      u.op[x] := v.op[(x + v.op_head) % SLOTS];
    end;
    for x: Tag do
      if x < v.count then
        if !v.tag[x].dropped then
          u.tag[x].slot := (v.tag[x].slot + SLOTS - v.op_head) % SLOTS;
        end;
      end;
    end;
    u.op_head := 0;
  end;

  undefine map;
  next := 0;
  for p: Position do
    if p < core.count then label(map, next, core.op[p].id); end;
  end;
  if u.issue.valid then label(map, next, u.issue.id); end;
  for s: Slot do
    if u.op[s].valid then label(map, next, u.op[s].id); end;
  end;
  if u.report.valid then label(map, next, u.report.id); end;
  for t: Tag do
    if allocated(t) then
      label(map, next, u.tag[t].addr.id);
      if !isundefined(u.tag[t].data.id) then label(map, next, u.tag[t].data.id); end;
    end;
    if l1.outstanding[t] then label(map, next, l1.address[t].id); end;
  end;
  if u.write.valid then
    label(map, next, u.write.addr.id);
    label(map, next, u.write.data.id);
  end;
  if core.trap_seen then label(map, next, core.trap_id); end;

  for p: Position do
    if p < core.count then core.op[p].id := map[core.op[p].id]; end;
  end;
  if core.trap_seen then core.trap_id := map[core.trap_id]; end;
  if u.issue.valid then u.issue.id := map[u.issue.id]; end;
  for s: Slot do
    if u.op[s].valid then u.op[s].id := map[u.op[s].id]; end;
  end;
  if u.report.valid then
    u.report.id := map[u.report.id];
    if u.report.fault then
      u.report.fault_addr.id := map[u.report.fault_addr.id];
    end;
  end;
  for t: Tag do
    if allocated(t) then
      u.tag[t].addr.id := map[u.tag[t].addr.id];
      if !isundefined(u.tag[t].data.id) then
        u.tag[t].data.id := map[u.tag[t].data.id];
      end;
    end;
    if l1.outstanding[t] then l1.address[t].id := map[l1.address[t].id]; end;
  end;
  if u.request.valid then u.request.addr.id := map[u.request.addr.id]; end;
  if u.write.valid then
    u.write.addr.id := map[u.write.addr.id];
    u.write.data.id := map[u.write.data.id];
  end;
end;

-- Internal steps that no port sees are taken at once: an operation word
-- moves into the table, a returned tag of a flushed operation leaves the ring,
-- and an operation without segments ends.

procedure settle();
var
  s: Slot;
  moved: boolean;
begin
  if u.in_reset then
    return;
  end;
  moved := true;
  while moved do
    moved := false;
    if u.issue.valid & u.op_count < SLOTS then
      s := slot_at(u.op_count);
      u.op[s].valid := true;
      u.op[s].id := u.issue.id;
      u.op[s].next_elem := 0;
      u.op[s].last_sent := u.issue.empty;
      u.op[s].trimmed := false;
      u.op[s].drain_elem := 0;
      u.op[s].trapped := false;
      u.op[s].drained := false;
      u.op_count := u.op_count + 1;
      undefine u.issue;
      u.issue.valid := false;
      moved := true;
    end;
    if u.count > 0 then
      if u.tag[u.head].dropped & u.tag[u.head].state = RETURNED then
        undefine u.tag[u.head];
        u.head := (u.head + 1) % TAGS;
        u.count := u.count - 1;
        moved := true;
      end;
    end;
    if !u.trap_hold & !(u.count > 0 & u.tag[u.head].dropped) & draining_op_exists() then
      s := draining_op();
      if u.op[s].next_elem = 0 & allocation_done(s) then
        u.op[s].drained := true;
        moved := true;
      end;
    end;
  end;
end;

procedure clear_unit();
var limit: Limit;
begin
  limit := u.tag_limit;
  undefine u;
  u.in_reset := false;
  u.tag_limit := limit;
  u.head := 0;
  u.count := 0;
  u.issue.valid := false;
  for s: Slot do
    u.op[s].valid := false;
  end;
  u.op_head := 0;
  u.op_count := 0;
  u.request.valid := false;
  u.write.valid := false;
  u.report.valid := false;
  u.trap_hold := false;
end;

startstate
begin
  undefine u;
  u.tag_limit := MAX_LIMIT;
  clear_unit();
  undefine l1;
  for t: Tag do
    l1.outstanding[t] := false;
  end;
  undefine core;
  core.count := 0;
  core.trap_seen := false;
  core.trap_reported := false;
  core.held_write := false;
  core.spare_flush := true;
  core.spare_reset := true;
  core.spare_csr := 2;
end;

-- Issue port

ruleset empty: boolean do
rule "core issues an operation"
  !u.in_reset & !u.issue.valid
==>
var i: OpId;
begin
  i := fresh_id();
  u.issue.valid := true;
  u.issue.id := i;
  u.issue.empty := empty;
  assert core.count < DEPTH "core tracks too many operations";
  core.op[core.count].id := i;
  if empty then
    core.op[core.count].vl := 0;
  else
    undefine core.op[core.count].vl;
  end;
  core.op[core.count].first_fault := MAX_VL;
  core.op[core.count].written := 0;
  core.count := core.count + 1;
  settle();
  canonicalize();
end;
end;

-- L1 request port: a tag's request is held on the port until the L1 takes it

ruleset last: boolean do
rule "unit allocates a tag and presents the request"
  !u.in_reset & !u.request.valid & u.count < TAGS & u.count <= u.tag_limit &
  allocating_op_exists() &
  (last | u.op[allocating_op()].next_elem + 1 < MAX_VL)
==>
var
  s: Slot;
  t: Tag;
  p: Position;
begin
  s := allocating_op();
  t := (u.head + u.count) % TAGS;
  u.tag[t].state := HELD;
  u.tag[t].squash := false;
  u.tag[t].dropped := false;
  u.tag[t].slot := s;
  u.tag[t].addr.id := u.op[s].id;
  u.tag[t].addr.elem := u.op[s].next_elem;
  undefine u.tag[t].data;
  u.count := u.count + 1;
  u.request.valid := true;
  u.request.tag := t;
  u.request.addr := u.tag[t].addr;
  u.op[s].next_elem := u.op[s].next_elem + 1;
  if last then
    u.op[s].last_sent := true;
    p := position_of(u.op[s].id);
    core.op[p].vl := u.op[s].next_elem;
  end;
  settle();
  canonicalize();
end;
end;

rule "L1 takes the request"
  !u.in_reset & u.request.valid
==>
var t: Tag;
begin
  t := u.request.tag;
  assert !l1.outstanding[t] "L1 got a request for a tag it still holds";
  assert allocated(t) & u.tag[t].state = HELD "request for a tag the unit does not hold";
  l1.outstanding[t] := true;
  l1.address[t] := u.request.addr;
  u.tag[t].state := SENT;
  undefine u.request;
  u.request.valid := false;
  settle();
  canonicalize();
end;

-- L1 response port: any outstanding tag, in any order, with or without a fault

ruleset t: Tag; fault: boolean do
rule "L1 responds"
  !u.in_reset & l1.outstanding[t]
==>
var
  a: Segment;
  s: Slot;
  p: Position;
begin
  a := l1.address[t];
  l1.outstanding[t] := false;
  undefine l1.address[t];
  assert allocated(t) & u.tag[t].state = SENT "response for a tag that is not outstanding";
  u.tag[t].state := RETURNED;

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
    u.tag[t].data := a;
  elsif !u.tag[t].dropped & !u.tag[t].squash then
    -- Trim: the faulting segment and every younger one of its operation
    s := u.tag[t].slot;
    u.op[s].trimmed := true;
    u.op[s].fault_elem := u.tag[t].addr.elem;
    for x: Tag do
      if allocated(x) & age(x) >= age(t) then
        if !u.tag[x].dropped then
          if u.tag[x].slot = s then
            u.tag[x].squash := true;
          end;
        end;
      end;
    end;
  end;
  settle();
  canonicalize();
end;
end;

-- Write-back in order from the ring head

rule "unit drains the ring head"
  !u.in_reset & !u.trap_hold & !u.write.valid & u.count > 0 & !u.tag[u.head].dropped &
  u.tag[u.head].state = RETURNED & draining_op_exists() & u.op[draining_op()].next_elem > 0
==>
var
  t: Tag;
  s: Slot;
  e: Length;
begin
  t := u.head;
  s := u.tag[t].slot;
  assert u.op[s].valid & s = draining_op() "ring head belongs to another operation";
  e := u.op[s].drain_elem;
  assert u.tag[t].addr.elem = e "ring entry out of element order";
  if !u.tag[t].squash then
    u.write.valid := true;
    u.write.addr := u.tag[t].addr;
    u.write.data := u.tag[t].data;
  elsif e = 0 then
    u.op[s].trapped := true;
  end;
  u.op[s].drain_elem := e + 1;
  if allocation_done(s) & !younger_tag_of(s, t) then
    u.op[s].drained := true;
    if u.op[s].trapped then
      u.trap_hold := true;
    end;
  end;
  undefine u.tag[t];
  u.head := (u.head + 1) % TAGS;
  u.count := u.count - 1;
  settle();
  canonicalize();
end;

-- Register file write port

rule "register file takes the write beat"
  !u.in_reset & u.write.valid
==>
var
  p: Position;
  e: Elem;
begin
  e := u.write.addr.elem;
  assert u.write.data.id = u.write.addr.id & u.write.data.elem = e
    "element written with another segment's data";
  if core.held_write then
    core.held_write := false;
  else
    assert position_exists(u.write.addr.id) "write-back of a dropped operation";
    p := position_of(u.write.addr.id);
    assert e < core.op[p].first_fault "element beyond the trimmed vector length";
    assert e = core.op[p].written "write-back out of element order";
    for q: Position do
      if q < p then
        assert core.op[q].written = core.op[q].first_fault |
               (!isundefined(core.op[q].vl) & core.op[q].written = core.op[q].vl)
          "write-back ahead of an older operation";
      end;
    end;
    if core.trap_seen then
      assert position_exists(core.trap_id) & p <= position_of(core.trap_id)
        "write of an operation younger than a trap";
    end;
    core.op[p].written := e + 1;
  end;
  undefine u.write;
  u.write.valid := false;
  settle();
  canonicalize();
end;

-- Retire port

rule "unit presents the retire report"
  !u.in_reset & !u.report.valid & !u.write.valid & u.op_count > 0 & u.op[u.op_head].drained
==>
var s: Slot;
begin
  s := u.op_head;
  u.report.valid := true;
  u.report.id := u.op[s].id;
  u.report.fault := u.op[s].trimmed;
  if u.op[s].trimmed then
    u.report.vl := u.op[s].fault_elem;
    u.report.fault_addr.id := u.op[s].id;
    u.report.fault_addr.elem := u.op[s].fault_elem;
  else
    u.report.vl := u.op[s].next_elem;
    undefine u.report.fault_addr;
  end;
  undefine u.op[s];
  u.op[s].valid := false;
  u.op_head := (s + 1) % SLOTS;
  u.op_count := u.op_count - 1;
  settle();
  canonicalize();
end;

rule "core takes the retire report"
  !u.in_reset & u.report.valid
==>
var expected_vl: Length;
begin
  assert core.count > 0 "retire report for no operation";
  assert u.report.id = core.op[0].id "retire report out of order";
  expected_vl := core.op[0].first_fault;
  if !isundefined(core.op[0].vl) then
    if core.op[0].vl < expected_vl then
      expected_vl := core.op[0].vl;
    end;
  end;
  assert u.report.vl = expected_vl "retire_vl is not the trimmed vector length";
  assert u.report.fault = (core.op[0].first_fault < MAX_VL) "retire_fault wrong";
  if u.report.fault then
    assert u.report.fault_addr.id = u.report.id & u.report.fault_addr.elem = core.op[0].first_fault
      "fault address taken from another segment";
    if u.report.fault_addr.elem = 0 then
      core.trap_reported := true;
    end;
  end;
  assert core.op[0].written = expected_vl "retired before write-back ended";
  for q: Position do
    if q + 1 < core.count then
      core.op[q] := core.op[q + 1];
    end;
  end;
  core.count := core.count - 1;
  undefine core.op[core.count];
  undefine u.report;
  u.report.valid := false;
  settle();
  canonicalize();
end;

-- Flush: every operation that has not retired is dropped. Transfers already
-- on the ports stay there until taken.

rule "core flushes"
  !u.in_reset & (core.spare_flush | core.trap_reported)
==>
var
  keep: boolean;
  kept: Expected;
begin
  for x: Tag do
    if allocated(x) then
      u.tag[x].dropped := true;
      u.tag[x].squash := true;
      undefine u.tag[x].slot;
    end;
  end;
  undefine u.issue;
  u.issue.valid := false;
  for x: Slot do
    undefine u.op[x];
    u.op[x].valid := false;
  end;
  u.op_head := 0;
  u.op_count := 0;
  u.trap_hold := false;

  keep := false;
  if u.report.valid then
    assert position_exists(u.report.id) "report on the port for a dropped operation";
    kept := core.op[position_of(u.report.id)];
    keep := true;
  end;
  undefine core.op;
  core.count := 0;
  if keep then
    core.op[0] := kept;
    core.count := 1;
  end;
  core.held_write := u.write.valid;
  if !core.trap_reported then
    core.spare_flush := false;
  end;
  core.trap_reported := false;
  core.trap_seen := false;
  undefine core.trap_id;
  settle();
  canonicalize();
end;

-- Core reset: the unit clears every operation and tag, the L1 drops this
-- unit's requests and the core forgets its operations. No transfer takes
-- place until rst_n is released.

rule "core reset asserted"
  !u.in_reset & core.spare_reset
==>
begin
  clear_unit();
  u.in_reset := true;
  for t: Tag do
    l1.outstanding[t] := false;
  end;
  undefine l1.address;
  undefine core.op;
  core.count := 0;
  core.trap_seen := false;
  undefine core.trap_id;
  core.trap_reported := false;
  core.held_write := false;
  core.spare_reset := false;
  settle();
  canonicalize();
end;

rule "core reset released"
  u.in_reset
==>
begin
  u.in_reset := false;
end;

-- CSR port: TAG_LIMIT writes and CSR reset, while operations continue

rule "AXI write lowers TAG_LIMIT to one tag"
  core.spare_csr > 0
==>
begin
  u.tag_limit := 0;
  core.spare_csr := core.spare_csr - 1;
end;

rule "CSR reset"
  core.spare_csr > 0
==>
begin
  u.tag_limit := MAX_LIMIT;
  core.spare_csr := core.spare_csr - 1;
end;

-- Ownership: a tag is with exactly one of the unit's port register, the L1 or the unit

invariant "tag has one owner"
  forall t: Tag do
    (l1.outstanding[t] -> (allocated(t) & u.tag[t].state = SENT)) &
    ((u.request.valid & u.request.tag = t) = (allocated(t) & u.tag[t].state = HELD)) &
    ((allocated(t) & u.tag[t].state = SENT) -> l1.outstanding[t])
  end;

