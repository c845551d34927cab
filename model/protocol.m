-- Message protocol of Jaipur-SFG

const
  LINES: 3;
  WAYS: 2;
  TEES: 2;
  ENTRIES: 2;
  DEVICE_LIMIT: 2;
  RSP_DEPTH: 2;
  CMD_DEPTH: ENTRIES;

  -- Rules of the specification that the mutant runs turn off one at a time
  COMMAND_WAITS: true;
  SNOOP_ANSWERED_WHEN_PENDING: true;
  HOLD_WHILE_PARKED: true;
  REPLAY_AFTER_ALL_WALKS: true;
  REPLAYED_EVICT_FILTERED: true;

type
  line_t: scalarset(LINES);
  tee_t: scalarset(TEES);
  way_t: 0..WAYS-1;
  tid_t: 0..ENTRIES-1;

  -- READ stands for RD_SHARED and RD_OWN, SNP_DATA for SNP_DATA and SNP_CUR
  op_t: enum { READ, EVICT, SNP_DATA, SNP_INV };
  verdict_t: enum { FILTERED, SNOOP_HIT, GRANT_HIT, GRANT_ALLOC, REJECT, RETRY };
  cache_t: enum { NOT_HELD, HELD, LEAVING };

  request_t: record
    op: op_t;
    tee: tee_t;
    line: line_t;
    replayed: boolean;
  end;

  response_t: record
    op: op_t;
    tee: tee_t;
    line: line_t;
    replayed: boolean;
    verdict: verdict_t;
  end;

  command_t: record
    tid: tid_t;
    tee: tee_t;
    line: line_t;
    barrier: 0..RSP_DEPTH;
  end;

  entry_t: record
    valid: boolean;
    tee: tee_t;
    line: line_t;
  end;

var
  -- Response and command ports
  response_queue: record count: 0..RSP_DEPTH; items: array[0..RSP_DEPTH-1] of response_t; end;
  command_queue: record count: 0..CMD_DEPTH; items: array[0..CMD_DEPTH-1] of command_t; end;

  -- Guard
  directory: array[way_t] of entry_t;
  tracker: array[tid_t] of entry_t;
  wait_slot: record full: boolean; request: request_t; end;
  park: record full: boolean; request: request_t; end;
  pending: array[tee_t] of boolean;
  walker: record active: boolean; tee: tee_t; way: way_t; end;

  -- DCOH and device cache
  cache: array[line_t] of record state: cache_t; tee: tee_t; end;
  write_back: array[tid_t] of entry_t;
  device_outstanding: 0..DEVICE_LIMIT;
  device_busy: array[line_t] of array[tee_t] of boolean;

  -- Host
  snoop: record busy: boolean; line: line_t; end;


-- Helpers

function is_snoop(op: op_t): boolean;
begin
  return op = SNP_DATA | op = SNP_INV;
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
    if tracker[i].valid & tracker[i].line = line then
      return i;
    end;
  end;
  return ENTRIES;
end;

function free_entry(): 0..ENTRIES;
begin
  for i: tid_t do
    if !tracker[i].valid then
      return i;
    end;
  end;
  return ENTRIES;
end;

function waiting(tee: tee_t): boolean;
begin
  return wait_slot.full & !is_snoop(wait_slot.request.op) & wait_slot.request.tee = tee;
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

-- A TEE stays held while any of its requests is parked, so that a new request
-- of that TEE never overtakes its own parked one.
function held(tee: tee_t): boolean;
begin
  return pending[tee] | (HOLD_WHILE_PARKED & park.full & park.request.tee = tee);
end;

-- Only an allocation into a full set uses the victim choice.
function needs_victim(request: request_t): boolean;
begin
  return request.op = READ
       & find_pending(request.line) = ENTRIES
       & find_way(request.line) = WAYS
       & free_way() = WAYS;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.tee;
  undefine entry.line;
end;

procedure set_entry(var entry: entry_t; tee: tee_t; line: line_t);
begin
  entry.valid := true;
  entry.tee := tee;
  entry.line := line;
end;


-- Ports

procedure push_response(request: request_t; verdict: verdict_t);
var n: 0..RSP_DEPTH;
begin
  n := response_queue.count;
  assert n < RSP_DEPTH "response queue overflow";
  response_queue.items[n].op := request.op;
  if is_snoop(request.op) then
    undefine response_queue.items[n].tee;
  else
    response_queue.items[n].tee := request.tee;
  end;
  response_queue.items[n].line := request.line;
  response_queue.items[n].replayed := request.replayed;
  response_queue.items[n].verdict := verdict;
  response_queue.count := n + 1;
end;

-- A command waits for every response registered before it.
procedure push_command(tid: tid_t; tee: tee_t; line: line_t);
var n: 0..CMD_DEPTH;
begin
  n := command_queue.count;
  assert n < CMD_DEPTH "command queue overflow";
  command_queue.items[n].tid := tid;
  command_queue.items[n].tee := tee;
  command_queue.items[n].line := line;
  if COMMAND_WAITS then
    command_queue.items[n].barrier := response_queue.count;
  else
    command_queue.items[n].barrier := 0;
  end;
  command_queue.count := n + 1;
end;

procedure pop_response();
begin
  for i: 0..RSP_DEPTH-2 do
    response_queue.items[i] := response_queue.items[i+1];
  end;
  undefine response_queue.items[RSP_DEPTH-1];
  response_queue.count := response_queue.count - 1;

  for i: 0..CMD_DEPTH-1 do
    if i < command_queue.count then
      if command_queue.items[i].barrier > 0 then
        command_queue.items[i].barrier := command_queue.items[i].barrier - 1;
      end;
    end;
  end;
end;

procedure pop_command();
begin
  for i: 0..CMD_DEPTH-2 do
    command_queue.items[i] := command_queue.items[i+1];
  end;
  undefine command_queue.items[CMD_DEPTH-1];
  command_queue.count := command_queue.count - 1;
end;


-- Guard lookup

procedure lookup(request: request_t; victim: way_t; from_wait: boolean);
var w: 0..WAYS;
    f: 0..ENTRIES;
begin
  w := find_way(request.line);

  -- Host snoop
  if is_snoop(request.op) then
    if from_wait & find_pending(request.line) = ENTRIES then
      wait_slot.full := false;
      undefine wait_slot.request;
    end;
    if w < WAYS then
      if request.op = SNP_INV then
        clear_entry(directory[w]);
      end;
      push_response(request, SNOOP_HIT);
    elsif find_pending(request.line) < ENTRIES then
      if SNOOP_ANSWERED_WHEN_PENDING then
        push_response(request, SNOOP_HIT);
      elsif from_wait | !wait_slot.full then
        wait_slot.full := true;
        wait_slot.request := request;
      else
        push_response(request, RETRY);
      end;
    else
      push_response(request, FILTERED);
    end;
    return;
  end;

  -- A request of a held TEE must not take effect before its walk ends, and
  -- must not overtake a parked request of its own TEE.
  assert from_wait | !pending[request.tee] "hold: a request of a held TEE took effect";
  assert from_wait | !(park.full & park.request.tee = request.tee)
    "order: a request overtook a parked request of its TEE";

  -- Device request on a pending line
  if find_pending(request.line) < ENTRIES then
    if from_wait | !wait_slot.full then
      wait_slot.full := true;
      wait_slot.request := request;
    else
      push_response(request, RETRY);
    end;
    return;
  end;

  if from_wait then
    wait_slot.full := false;
    undefine wait_slot.request;
  end;

  -- Device request, hit. A replayed evict that finds another TEE's line is
  -- stale, because the walk of its TEE flushed the line before it was taken.
  if w < WAYS then
    if directory[w].tee != request.tee & request.op = EVICT & request.replayed
       & REPLAYED_EVICT_FILTERED then
      push_response(request, FILTERED);
    elsif directory[w].tee != request.tee then
      push_response(request, REJECT);
    else
      if request.op = EVICT then
        clear_entry(directory[w]);
      end;
      push_response(request, GRANT_HIT);
    end;
    return;
  end;

  -- Device request, miss
  if request.op = EVICT then
    push_response(request, FILTERED);
    return;
  end;

  w := free_way();
  if w < WAYS then
    push_response(request, GRANT_ALLOC);
  else
    f := free_entry();
    if f = ENTRIES then
      push_response(request, RETRY);
      return;
    end;
    w := victim;
    tracker[f] := directory[w];
    push_response(request, GRANT_ALLOC);
    push_command(f, directory[w].tee, directory[w].line);
  end;
  set_entry(directory[w], request.tee, request.line);
end;

procedure transfer(request: request_t; victim: way_t);
begin
  if !is_snoop(request.op) & held(request.tee) then
    if park.full then
      push_response(request, RETRY);
    else
      park.full := true;
      park.request := request;
    end;
  else
    lookup(request, victim, false);
  end;
end;


startstate
begin
  response_queue.count := 0;
  undefine response_queue.items;
  command_queue.count := 0;
  undefine command_queue.items;

  for w: way_t do
    clear_entry(directory[w]);
  end;
  for i: tid_t do
    clear_entry(tracker[i]);
    clear_entry(write_back[i]);
  end;
  wait_slot.full := false;
  undefine wait_slot.request;
  park.full := false;
  undefine park.request;
  for t: tee_t do
    pending[t] := false;
  end;
  walker.active := false;
  undefine walker.tee;
  undefine walker.way;

  for x: line_t do
    cache[x].state := NOT_HELD;
    undefine cache[x].tee;
    for t: tee_t do
      device_busy[x][t] := false;
    end;
  end;
  device_outstanding := 0;
  snoop.busy := false;
  undefine snoop.line;
end;


-- Device requests

-- The DCOH keeps at most one request of each TEE outstanding on a line, and
-- sends an evict only when no other request of the line is outstanding. A
-- request is looked up in the step that transfers it, which loses no order
-- because the request port holds one request at a time.
ruleset t: tee_t; x: line_t; op: op_t; v: way_t do
  rule "device request"
    !is_snoop(op) & device_outstanding < DEVICE_LIMIT & !device_busy[x][t]
    & (op = READ | forall u: tee_t do !device_busy[x][u] end)
    & response_queue.count < RSP_DEPTH
    & (op = READ | (cache[x].state = HELD & cache[x].tee = t))
    & (v = 0 | (op = READ & !held(t) & find_pending(x) = ENTRIES
                & find_way(x) = WAYS & free_way() = WAYS))
  ==>
  var request: request_t;
  begin
    request.op := op;
    request.tee := t;
    request.line := x;
    request.replayed := false;
    device_outstanding := device_outstanding + 1;
    device_busy[x][t] := true;

    -- The DCOH moves the line to its own write-back path when it asks to evict.
    if op = EVICT then
      cache[x].state := LEAVING;
    end;

    transfer(request, v);
  end;
end;


-- Host snoops

ruleset x: line_t; op: op_t do
  rule "host snoop"
    is_snoop(op) & !snoop.busy & response_queue.count < RSP_DEPTH
  ==>
  var request: request_t;
  begin
    request.op := op;
    undefine request.tee;
    request.line := x;
    request.replayed := false;
    snoop.busy := true;
    snoop.line := x;
    lookup(request, 0, false);
  end;
end;


-- Wait slot and park queue

ruleset v: way_t do
  rule "wait slot lookup"
    wait_slot.full & find_pending(wait_slot.request.line) = ENTRIES
    & response_queue.count < RSP_DEPTH
    & (v = 0 | needs_victim(wait_slot.request))
  ==>
  begin
    lookup(wait_slot.request, v, true);
  end;

  rule "park replay"
    park.full & !walker.active & (!REPLAY_AFTER_ALL_WALKS | !any_pending())
    & response_queue.count < RSP_DEPTH
    & (v = 0 | needs_victim(park.request))
  ==>
  var request: request_t;
  begin
    -- Only an evict reads the replay mark, so a read drops it and adds no states
    request := park.request;
    request.replayed := request.op = EVICT;
    park.full := false;
    undefine park.request;
    lookup(request, v, false);
  end;
end;


-- Lock and walker

-- The pending bit stays set for the whole walk. A second lock of the TEE
-- during its own walk is left out, because that TEE's requests are held for
-- the whole walk and a second walk would find no line of it.
ruleset t: tee_t do
  rule "lock"
    !pending[t]
  ==>
  begin
    pending[t] := true;
  end;

  -- The walk starts once no request of the TEE is left in the wait slot. The
  -- walker may pick any pending TEE here, which covers the lowest-first order.
  rule "walk start"
    !walker.active & pending[t] & !waiting(t)
  ==>
  begin
    walker.active := true;
    walker.tee := t;
    walker.way := 0;
  end;
end;

rule "walk step"
  walker.active
  & (!directory[walker.way].valid | directory[walker.way].tee != walker.tee
     | free_entry() < ENTRIES)
==>
var f: 0..ENTRIES;
    w: way_t;
begin
  w := walker.way;
  if directory[w].valid & directory[w].tee = walker.tee then
    f := free_entry();
    tracker[f] := directory[w];
    push_command(f, directory[w].tee, directory[w].line);
    clear_entry(directory[w]);
  end;

  if w = WAYS - 1 then
    for u: way_t do
      assert !(directory[u].valid & directory[u].tee = walker.tee)
        "flush completeness: a line of the walked TEE remains";
    end;
    pending[walker.tee] := false;
    walker.active := false;
    undefine walker.tee;
    undefine walker.way;
  else
    walker.way := w + 1;
  end;
end;


-- DCOH: responses

rule "DCOH takes response"
  response_queue.count > 0
==>
var response: response_t;
    x: line_t;
    leaving: boolean;
begin
  response := response_queue.items[0];
  pop_response();
  x := response.line;

  if is_snoop(response.op) then
    switch response.verdict
    case SNOOP_HIT:
      if response.op = SNP_INV then
        cache[x].state := NOT_HELD;
        undefine cache[x].tee;
      end;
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
  device_busy[x][response.tee] := false;

  if response.op = READ then
    switch response.verdict
    case GRANT_ALLOC:
      assert !(cache[x].state = HELD & cache[x].tee != response.tee)
        "ownership: line granted while another TEE holds it";
      assert cache[x].state != HELD "tracking: allocation of a line the device holds";
      cache[x].state := HELD;
      cache[x].tee := response.tee;
    case GRANT_HIT:
      assert cache[x].state = HELD & cache[x].tee = response.tee
        "unexpected grant on hit";
    case REJECT, RETRY:
    else
      error "unexpected verdict for a device read";
    end;
  else
    -- The evicted copy may already be gone, by a snoop or a command, and the
    -- line may since have been granted to the other TEE. A replayed evict
    -- that finds that grant is filtered.
    leaving := cache[x].state = LEAVING & cache[x].tee = response.tee;
    switch response.verdict
    case GRANT_HIT:
      assert leaving "unexpected eviction grant";
    case FILTERED:
      assert cache[x].state != HELD | (response.replayed & cache[x].tee != response.tee)
        "unexpected filtered eviction";
    case REJECT:
      assert !leaving "unexpected eviction reject";
      assert !response.replayed "blame: a replayed evict was rejected and logged";
    case RETRY:
    else
      error "unexpected verdict for a device evict";
    end;
    if leaving & response.verdict = RETRY then
      cache[x].state := HELD;
    elsif leaving then
      cache[x].state := NOT_HELD;
      undefine cache[x].tee;
    end;
  end;
end;


-- DCOH: commands and completions

rule "DCOH takes command"
  command_queue.count > 0 & command_queue.items[0].barrier = 0
==>
var command: command_t;
    x: line_t;
begin
  command := command_queue.items[0];
  pop_command();
  x := command.line;

  for i: 0..RSP_DEPTH-1 do
    if i < response_queue.count then
      assert !(response_queue.items[i].line = x & response_queue.items[i].op = READ
               & (response_queue.items[i].verdict = GRANT_ALLOC
                  | response_queue.items[i].verdict = GRANT_HIT))
        "order: command overtook a grant of its line";
    end;
  end;
  assert !(cache[x].state != NOT_HELD & cache[x].tee != command.tee)
    "command for a line held by another TEE";
  assert !write_back[command.tid].valid "command on a busy tracker index";

  cache[x].state := NOT_HELD;
  undefine cache[x].tee;
  set_entry(write_back[command.tid], command.tee, command.line);
end;

-- The host may hold the write-back of a line until its snoop of that line
-- has been answered. The guard takes a completion in the step that sends it.
ruleset i: tid_t do
  rule "DCOH completes"
    write_back[i].valid & !(snoop.busy & snoop.line = write_back[i].line)
  ==>
  begin
    assert tracker[i].valid "completion for an idle tracker entry";
    assert tracker[i].tee = write_back[i].tee & tracker[i].line = write_back[i].line
      "completion does not match its tracker entry";

    clear_entry(tracker[i]);
    clear_entry(write_back[i]);
  end;
end;


-- Properties

invariant "directory holds each line once"
  forall a: way_t do forall b: way_t do
    (a < b & directory[a].valid & directory[b].valid)
      -> directory[a].line != directory[b].line
  end end;

invariant "pending line is never in the directory"
  forall i: tid_t do
    tracker[i].valid -> find_way(tracker[i].line) = WAYS
  end;

invariant "tracking: every held line is in the directory or pending"
  forall x: line_t do
    cache[x].state = HELD ->
      ( exists w: way_t do
          directory[w].valid & directory[w].line = x & directory[w].tee = cache[x].tee
        end
      | exists i: tid_t do
          tracker[i].valid & tracker[i].line = x & tracker[i].tee = cache[x].tee
        end
      | exists i: 0..RSP_DEPTH-1 do
          i < response_queue.count & response_queue.items[i].line = x
          & response_queue.items[i].op = SNP_INV & response_queue.items[i].verdict = SNOOP_HIT
        end )
  end;

invariant "walker never passes a line of its TEE"
  walker.active ->
    forall w: way_t do
      w < walker.way -> !(directory[w].valid & directory[w].tee = walker.tee)
    end;

function quiescent(): boolean;
begin
  return response_queue.count = 0 & command_queue.count = 0
       & !wait_slot.full & !park.full & !walker.active & !any_pending()
       & forall i: tid_t do !tracker[i].valid & !write_back[i].valid end;
end;

-- Every step of the guard and the DCOH below ends work that the environment
-- started, so no cycle of them exists, and this invariant rules out deadlock
-- once the environment stops sending.
function progress(): boolean;
begin
  return response_queue.count > 0
       | (command_queue.count > 0 & command_queue.items[0].barrier = 0)
       | (exists i: tid_t do
            write_back[i].valid & !(snoop.busy & snoop.line = write_back[i].line)
          end)
       | (wait_slot.full & find_pending(wait_slot.request.line) = ENTRIES)
       | (park.full & !walker.active & (!REPLAY_AFTER_ALL_WALKS | !any_pending()))
       | (!walker.active
          & exists t: tee_t do
              pending[t] & !waiting(t)
            end)
       | (walker.active
          & (!directory[walker.way].valid | directory[walker.way].tee != walker.tee
             | free_entry() < ENTRIES));
end;

invariant "deadlock: pending work can always progress"
  quiescent() | progress();
