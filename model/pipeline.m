-- Bank pipeline of Jaipur-SFG, cycle by cycle

const
  LINES: 2;
  WAYS: 1;
  TEES: 2;
  ENTRIES: 3;
  RESERVE: 2;
  DEVICE_LIMIT: 1;
  RSP_DEPTH: 2;
  BUFFER_DEPTH: 2;
  CMD_DEPTH: ENTRIES;
  STAGES: 3;
  PATIENCE: 2;
  ROOM: 3;
  LATE_ROOM: 1;
  NEW_STREAK: 1;
  OLD_WAIT: 1;
  OVERDUE_LIMIT: 7;

  -- Rules of the specification that the mutant runs turn off one at a time
  BUSY_UNTIL_REGISTERED: true;
  BUSY_UNTIL_WRITTEN: true;
  WAIT_ON_VALID_BIT: true;
  WAIT_SLOT_LATCHES: true;
  TWO_RESERVED: true;
  OLD_WRITE_FIRST: true;
  OLD_REQUEST_ROOM: true;

  -- Not in the RTL yet. Turned off, it gives the RTL's rule, and that run
  -- must fail on the bounded wait.
  FORCED_WRITE_KEEPS_STREAK: true;

type
  line_t: scalarset(LINES);
  tee_t: scalarset(TEES);
  way_t: 0..WAYS-1;
  tid_t: 0..ENTRIES-1;
  stage_t: 1..STAGES;

  -- READ stands for RD_SHARED and RD_OWN. OTHER is a lookup in another set
  -- of the bank. Such lookups never collide with each other, and their
  -- responses and commands are left out, except that the responses take room.
  op_t: enum { READ, EVICT, SNP_INV, OTHER, WALK };
  verdict_t: enum { FILTERED, SNOOP_HIT, GRANT_HIT, GRANT_ALLOC, REJECT, RETRY };
  cache_t: enum { NOT_HELD, HELD, LEAVING };
  wait_state_t: enum { EMPTY, WAITING, READY, ISSUED };

  request_t: record
    op: op_t;
    tee: tee_t;
    line: line_t;
  end;

  operation_t: record
    valid: boolean;
    request: request_t;
    from_wait: boolean;
    hit: 0..ENTRIES;
  end;

  response_t: record
    request: request_t;
    verdict: verdict_t;
  end;

  tracker_entry_t: record
    pending: boolean;
    other: boolean;
    tee: tee_t;
    line: line_t;
  end;

  command_t: record
    tid: tid_t;
    barrier: 0..1;
  end;

  entry_t: record
    valid: boolean;
    tee: tee_t;
    line: line_t;
  end;

var
  -- Bank queue, pipeline after E1, E2 and E4, write buffer
  queue: record full: boolean; request: request_t; end;
  pipe: array[stage_t] of operation_t;
  buffer: record count: 0..BUFFER_DEPTH; other: array[0..BUFFER_DEPTH-1] of boolean; end;

  -- Directory of the modelled set, tracker and the bank's reserve, wait slot
  directory: array[way_t] of entry_t;
  tracker: array[tid_t] of tracker_entry_t;
  reserved: 0..RESERVE;
  refilling: 0..1;
  retired: boolean;
  wait_slot: record state: wait_state_t; tid: tid_t; request: request_t; end;

  -- Response queue of the bank, response port register, command queue
  responses: record count: 0..RSP_DEPTH; items: array[0..RSP_DEPTH-1] of response_t; end;
  port: record full: boolean; response: response_t; end;
  commands: record count: 0..CMD_DEPTH; items: array[0..CMD_DEPTH-1] of command_t; end;

  -- Park queue, lock and walker
  park: record full: boolean; request: request_t; end;
  pending: array[tee_t] of boolean;
  walker: record active: boolean; tee: tee_t; issued: boolean; waited: 0..PATIENCE; end;

  -- Run of new requests, and the waits of the queue head, the ready wait
  -- slot and the oldest buffered write
  new_streak: 0..NEW_STREAK;
  head_waited: 0..OLD_WAIT;
  wait_waited: 0..OLD_WAIT;
  write_waited: 0..OLD_WAIT;

  -- Cycles that old work has waited with the port taking responses and no
  -- walk, for the bound only
  head_overdue: 0..OVERDUE_LIMIT;
  wait_overdue: 0..OVERDUE_LIMIT;
  write_overdue: 0..OVERDUE_LIMIT;

  -- DCOH, device cache and host
  completion: record full: boolean; tid: tid_t; end;
  cache: array[line_t] of record state: cache_t; tee: tee_t; end;
  write_back: array[tid_t] of boolean;
  device_outstanding: 0..DEVICE_LIMIT;
  device_busy: array[line_t] of boolean;
  snoop: record busy: boolean; line: line_t; end;


-- Helpers

function is_device(op: op_t): boolean;
begin
  return op = READ | op = EVICT;
end;

-- Every operation except OTHER works on the modelled set.
function in_set(op: op_t): boolean;
begin
  return op != OTHER;
end;

function responds(op: op_t): boolean;
begin
  return op != OTHER & op != WALK;
end;

function find_way(line: line_t): 0..WAYS;
begin
  for w: way_t do
    if directory[w].valid & directory[w].line = line then
      return w;
    end;
  end;
  return WAYS;
end;

function free_way(): 0..WAYS;
begin
  for w: way_t do
    if !directory[w].valid then
      return w;
    end;
  end;
  return WAYS;
end;

function find_pending(line: line_t): 0..ENTRIES;
begin
  for i: tid_t do
    if tracker[i].pending & !tracker[i].other & tracker[i].line = line then
      return i;
    end;
  end;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for i: tid_t do
    if !tracker[i].pending then
      return i;
    end;
  end;
  return ENTRIES;
end;

function free_count(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for i: tid_t do
    if !tracker[i].pending then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Free entries that are neither reserved nor on their way to the reserve
function pool_count(): 0..ENTRIES;
begin
  return free_count() - reserved - refilling;
end;

function any_pending(): boolean;
begin
  for t: tee_t do
    if pending[t] then
      return true;
    end;
  end;
  return false;
end;

function held(tee: tee_t): boolean;
begin
  return pending[tee]
       | (park.full & park.request.tee = tee);
end;

-- The set is busy from issue until the write is done and the response has
-- entered the response port register.
function set_busy(): boolean;
begin
  for s: stage_t do
    if pipe[s].valid & in_set(pipe[s].request.op) then
      return true;
    end;
  end;
  if BUSY_UNTIL_WRITTEN then
    for i: 0..BUFFER_DEPTH-1 do
      if i < buffer.count & !buffer.other[i] then
        return true;
      end;
    end;
  end;
  return BUSY_UNTIL_REGISTERED & responses.count > 0;
end;

function responses_owed(): 0..STAGES+RSP_DEPTH;
var n: 0..STAGES+RSP_DEPTH;
begin
  n := responses.count;
  for s: stage_t do
    if pipe[s].valid & responds(pipe[s].request.op) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Lookups of other sets owe a response too. They count against the room
-- only, because their responses leave at E5 here. Every response of the
-- modelled set is late, since its request was queued.
function in_flight(): 0..STAGES+RSP_DEPTH;
var n: 0..STAGES+RSP_DEPTH;
begin
  n := responses_owed();
  for s: stage_t do
    if pipe[s].valid & pipe[s].request.op = OTHER then
      n := n + 1;
    end;
  end;
  return n;
end;

-- An old request is judged against late responses only
function room_for(waited: 0..OLD_WAIT): boolean;
begin
  return in_flight() <= LATE_ROOM
       | (OLD_REQUEST_ROOM & waited = OLD_WAIT & in_flight() < ROOM
          & responses_owed() <= LATE_ROOM);
end;

-- Requests of a TEE that were transferred before its hold and are still in
-- the bank
function in_bank(tee: tee_t): boolean;
begin
  if queue.full & is_device(queue.request.op) & queue.request.tee = tee then
    return true;
  end;
  for s: stage_t do
    if pipe[s].valid & is_device(pipe[s].request.op) & pipe[s].request.tee = tee then
      return true;
    end;
  end;
  return wait_slot.state != EMPTY & wait_slot.request.tee = tee;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.tee;
  undefine entry.line;
end;

procedure clear_operation(var op: operation_t);
begin
  op.valid := false;
  undefine op.request;
  undefine op.from_wait;
  undefine op.hit;
end;

procedure clear_wait_slot();
begin
  wait_slot.state := EMPTY;
  undefine wait_slot.tid;
  undefine wait_slot.request;
end;

procedure issue(request: request_t; from_wait: boolean);
begin
  pipe[1].valid := true;
  pipe[1].request := request;
  pipe[1].from_wait := from_wait;
  pipe[1].hit := ENTRIES;
end;


-- Queues

procedure push_response(request: request_t; verdict: verdict_t);
var n: 0..RSP_DEPTH;
begin
  n := responses.count;
  assert n < RSP_DEPTH "response queue overflow";
  responses.items[n].request := request;
  responses.items[n].verdict := verdict;
  responses.count := n + 1;
end;

procedure pop_response();
begin
  for i: 0..RSP_DEPTH-2 do
    responses.items[i] := responses.items[i+1];
  end;
  undefine responses.items[RSP_DEPTH-1];
  responses.count := responses.count - 1;
end;

-- A command waits until the response that is in the port register when the
-- command is registered has been transferred.
procedure push_command(tid: tid_t);
var n: 0..CMD_DEPTH;
begin
  n := commands.count;
  assert n < CMD_DEPTH "command queue overflow";
  commands.items[n].tid := tid;
  if port.full then
    commands.items[n].barrier := 1;
  else
    commands.items[n].barrier := 0;
  end;
  commands.count := n + 1;
end;

procedure pop_command();
begin
  for i: 0..CMD_DEPTH-2 do
    commands.items[i] := commands.items[i+1];
  end;
  undefine commands.items[CMD_DEPTH-1];
  commands.count := commands.count - 1;
end;

procedure push_write(other: boolean);
begin
  assert buffer.count < BUFFER_DEPTH "write buffer overflow";
  buffer.other[buffer.count] := other;
  buffer.count := buffer.count + 1;
end;

procedure pop_write();
begin
  for i: 0..BUFFER_DEPTH-2 do
    if i + 1 < buffer.count then
      buffer.other[i] := buffer.other[i+1];
    end;
  end;
  undefine buffer.other[buffer.count-1];
  buffer.count := buffer.count - 1;
end;


-- Tracker

procedure insert(i: tid_t; other: boolean; entry: entry_t);
begin
  tracker[i].pending := true;
  tracker[i].other := other;
  if other then
    undefine tracker[i].tee;
    undefine tracker[i].line;
  else
    tracker[i].tee := entry.tee;
    tracker[i].line := entry.line;
  end;
end;

-- An eviction takes a reserved entry. It is retried only when no free entry
-- could have reached the reserve in time, that is when every free entry
-- outside the reserve retired at the last edge.
function take_reserved(): boolean;
begin
  if reserved = 0 then
    assert pool_count() = 0 | (retired & pool_count() = 1)
      "reserve: eviction retried while the tracker had a free entry";
    return false;
  end;
  reserved := reserved - 1;
  return true;
end;


-- E5: verdict, new word, tracker insert, response and command

procedure stage_e5(op: operation_t; evict_other: boolean; other_writes: boolean);
var request: request_t;
    w: 0..WAYS;
    f: 0..ENTRIES;
begin
  request := op.request;

  -- Another set
  if request.op = OTHER then
    if evict_other then
      if take_reserved() then
        insert(free_entry(), true, directory[0]);
      end;
    end;
    if other_writes then
      push_write(true);
    end;
    return;
  end;

  -- Walker pass: flush the lowest owned way with one of the bank's reserved
  -- entries, and read the set again while owned ways remain.
  if request.op = WALK then
    walker.issued := false;
    w := WAYS;
    for u: way_t do
      if w = WAYS & directory[u].valid & directory[u].tee = walker.tee then
        w := u;
      end;
    end;
    if w < WAYS & reserved > 0 then
      reserved := reserved - 1;
      f := free_entry();
      insert(f, false, directory[w]);
      push_command(f);
      clear_entry(directory[w]);
      push_write(false);
    end;
    if !exists u: way_t do directory[u].valid & directory[u].tee = walker.tee end then
      pending[walker.tee] := false;
      walker.active := false;
      undefine walker.tee;
      undefine walker.issued;
      undefine walker.waited;
    end;
    return;
  end;

  w := find_way(request.line);

  -- Host snoop
  if request.op = SNP_INV then
    if w < WAYS then
      clear_entry(directory[w]);
      push_write(false);
      push_response(request, SNOOP_HIT);
    elsif op.hit < ENTRIES then
      push_response(request, SNOOP_HIT);
    else
      push_response(request, FILTERED);
    end;
    return;
  end;

  -- Device request that hit the tracker at E4
  if op.hit < ENTRIES then
    if op.from_wait | wait_slot.state = EMPTY then
      wait_slot.state := WAITING;
      wait_slot.tid := op.hit;
      wait_slot.request := request;
    else
      push_response(request, RETRY);
    end;
    return;
  end;

  if op.from_wait then
    clear_wait_slot();
  end;

  -- Device request, hit
  if w < WAYS then
    if directory[w].tee != request.tee then
      push_response(request, REJECT);
    else
      if request.op = EVICT then
        clear_entry(directory[w]);
        push_write(false);
      end;
      push_response(request, GRANT_HIT);
    end;
    return;
  end;

  -- Device request, miss. The set has one way, so a full set evicts it.
  if request.op = EVICT then
    push_response(request, FILTERED);
    return;
  end;
  w := free_way();
  if w = WAYS then
    if !take_reserved() then
      push_response(request, RETRY);
      return;
    end;
    w := 0;
    f := free_entry();
    insert(f, false, directory[w]);
    push_command(f);
  end;
  directory[w].valid := true;
  directory[w].tee := request.tee;
  directory[w].line := request.line;
  push_write(false);
  push_response(request, GRANT_ALLOC);
end;


-- Walker issue. The walker offers a pass only while its bank has a reserved
-- entry, so it never keeps the set busy while it waits for one.

function walker_ready(): boolean;
begin
  return walker.active & !walker.issued & !set_busy() & reserved > 0;
end;

procedure issue_walk();
var request: request_t;
begin
  request.op := WALK;
  request.tee := walker.tee;
  undefine request.line;
  issue(request, false);
  walker.issued := true;
  walker.waited := 0;
end;


-- Clock edge

procedure clock(other: boolean; evict_other: boolean; other_writes: boolean; stalled: boolean);
var hit: 0..ENTRIES;
    forced: boolean;
    walk_room: boolean;
    queued: boolean;
    head_ok: boolean;
    wait_ok: boolean;
    write_old: boolean;
    old_first: boolean;
    picked_new: boolean;
    fair: boolean;
begin
  -- Tracker sample for E4, and wait slot sample, before this edge's updates
  hit := ENTRIES;
  if pipe[STAGES-1].valid & responds(pipe[STAGES-1].request.op) then
    hit := find_pending(pipe[STAGES-1].request.line);
  end;
  if wait_slot.state = WAITING then
    if WAIT_ON_VALID_BIT then
      if !tracker[wait_slot.tid].pending then
        wait_slot.state := READY;
      end;
    elsif completion.full & completion.tid = wait_slot.tid then
      wait_slot.state := READY;
    end;
  end;

  -- E6: response port register
  if !port.full & responses.count > 0 then
    port.full := true;
    port.response := responses.items[0];
    pop_response();
  end;

  -- E2: SRAM read, or the oldest buffered write when no read is due
  if pipe[1].valid then
    if in_set(pipe[1].request.op) then
      for i: 0..BUFFER_DEPTH-1 do
        assert !(i < buffer.count & !buffer.other[i])
          "stale read: the set is read while its write waits in the buffer";
      end;
      for s: 2..STAGES do
        assert !(pipe[s].valid & in_set(pipe[s].request.op))
          "stale read: the set is read while an earlier operation on it is in flight";
      end;
    end;
  elsif buffer.count > 0 then
    pop_write();
  end;

  -- E5
  if pipe[STAGES].valid then
    stage_e5(pipe[STAGES], evict_other, other_writes);
  end;

  -- Reserve refill, one entry an edge, two edges from request to use. An
  -- entry retired at this edge is free from the next edge on.
  reserved := reserved + refilling;
  refilling := 0;
  if reserved < RESERVE & pool_count() > 0 & (TWO_RESERVED | reserved = 0) then
    refilling := 1;
  end;
  retired := completion.full;
  if completion.full then
    assert tracker[completion.tid].pending "completion for an idle tracker entry";
    tracker[completion.tid].pending := false;
    undefine tracker[completion.tid].other;
    undefine tracker[completion.tid].tee;
    undefine tracker[completion.tid].line;
    completion.full := false;
    undefine completion.tid;
  end;

  -- Pipeline advance, E4 takes the tracker sample
  for s: 1..STAGES-1 do
    pipe[STAGES+1-s] := pipe[STAGES-s];
  end;
  if pipe[STAGES].valid then
    pipe[STAGES].hit := hit;
  end;
  clear_operation(pipe[1]);

  -- Walk start, once the TEE's earlier requests have left the bank. The
  -- pending bit stays set until the walk ends.
  for t: tee_t do
    if pending[t] & !walker.active & !in_bank(t) then
      walker.active := true;
      walker.tee := t;
      walker.issued := false;
      walker.waited := 0;
    end;
  end;

  -- E1: issue, in the microarchitecture's order. A full write buffer forces a
  -- write, so nothing issues. After PATIENCE edges in which it could have
  -- issued, the walker goes ahead of lookups. Old work goes ahead of a new
  -- request after NEW_STREAK new ones in a row. An old write takes its cycle
  -- by leaving E1 empty, because a write leaves only in a cycle with no read.
  forced := buffer.count = BUFFER_DEPTH;
  walk_room := responses_owed() < RSP_DEPTH;
  queued := queue.full;
  head_ok := queue.full & !set_busy() & room_for(head_waited);
  wait_ok := wait_slot.state = READY & !set_busy() & room_for(wait_waited);
  write_old := OLD_WRITE_FIRST & write_waited = OLD_WAIT;
  old_first := new_streak = NEW_STREAK & (write_old | head_ok | wait_ok);
  picked_new := false;
  if walker.active & !walker.issued then
    if !walker_ready() then
      walker.waited := 0;
    elsif walker.waited < PATIENCE then
      walker.waited := walker.waited + 1;
    end;
  end;
  if forced then
  elsif walk_room & walker_ready() & walker.waited = PATIENCE then
    issue_walk();
  elsif other & in_flight() < ROOM & !old_first then
    pipe[1].valid := true;
    pipe[1].request.op := OTHER;
    undefine pipe[1].request.tee;
    undefine pipe[1].request.line;
    pipe[1].from_wait := false;
    pipe[1].hit := ENTRIES;
    picked_new := true;
  elsif write_old then
  elsif head_ok then
    issue(queue.request, false);
    queue.full := false;
    undefine queue.request;
  elsif wait_ok then
    issue(wait_slot.request, true);
    wait_slot.state := ISSUED;
  elsif walk_room & walker_ready() then
    issue_walk();
  end;

  -- A wait slot that does not latch the low valid bit looks at it again at
  -- the next edge.
  if !WAIT_SLOT_LATCHES & wait_slot.state = READY then
    wait_slot.state := WAITING;
  end;

  -- Bounded wait. Work may wait without bound while the DCOH holds a
  -- response or a walk runs, so those cycles restart the count. The wait
  -- slot's count also restarts while a request is queued, because the queue
  -- head goes first and the interface bounds no request that found its line
  -- pending.
  fair := !stalled & !walker.active & !any_pending();
  if queue.full & head_waited = OLD_WAIT & fair then
    assert head_overdue < OVERDUE_LIMIT "bounded wait: an old queue head is passed over for too long";
    head_overdue := head_overdue + 1;
  else
    head_overdue := 0;
  end;
  if wait_slot.state = READY & wait_waited = OLD_WAIT & fair & !queued then
    assert wait_overdue < OVERDUE_LIMIT "bounded wait: an old wait-slot request is passed over for too long";
    wait_overdue := wait_overdue + 1;
  else
    wait_overdue := 0;
  end;
  if buffer.count > 0 & pipe[1].valid & write_waited = OLD_WAIT & fair then
    assert write_overdue < OVERDUE_LIMIT "bounded wait: an old buffered write is passed over for too long";
    write_overdue := write_overdue + 1;
  else
    write_overdue := 0;
  end;

  -- Waits of old work, restarted when the work issues or leaves. The oldest
  -- write leaves at the next edge when E1 is empty.
  if !queue.full then
    head_waited := 0;
  elsif head_waited < OLD_WAIT then
    head_waited := head_waited + 1;
  end;
  if wait_slot.state != READY then
    wait_waited := 0;
  elsif wait_waited < OLD_WAIT then
    wait_waited := wait_waited + 1;
  end;
  if buffer.count = 0 | !pipe[1].valid then
    write_waited := 0;
  elsif write_waited < OLD_WAIT then
    write_waited := write_waited + 1;
  end;

  -- Run of new requests, held through a forced write
  if picked_new then
    if new_streak < NEW_STREAK then
      new_streak := new_streak + 1;
    end;
  elsif !(FORCED_WRITE_KEEPS_STREAK & forced) then
    new_streak := 0;
  end;

  -- Park replay takes the intake for one cycle
  if park.full & !queue.full & !walker.active & !any_pending() then
    queue.full := true;
    queue.request := park.request;
    park.full := false;
    undefine park.request;
  end;
end;


startstate
begin
  queue.full := false;
  undefine queue.request;
  for s: stage_t do
    clear_operation(pipe[s]);
  end;
  buffer.count := 0;
  undefine buffer.other;

  for w: way_t do
    clear_entry(directory[w]);
  end;
  for i: tid_t do
    tracker[i].pending := false;
    undefine tracker[i].other;
    undefine tracker[i].tee;
    undefine tracker[i].line;
    write_back[i] := false;
  end;
  if TWO_RESERVED then
    reserved := 2;
  else
    reserved := 1;
  end;
  refilling := 0;
  retired := false;
  clear_wait_slot();

  responses.count := 0;
  undefine responses.items;
  port.full := false;
  undefine port.response;
  commands.count := 0;
  undefine commands.items;

  park.full := false;
  undefine park.request;
  for t: tee_t do
    pending[t] := false;
  end;
  walker.active := false;
  undefine walker.tee;
  undefine walker.issued;
  undefine walker.waited;

  new_streak := 0;
  head_waited := 0;
  wait_waited := 0;
  write_waited := 0;
  head_overdue := 0;
  wait_overdue := 0;
  write_overdue := 0;

  completion.full := false;
  undefine completion.tid;
  for x: line_t do
    cache[x].state := NOT_HELD;
    undefine cache[x].tee;
    device_busy[x] := false;
  end;
  device_outstanding := 0;
  snoop.busy := false;
  undefine snoop.line;
end;


-- DCOH: responses

procedure take_response();
var response: response_t;
    x: line_t;
begin
  response := port.response;
  port.full := false;
  undefine port.response;
  for i: 0..CMD_DEPTH-1 do
    if i < commands.count then
      commands.items[i].barrier := 0;
    end;
  end;
  x := response.request.line;

  if response.request.op = SNP_INV then
    switch response.verdict
    case SNOOP_HIT:
      cache[x].state := NOT_HELD;
      undefine cache[x].tee;
    case FILTERED:
      assert cache[x].state != HELD "tracking: snoop filtered on a line the device holds";
    else
      error "unexpected verdict for a snoop";
    end;
    snoop.busy := false;
    undefine snoop.line;
    return;
  end;

  device_outstanding := device_outstanding - 1;
  device_busy[x] := false;

  if response.request.op = READ then
    switch response.verdict
    case GRANT_ALLOC:
      assert !(cache[x].state = HELD & cache[x].tee != response.request.tee)
        "ownership: line granted while another TEE holds it";
      assert cache[x].state != HELD "tracking: allocation of a line the device holds";
      cache[x].state := HELD;
      cache[x].tee := response.request.tee;
    case GRANT_HIT:
      assert cache[x].state = HELD & cache[x].tee = response.request.tee
        "unexpected grant on hit";
    case REJECT, RETRY:
    else
      error "unexpected verdict for a device read";
    end;
  else
    switch response.verdict
    case GRANT_HIT:
      assert cache[x].state = LEAVING & cache[x].tee = response.request.tee
        "unexpected eviction grant";
      cache[x].state := NOT_HELD;
      undefine cache[x].tee;
    case FILTERED:
      assert cache[x].state != HELD "unexpected filtered eviction";
      cache[x].state := NOT_HELD;
      undefine cache[x].tee;
    case REJECT:
      assert cache[x].state != LEAVING "unexpected eviction reject";
    case RETRY:
      assert cache[x].state != HELD "unexpected eviction retry";
      if cache[x].state = LEAVING then
        cache[x].state := HELD;
      end;
    else
      error "unexpected verdict for a device evict";
    end;
  end;
end;


-- DCOH: commands and completions

procedure take_command();
var tid: tid_t;
    x: line_t;
begin
  tid := commands.items[0].tid;
  pop_command();
  x := tracker[tid].line;

  if port.full then
    assert !(port.response.request.op = READ & port.response.request.line = x
             & (port.response.verdict = GRANT_ALLOC | port.response.verdict = GRANT_HIT))
      "order: command overtook a grant of its line";
  end;
  for i: 0..RSP_DEPTH-1 do
    if i < responses.count then
      assert !(responses.items[i].request.op = READ & responses.items[i].request.line = x
               & (responses.items[i].verdict = GRANT_ALLOC
                  | responses.items[i].verdict = GRANT_HIT))
        "order: command overtook a grant of its line";
    end;
  end;
  assert !(cache[x].state != NOT_HELD & cache[x].tee != tracker[tid].tee)
    "command for a line held by another TEE";
  assert !write_back[tid] "command on a busy tracker index";

  cache[x].state := NOT_HELD;
  undefine cache[x].tee;
  write_back[tid] := true;
end;

-- The host may hold the write-back of a line until its snoop of that line
-- has been answered.
function may_complete(i: 0..ENTRIES): boolean;
begin
  return i = ENTRIES | (write_back[i] & !(snoop.busy & snoop.line = tracker[i].line));
end;

function other_pending(): boolean;
begin
  return exists i: tid_t do tracker[i].pending & tracker[i].other end;
end;


-- One cycle: what the DCOH transfers at the edge, then the edge. The DCOH
-- takes a command as soon as the command may leave, and the completion that
-- it sends at an edge retires at the next. A request to another set may pass
-- a waiting queue head, except while a walk is active or pending. At E5 it
-- writes its word or changes nothing. It may evict only while the bank queue
-- is empty, no walk runs and no entry of another set is pending, and that
-- entry completes at the first edge at which the completion port is free.

ruleset respond: boolean; done: 0..ENTRIES; other: boolean; evict_other: boolean;
        other_writes: boolean do
  rule "cycle"
    (!respond | port.full)
    & (!other | !queue.full | !(walker.active | any_pending()))
    & may_complete(done)
    & (!evict_other | (!queue.full & pipe[STAGES].valid & pipe[STAGES].request.op = OTHER
                       & !other_pending() & !walker.active))
    & (other_writes | (pipe[STAGES].valid & pipe[STAGES].request.op = OTHER & !evict_other))
  ==>
  var command: boolean;
      stalled: boolean;
  begin
    command := commands.count > 0 & commands.items[0].barrier = 0;
    stalled := port.full & !respond;
    if respond then
      take_response();
    end;
    if command then
      take_command();
    end;
    clock(other, evict_other, other_writes, stalled);
    if done < ENTRIES then
      completion.full := true;
      completion.tid := done;
      write_back[done] := false;
    else
      for i: tid_t do
        if tracker[i].pending & tracker[i].other & !completion.full then
          completion.full := true;
          completion.tid := i;
        end;
      end;
    end;
  end;
end;


-- Requests. A device request of a held TEE is parked, or retried at once
-- when the park queue is full.

ruleset x: line_t do
  rule "host snoop"
    !queue.full & !snoop.busy
  ==>
  begin
    queue.full := true;
    queue.request.op := SNP_INV;
    undefine queue.request.tee;
    queue.request.line := x;
    snoop.busy := true;
    snoop.line := x;
  end;

  ruleset t: tee_t; op: op_t do
    rule "device request"
      is_device(op) & !queue.full & device_outstanding < DEVICE_LIMIT & !device_busy[x]
      & responses_owed() < RSP_DEPTH
      & (op = READ | (cache[x].state = HELD & cache[x].tee = t))
    ==>
    var request: request_t;
    begin
      request.op := op;
      request.tee := t;
      request.line := x;
      device_outstanding := device_outstanding + 1;
      device_busy[x] := true;
      if op = EVICT then
        cache[x].state := LEAVING;
      end;

      if held(t) then
        if park.full then
          push_response(request, RETRY);
        else
          park.full := true;
          park.request := request;
        end;
      else
        queue.full := true;
        queue.request := request;
      end;
    end;
  end;
end;


-- Lock. One walk is pending or active at a time here, and the message model
-- covers locks that meet a walk.

ruleset t: tee_t do
  rule "lock"
    !any_pending() & !walker.active
  ==>
  begin
    pending[t] := true;
  end;

end;


-- Properties

invariant "pending line is never in the directory"
  forall i: tid_t do
    (tracker[i].pending & !tracker[i].other) -> find_way(tracker[i].line) = WAYS
  end;

invariant "reserve is made of free entries"
  reserved + refilling <= free_count();

invariant "tracking: every held line is in the directory or pending"
  forall x: line_t do
    cache[x].state = HELD ->
      ( exists w: way_t do
          directory[w].valid & directory[w].line = x & directory[w].tee = cache[x].tee
        end
      | exists i: tid_t do
          tracker[i].pending & !tracker[i].other
          & tracker[i].line = x & tracker[i].tee = cache[x].tee
        end
      | (port.full & port.response.request.op = SNP_INV & port.response.request.line = x
         & port.response.verdict = SNOOP_HIT)
      | exists i: 0..RSP_DEPTH-1 do
          i < responses.count & responses.items[i].request.op = SNP_INV
          & responses.items[i].request.line = x & responses.items[i].verdict = SNOOP_HIT
        end )
  end;

-- The entry may already be free at the edge after the hit, but it must not be
-- taken again before the wait slot has seen its valid bit low.
invariant "retire: the wait slot never waits on an entry of another line"
  wait_slot.state = WAITING ->
    !(tracker[wait_slot.tid].pending
      & (tracker[wait_slot.tid].other | tracker[wait_slot.tid].line != wait_slot.request.line));

-- A stuck write, response or command would hold a later request of the set
-- in the queue or a tracker entry pending, so these need not be empty here.
liveness "no request or walk waits for ever"
  !queue.full & wait_slot.state = EMPTY & !park.full & !walker.active & !any_pending()
  & forall i: tid_t do !tracker[i].pending end;
