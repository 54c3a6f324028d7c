-- Chital-MTT message model

const
  NUM_QUEUES: 2;
  NUM_PORTS: 2;
  NUM_SLOTS: 2;
  NUM_WALKS: 2;
  NUM_IDS: 3;
  RESPONSE_DEPTH: 1;
  EVENT_DEPTH: 1;
  RESEND_LIMIT: 2;
  REQUEST_BUDGET: 3;
  REMAP_BUDGET: 1;
  INVALIDATE_BUDGET: 1;
  -- Set to false to let the core act on a resolution whose fault number is old.
  FAULT_NUMBER_CHECKED: true;
  BUS_ERRORS: false;
  -- With false, host memory answers any line valid or invalid and is never remapped.
  MODEL_DATA: true;
  -- Set to false to let an invalidation leave the walks in flight unmarked.
  MARK_STALE: true;

type
  Queue: scalarset(NUM_QUEUES);
  Port: 0..NUM_PORTS-1;
  Slot: scalarset(NUM_SLOTS);
  Walk: scalarset(NUM_WALKS);
  Id: scalarset(NUM_IDS);
  Position: 0..NUM_IDS;
  QueueState: enum { OPEN, BLOCKED, FAULTED, REPLAY };
  WalkState: enum { W_FREE, W_KEY_OUT, W_KEY_RESULT, W_KEY_HELD, W_TABLE_OUT, W_TABLE_RESULT };
  Status: enum { ST_OK, ST_ERROR, ST_ABORTED };

  Request: record
    used: boolean;
    queue: Queue;
    port: Port;
    bad: boolean;
  end;

  WalkSlot: record
    state: WalkState;
    queue: Queue;
    head: Slot;
    stale: boolean;
    awaited: boolean;
    sampled: boolean;
    bus_error: boolean;
    key_valid: boolean;
    key_fresh: boolean;
    data_valid: boolean;
    data_fresh: boolean;
    generation_current: boolean;
    continue_sent: boolean;
  end;

  Event: record
    queue: Queue;
    slot: Slot;
    epoch: boolean;
  end;

  Resolution: record
    full: boolean;
    queue: Queue;
    slot: Slot;
    abort: boolean;
    epoch: boolean;
  end;

  Known: record
    have: boolean;
    slot: Slot;
    epoch: boolean;
    sent: 0..RESEND_LIMIT;
    abort: boolean;
  end;

var
  -- requests and arrival order
  request: array[Id] of Request;
  arrivals: array[Queue] of Position;
  arrival: array[Queue] of array[0..NUM_IDS-1] of Id;

  -- ports and response queues
  port_full: array[Port] of boolean;
  port_id: array[Port] of Id;
  response_count: array[Port] of 0..RESPONSE_DEPTH;
  response: array[Port] of array[0..RESPONSE_DEPTH-1] of Id;

  -- order state and park store
  state: array[Queue] of QueueState;
  head: array[Queue] of Slot;
  tail: array[Queue] of Slot;
  deferred: array[Queue] of boolean;
  slot_used: array[Slot] of boolean;
  slot_id: array[Slot] of Id;
  link: array[Slot] of Slot;

  -- walker
  walk: array[Walk] of WalkSlot;
  key_cached: boolean;
  key_cached_fresh: boolean;
  page_cached: boolean;
  page_cached_fresh: boolean;
  line_valid: boolean;
  line_fresh: boolean;
  line_entry_valid: boolean;

  -- host memory and invalidation
  memory_key_valid: boolean;
  memory_page_valid: boolean;
  invalidate_busy: boolean;
  guard_pending: boolean;
  guarded: boolean;

  -- budgets of the environment
  requests_left: 0..REQUEST_BUDGET;
  remaps_left: 0..REMAP_BUDGET;
  invalidates_left: 0..INVALIDATE_BUDGET;

  -- events and driver
  event_count: 0..EVENT_DEPTH;
  event: array[0..EVENT_DEPTH-1] of Event;
  epoch: array[Queue] of boolean;
  known: array[Queue] of Known;
  command: Resolution;

-- Helpers

function free_id_count(): 0..NUM_IDS;
var n: 0..NUM_IDS;
begin
  n := 0;
  for i: Id do if !request[i].used then n := n + 1; endif; endfor;
  return n;
end;

function first_free_id(): Id;
begin
  for i: Id do if !request[i].used then return i; endif; endfor;
  error "no free request id";
end;

function free_slot_count(): 0..NUM_SLOTS;
var n: 0..NUM_SLOTS;
begin
  n := 0;
  for s: Slot do if !slot_used[s] then n := n + 1; endif; endfor;
  return n;
end;

function first_free_slot(): Slot;
begin
  for s: Slot do if !slot_used[s] then return s; endif; endfor;
  error "park store overflow";
end;

function walk_free(): boolean;
begin
  for w: Walk do if walk[w].state = W_FREE then return true; endif; endfor;
  return false;
end;

function first_free_walk(): Walk;
begin
  for w: Walk do if walk[w].state = W_FREE then return w; endif; endfor;
  error "walk slot overflow";
end;

function arrival_position(q: Queue; id: Id): Position;
begin
  for i := 0 to NUM_IDS-1 do
    if i < arrivals[q] & arrival[q][i] = id then return i; endif;
  endfor;
  error "request missing from its arrival list";
end;

function response_room(p: Port): boolean;
begin
  return response_count[p] < RESPONSE_DEPTH;
end;

procedure new_key_generation();
begin
  for w: Walk do
    if !isundefined(walk[w].generation_current) then
      walk[w].generation_current := false;
    endif;
  endfor;
end;

procedure clear_walk(w: Walk);
begin
  undefine walk[w];
  walk[w].state := W_FREE;
  walk[w].stale := false;
  walk[w].awaited := false;
  walk[w].continue_sent := false;
end;

procedure start_key_read(w: Walk);
begin
  walk[w].state := W_KEY_OUT;
  walk[w].stale := false;
  walk[w].sampled := false;
  undefine walk[w].bus_error;
  undefine walk[w].key_valid;
  undefine walk[w].key_fresh;
  undefine walk[w].data_valid;
  undefine walk[w].data_fresh;
  undefine walk[w].generation_current;
end;

-- Start a table walk from a kept key entry; a line that would fault is read again.
procedure start_table_walk(w: Walk);
begin
  walk[w].generation_current := true;
  walk[w].sampled := false;
  walk[w].bus_error := false;
  if line_valid & line_entry_valid then
    walk[w].state := W_TABLE_RESULT;
    walk[w].data_valid := true;
    walk[w].data_fresh := line_fresh & walk[w].key_fresh;
  else
    walk[w].state := W_TABLE_OUT;
    undefine walk[w].data_valid;
    undefine walk[w].data_fresh;
  endif;
end;

procedure enqueue_response(id: Id; status: Status; fresh: boolean);
var p: Port;
begin
  p := request[id].port;
  assert response_count[p] < RESPONSE_DEPTH "response entry overflow";
  if status = ST_OK & guarded then
    assert fresh "page from a revoked mapping after the invalidation completed";
  endif;
  response[p][response_count[p]] := id;
  response_count[p] := response_count[p] + 1;
end;

procedure release_slot(s: Slot);
begin
  slot_used[s] := false;
  undefine slot_id[s];
  undefine link[s];
end;

-- Answer the head and move to the next request of the list
procedure advance(q: Queue);
var s: Slot;
begin
  s := head[q];
  if s = tail[q] then
    state[q] := OPEN;
    undefine head[q];
    undefine tail[q];
  else
    head[q] := link[s];
    state[q] := REPLAY;
  endif;
  release_slot(s);
end;

procedure request_walk(q: Queue; key_hit: boolean);
var w: Walk;
begin
  state[q] := BLOCKED;
  if walk_free() then
    w := first_free_walk();
    walk[w].queue := q;
    walk[w].head := head[q];
    walk[w].stale := false;
    walk[w].awaited := false;
    walk[w].continue_sent := false;
    if key_hit then
      walk[w].key_valid := true;
      walk[w].key_fresh := key_cached_fresh;
      start_table_walk(w);
    else
      start_key_read(w);
    endif;
  else
    deferred[q] := true;
  endif;
end;

-- Look up the head of a list, or a new request of an open queue
procedure look_up_head(q: Queue);
var id: Id;
begin
  id := slot_id[head[q]];
  if key_cached & request[id].bad then
    enqueue_response(id, ST_ERROR, true);
    advance(q);
  elsif key_cached & page_cached then
    enqueue_response(id, ST_OK, key_cached_fresh & page_cached_fresh);
    advance(q);
  else
    request_walk(q, key_cached);
  endif;
end;

procedure raise_fault(q: Queue);
begin
  assert event_count < EVENT_DEPTH "event entry overflow";
  state[q] := FAULTED;
  epoch[q] := !epoch[q];
  event[event_count].queue := q;
  event[event_count].slot := head[q];
  event[event_count].epoch := epoch[q];
  event_count := event_count + 1;
end;

procedure finish_invalidation();
var waiting: boolean;
begin
  waiting := false;
  for w: Walk do if walk[w].awaited then waiting := true; endif; endfor;
  if invalidate_busy & !waiting then
    invalidate_busy := false;
    if guard_pending then guarded := true; guard_pending := false; endif;
  endif;
end;

-- Request arrival

ruleset p: Port; q: Queue; bad: boolean do
  rule "request arrives"
    !port_full[p] & free_id_count() > 0 & requests_left > 0
  ==>
  var id: Id;
  begin
    requests_left := requests_left - 1;
    id := first_free_id();
    request[id].used := true;
    request[id].queue := q;
    request[id].port := p;
    request[id].bad := bad;
    arrival[q][arrivals[q]] := id;
    arrivals[q] := arrivals[q] + 1;
    port_full[p] := true;
    port_id[p] := id;
  end;
endruleset;

-- Port request through ARB to CMT

ruleset p: Port do
  rule "port request commits"
    port_full[p]
    & response_room(p)
    & free_slot_count() > 0
    & !(port_full[1-p]
        & request[port_id[1-p]].queue = request[port_id[p]].queue
        & arrival_position(request[port_id[p]].queue, port_id[1-p])
          < arrival_position(request[port_id[p]].queue, port_id[p]))
  ==>
  var id: Id; q: Queue; s: Slot;
  begin
    id := port_id[p];
    q := request[id].queue;
    port_full[p] := false;
    undefine port_id[p];
    s := first_free_slot();
    if state[q] = OPEN then
      if key_cached & request[id].bad then
        enqueue_response(id, ST_ERROR, true);
      elsif key_cached & page_cached then
        enqueue_response(id, ST_OK, key_cached_fresh & page_cached_fresh);
      else
        slot_used[s] := true;
        slot_id[s] := id;
        head[q] := s;
        tail[q] := s;
        request_walk(q, key_cached);
      endif;
    else
      slot_used[s] := true;
      slot_id[s] := id;
      link[tail[q]] := s;
      tail[q] := s;
    endif;
  end;
endruleset;

-- Walker and host memory

ruleset w: Walk; error_beat: boolean; entry_valid: boolean do
  rule "host memory reads the line"
    (walk[w].state = W_KEY_OUT | walk[w].state = W_TABLE_OUT)
    & !walk[w].sampled
    & (BUS_ERRORS | !error_beat)
    & (MODEL_DATA -> entry_valid)
  ==>
  begin
    walk[w].sampled := true;
    walk[w].bus_error := error_beat;
    if error_beat then
      walk[w].data_valid := false;
      walk[w].data_fresh := true;
    elsif !MODEL_DATA then
      walk[w].data_valid := entry_valid;
      walk[w].data_fresh := true;
    elsif walk[w].state = W_KEY_OUT then
      walk[w].data_valid := memory_key_valid;
      walk[w].data_fresh := true;
    else
      walk[w].data_valid := memory_page_valid;
      walk[w].data_fresh := walk[w].key_fresh;
    endif;
  end;
endruleset;

ruleset w: Walk do
  rule "beat returns"
    (walk[w].state = W_KEY_OUT | walk[w].state = W_TABLE_OUT) & walk[w].sampled
  ==>
  begin
    walk[w].awaited := false;
    if walk[w].stale then
      start_key_read(w);
    elsif walk[w].state = W_KEY_OUT then
      walk[w].state := W_KEY_RESULT;
      walk[w].key_valid := walk[w].data_valid;
      walk[w].key_fresh := walk[w].data_fresh;
    else
      walk[w].state := W_TABLE_RESULT;
      if !walk[w].bus_error then
        line_valid := true;
        line_fresh := walk[w].data_fresh;
        line_entry_valid := walk[w].data_valid;
      endif;
    endif;
    finish_invalidation();
  end;

  rule "stale result restarts from the key read"
    (walk[w].state = W_KEY_RESULT | walk[w].state = W_TABLE_RESULT) & walk[w].stale
  ==>
  begin
    start_key_read(w);
  end;

  rule "walker takes the continue command"
    walk[w].continue_sent
  ==>
  begin
    walk[w].continue_sent := false;
    if walk[w].state != W_KEY_HELD then
      error "continue command for a slot that holds no key result";
    endif;
    if walk[w].stale then
      start_key_read(w);
    else
      start_table_walk(w);
    endif;
  end;
endruleset;

-- Walk result through ARB to CMT

ruleset w: Walk do
  rule "walk result commits"
    (walk[w].state = W_KEY_RESULT | walk[w].state = W_TABLE_RESULT)
    & !walk[w].stale
    & response_room(request[slot_id[walk[w].head]].port)
    & event_count < EVENT_DEPTH
  ==>
  var q: Queue; id: Id; faulting: boolean;
  begin
    q := walk[w].queue;
    if state[q] != BLOCKED | deferred[q] | head[q] != walk[w].head then
      error "walk result for a queue that does not wait for it";
    endif;
    id := slot_id[head[q]];
    faulting := walk[w].bus_error | !walk[w].data_valid;
    if faulting then
      raise_fault(q);
      clear_walk(w);
    elsif walk[w].state = W_KEY_RESULT then
      key_cached := true;
      key_cached_fresh := walk[w].key_fresh;
      new_key_generation();
      page_cached := false;
      undefine page_cached_fresh;
      if request[id].bad then
        enqueue_response(id, ST_ERROR, true);
        clear_walk(w);
        advance(q);
      else
        walk[w].state := W_KEY_HELD;
        walk[w].continue_sent := true;
        undefine walk[w].data_valid;
        undefine walk[w].data_fresh;
        undefine walk[w].sampled;
        undefine walk[w].bus_error;
      endif;
    else
      if key_cached & walk[w].generation_current then
        page_cached := true;
        page_cached_fresh := walk[w].data_fresh;
      endif;
      enqueue_response(id, ST_OK, walk[w].data_fresh);
      clear_walk(w);
      advance(q);
    endif;
  end;
endruleset;

-- Replay unit

ruleset q: Queue do
  rule "replayed head commits"
    state[q] = REPLAY & response_room(request[slot_id[head[q]]].port)
  ==>
  begin
    look_up_head(q);
  end;

  rule "deferred walk restarts its head"
    state[q] = BLOCKED & deferred[q] & walk_free()
    & response_room(request[slot_id[head[q]]].port)
  ==>
  begin
    deferred[q] := false;
    look_up_head(q);
  end;
endruleset;

-- Response ports

ruleset p: Port do
  rule "response leaves"
    response_count[p] > 0
    & !(exists i: 0..RESPONSE_DEPTH-1 do
          i < response_count[1-p]
          & request[response[1-p][i]].queue = request[response[p][0]].queue
          & arrival_position(request[response[p][0]].queue, response[1-p][i])
            < arrival_position(request[response[p][0]].queue, response[p][0])
        endexists)
  ==>
  var id: Id; q: Queue;
  begin
    id := response[p][0];
    q := request[id].queue;
    if arrival[q][0] != id then
      error "response leaves ahead of an older request of its queue";
    endif;
    for i := 0 to NUM_IDS-1 do
      if i + 1 < arrivals[q] then
        arrival[q][i] := arrival[q][i+1];
      else
        undefine arrival[q][i];
      endif;
    endfor;
    arrivals[q] := arrivals[q] - 1;
    for i := 0 to RESPONSE_DEPTH-1 do
      if i < RESPONSE_DEPTH-1 then response[p][i] := response[p][i+1]; endif;
    endfor;
    undefine response[p][RESPONSE_DEPTH-1];
    response_count[p] := response_count[p] - 1;
    undefine request[id];
    request[id].used := false;
  end;
endruleset;

-- Driver

rule "driver reads an event"
  event_count > 0
==>
var q: Queue;
begin
  q := event[0].queue;
  known[q].have := true;
  known[q].slot := event[0].slot;
  known[q].epoch := event[0].epoch;
  known[q].sent := 0;
  undefine known[q].abort;
  for i := 0 to EVENT_DEPTH-1 do
    if i < EVENT_DEPTH-1 then event[i] := event[i+1]; endif;
  endfor;
  undefine event[EVENT_DEPTH-1];
  event_count := event_count - 1;
end;

ruleset q: Queue; abort: boolean do
  rule "driver writes a resolution"
    known[q].have & known[q].sent < RESEND_LIMIT & !command.full
    & (known[q].sent = 0 | known[q].abort = abort)
  ==>
  begin
    command.full := true;
    command.queue := q;
    command.slot := known[q].slot;
    command.abort := abort;
    command.epoch := known[q].epoch;
    known[q].sent := known[q].sent + 1;
    known[q].abort := abort;
    if known[q].sent = RESEND_LIMIT then
      undefine known[q];
      known[q].have := false;
    endif;
  end;
endruleset;

rule "resolution commits"
  command.full
  & (!command.abort
     | state[command.queue] != FAULTED
     | head[command.queue] != command.slot
     | (FAULT_NUMBER_CHECKED & command.epoch != epoch[command.queue])
     | response_room(request[slot_id[command.slot]].port))
==>
var q: Queue;
begin
  q := command.queue;
  if state[q] = FAULTED & head[q] = command.slot
     & (!FAULT_NUMBER_CHECKED | command.epoch = epoch[q]) then
    if command.epoch != epoch[q] then
      error "repeated resolution acts on a later fault of its queue";
    endif;
    if command.abort then
      enqueue_response(slot_id[head[q]], ST_ABORTED, true);
      advance(q);
    else
      state[q] := REPLAY;
    endif;
  endif;
  undefine command;
  command.full := false;
end;

ruleset key_valid: boolean; page_valid: boolean do
  rule "driver remaps the key and page"
    MODEL_DATA & remaps_left > 0
  ==>
  begin
    remaps_left := remaps_left - 1;
    memory_key_valid := key_valid;
    memory_page_valid := page_valid;
    if key_cached then key_cached_fresh := false; endif;
    if page_cached then page_cached_fresh := false; endif;
    if line_valid then line_fresh := false; endif;
    for w: Walk do
      if !isundefined(walk[w].key_fresh) then walk[w].key_fresh := false; endif;
      if !isundefined(walk[w].data_fresh) then walk[w].data_fresh := false; endif;
    endfor;
    guarded := false;
    guard_pending := false;
  end;
endruleset;

rule "driver invalidates the key"
  !invalidate_busy & invalidates_left > 0
==>
begin
  invalidates_left := invalidates_left - 1;
  key_cached := false;
  undefine key_cached_fresh;
  page_cached := false;
  undefine page_cached_fresh;
  new_key_generation();
  line_valid := false;
  undefine line_fresh;
  undefine line_entry_valid;
  for w: Walk do
    if MARK_STALE & walk[w].state != W_FREE then walk[w].stale := true; endif;
    if walk[w].state = W_KEY_OUT | walk[w].state = W_TABLE_OUT then
      walk[w].awaited := true;
      invalidate_busy := true;
    endif;
  endfor;
  if invalidate_busy then guard_pending := true; else guarded := true; endif;
end;

-- Reset

startstate
begin
  undefine request;
  for i: Id do request[i].used := false; endfor;
  undefine arrival;
  for q: Queue do
    arrivals[q] := 0;
    state[q] := OPEN;
    undefine head[q];
    undefine tail[q];
    deferred[q] := false;
    epoch[q] := false;
    undefine known[q];
    known[q].have := false;
  endfor;
  for p: Port do
    port_full[p] := false;
    undefine port_id[p];
    response_count[p] := 0;
    undefine response[p];
  endfor;
  for s: Slot do
    slot_used[s] := false;
    undefine slot_id[s];
    undefine link[s];
  endfor;
  for w: Walk do clear_walk(w); endfor;
  key_cached := false;
  undefine key_cached_fresh;
  page_cached := false;
  undefine page_cached_fresh;
  line_valid := false;
  undefine line_fresh;
  undefine line_entry_valid;
  memory_key_valid := true;
  memory_page_valid := true;
  invalidate_busy := false;
  guard_pending := false;
  guarded := true;
  event_count := 0;
  undefine event;
  requests_left := REQUEST_BUDGET;
  remaps_left := REMAP_BUDGET;
  invalidates_left := INVALIDATE_BUDGET;
  undefine command;
  command.full := false;
end;

-- Ownership

function park_lists_consistent(): boolean;
var seen: array[Slot] of boolean; s: Slot; done: boolean;
begin
  for i: Slot do seen[i] := false; endfor;
  for q: Queue do
    if state[q] != OPEN then
      if isundefined(head[q]) | isundefined(tail[q]) then return false; endif;
      s := head[q];
      done := false;
      for step := 0 to NUM_SLOTS-1 do
        if !done then
          if !slot_used[s] | seen[s] then return false; endif;
          if request[slot_id[s]].queue != q | !request[slot_id[s]].used then return false; endif;
          seen[s] := true;
          if s = tail[q] then
            done := true;
          else
            if isundefined(link[s]) then return false; endif;
            s := link[s];
          endif;
        endif;
      endfor;
      if !done then return false; endif;
    endif;
  endfor;
  for i: Slot do
    if slot_used[i] != seen[i] then return false; endif;
  endfor;
  return true;
end;

function request_places(id: Id): 0..NUM_PORTS+NUM_SLOTS+NUM_PORTS*RESPONSE_DEPTH;
var n: 0..NUM_PORTS+NUM_SLOTS+NUM_PORTS*RESPONSE_DEPTH;
begin
  n := 0;
  for p: Port do
    if port_full[p] & port_id[p] = id then n := n + 1; endif;
    for i := 0 to RESPONSE_DEPTH-1 do
      if i < response_count[p] & response[p][i] = id then n := n + 1; endif;
    endfor;
  endfor;
  for s: Slot do
    if slot_used[s] & slot_id[s] = id then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "every used park slot is on exactly one list"
  park_lists_consistent();

invariant "every live request sits in exactly one place"
  forall i: Id do
    request[i].used -> request_places(i) = 1
  endforall;

invariant "walk slots belong to blocked queues at their heads"
  forall w: Walk do
    walk[w].state != W_FREE ->
      (state[walk[w].queue] = BLOCKED
       & !deferred[walk[w].queue]
       & head[walk[w].queue] = walk[w].head)
  endforall;

invariant "a blocked queue holds one walk slot or its deferred bit"
  forall q: Queue do
    state[q] = BLOCKED ->
      ((deferred[q] & !exists w: Walk do walk[w].state != W_FREE & walk[w].queue = q endexists)
       | (!deferred[q]
          & exists w: Walk do walk[w].state != W_FREE & walk[w].queue = q endexists
          & forall v: Walk do forall w: Walk do
              (v != w & walk[v].state != W_FREE & walk[w].state != W_FREE)
                -> walk[v].queue != walk[w].queue
            endforall endforall))
  endforall;

invariant "only a blocked queue defers"
  forall q: Queue do deferred[q] -> state[q] = BLOCKED endforall;

invariant "an open queue parks nothing"
  forall q: Queue do
    state[q] = OPEN -> (isundefined(head[q]) & isundefined(tail[q]))
  endforall;

-- Drain

-- Let a drained state stand, so that a state with no enabled rule is a deadlock.
rule "every request has completed"
  forall i: Id do !request[i].used endforall
==>
begin
end;
