-- Chital-MTT commit pipeline model

const
  NUM_QUEUES: 2;
  NUM_PORTS: 2;
  NUM_SLOTS: 3;
  NUM_WALKS: 2;
  NUM_IDS: 4;
  RESPONSE_DEPTH: 1;
  EVENT_DEPTH: 1;
  REQUEST_BUDGET: 4;
  -- Stages 1 to 4 are KC, CHK, TC and CMT, so an operation reads four edges before it writes.
  CMT: 4;
  BYPASS_DEPTH: 4;
  -- Set to false to let the replay unit follow a link past the tail it was given.
  REPLAY_STOPS_AT_TAIL: true;

type
  Queue: scalarset(NUM_QUEUES);
  Port: 0..NUM_PORTS-1;
  Slot: scalarset(NUM_SLOTS);
  Walk: scalarset(NUM_WALKS);
  Id: scalarset(NUM_IDS);
  Stage: 1..CMT;
  Age: 1..4;
  Position: 0..NUM_IDS;
  QueueState: enum { OPEN, BLOCKED, FAULTED, REPLAY };
  OpKind: enum { OP_PORT, OP_REPLAY, OP_RESULT, OP_RESTART, OP_RESOLVE };
  WalkState: enum { W_FREE, W_BUSY, W_RESULT, W_TAKEN };
  Outcome: enum { WALK_OK, WALK_FAULT, WALK_CHECK_FAIL, WALK_CONTINUE };

  Order: record
    state: QueueState;
    head: Slot;
    tail: Slot;
  end;

  Write: record
    valid: boolean;
    queue: Queue;
    word: Order;
  end;

  Operation: record
    valid: boolean;
    kind: OpKind;
    queue: Queue;
    id: Id;
    slot: Slot;
    walk: Walk;
    outcome: Outcome;
    abort: boolean;
    port: Port;
    read: Order;
  end;

  Context: record
    active: boolean;
    waiting: boolean;
    next: Slot;
    last: Slot;
    tail: Slot;
  end;

  WalkSlot: record
    state: WalkState;
    queue: Queue;
    head: Slot;
    outcome: Outcome;
  end;

var
  -- requests and arrival order
  used: array[Id] of boolean;
  request_queue: array[Id] of Queue;
  request_port: array[Id] of Port;
  arrivals: array[Queue] of Position;
  arrival: array[Queue] of array[0..NUM_IDS-1] of Id;
  requests_left: 0..REQUEST_BUDGET;

  -- port registers, arbiter and pipeline
  port_full: array[Port] of boolean;
  port_id: array[Port] of Id;
  port_turn: Port;
  stage: array[Stage] of Operation;

  -- order state register file and its recent writes
  order: array[Queue] of Order;
  recent: array[Age] of Write;

  -- park store and link flops
  slot_used: array[Slot] of boolean;
  slot_id: array[Slot] of Id;
  link: array[Slot] of Slot;

  -- replay unit, walker, deferred-walk mask
  context: array[Queue] of Context;
  walk: array[Walk] of WalkSlot;
  deferred: array[Queue] of boolean;

  -- response and event queues, driver
  response_count: array[Port] of 0..RESPONSE_DEPTH;
  response: array[Port] of array[0..RESPONSE_DEPTH-1] of Id;
  event_count: 0..EVENT_DEPTH;
  event_queue: array[0..EVENT_DEPTH-1] of Queue;
  event_slot: array[0..EVENT_DEPTH-1] of Slot;
  command_full: boolean;
  command_queue: Queue;
  command_slot: Slot;
  command_abort: boolean;

-- Credits held from ARB to CMT

function response_held(p: Port): 0..CMT+1;
var n: 0..CMT+1;
begin
  n := 0;
  for i: Stage do
    if stage[i].valid & !isundefined(stage[i].port) then
      if stage[i].port = p then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function response_credit(p: Port): boolean;
begin
  return response_count[p] + response_held(p) < RESPONSE_DEPTH;
end;

function free_slots(): 0..NUM_SLOTS;
var n: 0..NUM_SLOTS;
begin
  n := 0;
  for s: Slot do if !slot_used[s] then n := n + 1; endif; endfor;
  return n;
end;

function park_held(): 0..CMT+1;
var n: 0..CMT+1;
begin
  n := 0;
  for i: Stage do
    if stage[i].valid & stage[i].kind = OP_PORT then n := n + 1; endif;
  endfor;
  return n;
end;

function free_walks(): 0..NUM_WALKS;
var n: 0..NUM_WALKS;
begin
  n := 0;
  for w: Walk do if walk[w].state = W_FREE then n := n + 1; endif; endfor;
  return n;
end;

function walk_held(): 0..CMT+1;
var n: 0..CMT+1;
begin
  n := 0;
  for i: Stage do
    if stage[i].valid & stage[i].kind = OP_RESTART then n := n + 1; endif;
  endfor;
  return n;
end;

function event_held(): 0..CMT+1;
var n: 0..CMT+1;
begin
  n := 0;
  for i: Stage do
    if stage[i].valid & stage[i].kind = OP_RESULT then
      if stage[i].outcome = WALK_FAULT then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function arrival_position(q: Queue; id: Id): Position;
begin
  for i := 0 to NUM_IDS-1 do
    if i < arrivals[q] then
      if arrival[q][i] = id then return i; endif;
    endif;
  endfor;
  error "request missing from its arrival list";
end;

-- Order word at CMT: the word read in ARB, corrected by the newest matching write
function bypassed(op: Operation): Order;
begin
  for a: Age do
    if a <= BYPASS_DEPTH & recent[a].valid then
      if recent[a].queue = op.queue then return recent[a].word; endif;
    endif;
  endfor;
  return op.read;
end;

-- CMT actions

procedure enqueue_response(id: Id);
var p: Port;
begin
  p := request_port[id];
  assert response_count[p] < RESPONSE_DEPTH "response entry overflow";
  response[p][response_count[p]] := id;
  response_count[p] := response_count[p] + 1;
end;

-- A released slot keeps its link flop; the correct model undefines it to show that it is never read.
procedure release_slot(s: Slot);
begin
  slot_used[s] := false;
  undefine slot_id[s];
  if REPLAY_STOPS_AT_TAIL then undefine link[s]; endif;
end;

procedure start_replay(q: Queue; word: Order);
begin
  context[q].active := true;
  context[q].waiting := false;
  context[q].next := word.head;
  undefine context[q].last;
  context[q].tail := word.tail;
end;

procedure stop_replay(q: Queue);
begin
  undefine context[q];
  context[q].active := false;
end;

-- Pass a new tail to the replay unit; a waiting unit goes on through the link just written.
procedure hand_over_tail(q: Queue; s: Slot);
begin
  if context[q].active & context[q].tail != s then
    context[q].tail := s;
    if context[q].waiting then
      context[q].waiting := false;
      context[q].next := link[context[q].last];
      undefine context[q].last;
    endif;
  endif;
end;

-- Answer the head and move on to the next request of the list
procedure advance(q: Queue; var word: Order);
var s: Slot;
begin
  s := word.head;
  if s = word.tail then
    release_slot(s);
    word.state := OPEN;
    undefine word.head;
    undefine word.tail;
    stop_replay(q);
  else
    word.head := link[s];
    release_slot(s);
    if word.state != REPLAY then
      word.state := REPLAY;
      start_replay(q, word);
    else
      hand_over_tail(q, word.tail);
    endif;
  endif;
end;

procedure request_walk(q: Queue; var word: Order);
var found: boolean;
begin
  word.state := BLOCKED;
  stop_replay(q);
  found := false;
  for w: Walk do
    if !found & walk[w].state = W_FREE then
      found := true;
      walk[w].state := W_BUSY;
      walk[w].queue := q;
      walk[w].head := word.head;
    endif;
  endfor;
  if !found then deferred[q] := true; endif;
end;

procedure commit(op: Operation; hit: boolean);
var q: Queue; word: Order; s: Slot; found: boolean;
begin
  q := op.queue;
  word := bypassed(op);
  switch op.kind

  case OP_PORT:
    if word.state = OPEN & hit then
      enqueue_response(op.id);
    else
      found := false;
      for f: Slot do
        if !found & !slot_used[f] then found := true; s := f; endif;
      endfor;
      assert found "park store overflow";
      slot_used[s] := true;
      slot_id[s] := op.id;
      if word.state = OPEN then
        word.head := s;
        word.tail := s;
        request_walk(q, word);
      else
        link[word.tail] := s;
        word.tail := s;
        if word.state = REPLAY then hand_over_tail(q, s); endif;
      endif;
    endif;

  case OP_REPLAY:
    if word.state = REPLAY & word.head = op.slot then
      assert slot_id[op.slot] = op.id "replay acted on a stale copy of its park slot";
      if hit then
        enqueue_response(op.id);
        advance(q, word);
      else
        request_walk(q, word);
      endif;
    endif;

  case OP_RESTART:
    if word.state != BLOCKED then
      error "deferred restart for a queue that is not blocked";
    endif;
    request_walk(q, word);

  case OP_RESULT:
    if word.state != BLOCKED | word.head != walk[op.walk].head | walk[op.walk].state != W_TAKEN then
      error "walk result for a queue that does not wait for it";
    endif;
    switch op.outcome
    case WALK_CONTINUE:
      walk[op.walk].state := W_BUSY;
      undefine walk[op.walk].outcome;
    case WALK_FAULT:
      assert event_count < EVENT_DEPTH "event entry overflow";
      event_queue[event_count] := q;
      event_slot[event_count] := word.head;
      event_count := event_count + 1;
      word.state := FAULTED;
      undefine walk[op.walk];
      walk[op.walk].state := W_FREE;
    else
      enqueue_response(slot_id[word.head]);
      undefine walk[op.walk];
      walk[op.walk].state := W_FREE;
      advance(q, word);
    endswitch;

  case OP_RESOLVE:
    if word.state = FAULTED & word.head = op.slot then
      if op.abort then
        enqueue_response(slot_id[op.slot]);
        advance(q, word);
      else
        word.state := REPLAY;
        start_replay(q, word);
      endif;
    endif;
  endswitch;

  -- Write the order word back
  order[q] := word;
  for a := 4 to 2 by -1 do recent[a] := recent[a-1]; endfor;
  recent[1].valid := true;
  recent[1].queue := q;
  recent[1].word := word;
end;

-- ARB candidates in priority order

function port_may_enter(p: Port): boolean;
var id: Id; other: Id;
begin
  if !port_full[p] then return false; endif;
  id := port_id[p];
  if port_full[1-p] then
    other := port_id[1-p];
    if request_queue[other] = request_queue[id]
       & arrival_position(request_queue[id], other) < arrival_position(request_queue[id], id) then
      return false;
    endif;
  endif;
  return response_credit(p) & free_slots() > park_held();
end;

function result_may_enter(w: Walk): boolean;
begin
  if walk[w].state != W_RESULT then return false; endif;
  switch walk[w].outcome
  case WALK_FAULT:
    return event_count + event_held() < EVENT_DEPTH;
  case WALK_CONTINUE:
    return true;
  else
    return response_credit(request_port[slot_id[walk[w].head]]);
  endswitch;
end;

function replay_may_enter(q: Queue): boolean;
begin
  return context[q].active & !context[q].waiting
         & response_credit(request_port[slot_id[context[q].next]]);
end;

function restart_may_enter(q: Queue): boolean;
begin
  return deferred[q] & free_walks() > walk_held();
end;

function resolve_may_enter(): boolean;
begin
  if !command_full then return false; endif;
  if !command_abort | !slot_used[command_slot] then return true; endif;
  return response_credit(request_port[slot_id[command_slot]]);
end;

-- Clock edge

ruleset hit: boolean do
  rule "clock"
    (hit -> (stage[CMT].valid & (stage[CMT].kind = OP_PORT | stage[CMT].kind = OP_REPLAY)))
  ==>
  var op: Operation; chosen: boolean; s: Slot; before: array[Queue] of Order;
  begin
    before := order;

    -- Commit the oldest operation
    if stage[CMT].valid then
      commit(stage[CMT], hit);
    else
      for a := 4 to 2 by -1 do recent[a] := recent[a-1]; endfor;
      undefine recent[1];
      recent[1].valid := false;
    endif;

    -- Advance the pipeline
    for i := CMT to 2 by -1 do stage[i] := stage[i-1]; endfor;
    undefine op;
    op.valid := false;
    chosen := false;

    -- Select a walk result
    for w: Walk do
      if !chosen & result_may_enter(w) then
        chosen := true;
        op.valid := true;
        op.kind := OP_RESULT;
        op.queue := walk[w].queue;
        op.walk := w;
        op.outcome := walk[w].outcome;
        op.slot := walk[w].head;
        if walk[w].outcome = WALK_OK | walk[w].outcome = WALK_CHECK_FAIL then
          op.port := request_port[slot_id[walk[w].head]];
        endif;
        walk[w].state := W_TAKEN;
      endif;
    endfor;

    -- Select a replay or a deferred restart
    for r: Queue do
      if !chosen & replay_may_enter(r) then
        chosen := true;
        s := context[r].next;
        op.valid := true;
        op.kind := OP_REPLAY;
        op.queue := r;
        op.slot := s;
        op.id := slot_id[s];
        op.port := request_port[slot_id[s]];
        if s = context[r].tail & (REPLAY_STOPS_AT_TAIL | isundefined(link[s])) then
          context[r].waiting := true;
          context[r].last := s;
          undefine context[r].next;
        else
          context[r].next := link[s];
        endif;
      endif;
    endfor;
    for r: Queue do
      if !chosen & restart_may_enter(r) then
        chosen := true;
        deferred[r] := false;
        op.valid := true;
        op.kind := OP_RESTART;
        op.queue := r;
      endif;
    endfor;

    -- Select a resolution
    if !chosen & resolve_may_enter() then
      chosen := true;
      op.valid := true;
      op.kind := OP_RESOLVE;
      op.queue := command_queue;
      op.slot := command_slot;
      op.abort := command_abort;
      if command_abort & slot_used[command_slot] then
        op.port := request_port[slot_id[command_slot]];
      endif;
      undefine command_queue;
      undefine command_slot;
      undefine command_abort;
      command_full := false;
    endif;

    -- Select a port, round-robin
    for k := 0 to 1 do
      if !chosen & port_may_enter((port_turn + k) % 2) then
        chosen := true;
        op.valid := true;
        op.kind := OP_PORT;
        op.id := port_id[(port_turn + k) % 2];
        op.queue := request_queue[op.id];
        op.port := (port_turn + k) % 2;
        port_full[op.port] := false;
        undefine port_id[op.port];
        port_turn := 1 - op.port;
      endif;
    endfor;

    -- Read the order word, which is the old word when CMT writes it on this edge
    if op.valid then
      op.read := before[op.queue];
    endif;
    stage[1] := op;
  end;
endruleset;

-- Environment

ruleset p: Port; q: Queue do
  rule "request accepted"
    !port_full[p] & requests_left > 0 & exists i: Id do !used[i] endexists
  ==>
  var found: boolean;
  begin
    requests_left := requests_left - 1;
    found := false;
    for i: Id do
      if !found & !used[i] then
        found := true;
        used[i] := true;
        request_queue[i] := q;
        request_port[i] := p;
        arrival[q][arrivals[q]] := i;
        arrivals[q] := arrivals[q] + 1;
        port_full[p] := true;
        port_id[p] := i;
      endif;
    endfor;
  end;
endruleset;

ruleset p: Port do
  rule "response leaves"
    response_count[p] > 0
    & !(exists i: 0..RESPONSE_DEPTH-1 do
          i < response_count[1-p]
          & request_queue[response[1-p][i]] = request_queue[response[p][0]]
          & arrival_position(request_queue[response[p][0]], response[1-p][i])
            < arrival_position(request_queue[response[p][0]], response[p][0])
        endexists)
  ==>
  var id: Id; q: Queue;
  begin
    id := response[p][0];
    q := request_queue[id];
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
    used[id] := false;
    undefine request_queue[id];
    undefine request_port[id];
  end;
endruleset;

ruleset w: Walk; outcome: Outcome do
  rule "walk ends"
    walk[w].state = W_BUSY
  ==>
  begin
    walk[w].state := W_RESULT;
    walk[w].outcome := outcome;
  end;
endruleset;

-- Driver

ruleset abort: boolean do
  rule "driver resolves the oldest event"
    event_count > 0 & !command_full
  ==>
  begin
    command_full := true;
    command_queue := event_queue[0];
    command_slot := event_slot[0];
    command_abort := abort;
    for i := 0 to EVENT_DEPTH-1 do
      if i < EVENT_DEPTH-1 then
        event_queue[i] := event_queue[i+1];
        event_slot[i] := event_slot[i+1];
      endif;
    endfor;
    undefine event_queue[EVENT_DEPTH-1];
    undefine event_slot[EVENT_DEPTH-1];
    event_count := event_count - 1;
  end;
endruleset;

-- Reset

startstate
begin
  undefine request_queue;
  undefine request_port;
  undefine arrival;
  for i: Id do used[i] := false; endfor;
  for q: Queue do
    arrivals[q] := 0;
    undefine order[q];
    order[q].state := OPEN;
    undefine context[q];
    context[q].active := false;
    deferred[q] := false;
  endfor;
  requests_left := REQUEST_BUDGET;
  for p: Port do
    port_full[p] := false;
    undefine port_id[p];
    response_count[p] := 0;
    undefine response[p];
  endfor;
  port_turn := 0;
  for i: Stage do
    undefine stage[i];
    stage[i].valid := false;
  endfor;
  for a: Age do
    undefine recent[a];
    recent[a].valid := false;
  endfor;
  for s: Slot do
    slot_used[s] := false;
    undefine slot_id[s];
    undefine link[s];
  endfor;
  for w: Walk do
    undefine walk[w];
    walk[w].state := W_FREE;
  endfor;
  event_count := 0;
  undefine event_queue;
  undefine event_slot;
  command_full := false;
  undefine command_queue;
  undefine command_slot;
  undefine command_abort;
end;

-- Ownership

function park_lists_consistent(): boolean;
var seen: array[Slot] of boolean; s: Slot; done: boolean;
begin
  for i: Slot do seen[i] := false; endfor;
  for q: Queue do
    if order[q].state != OPEN then
      s := order[q].head;
      done := false;
      for step := 0 to NUM_SLOTS-1 do
        if !done then
          if !slot_used[s] | seen[s] then return false; endif;
          if request_queue[slot_id[s]] != q then return false; endif;
          seen[s] := true;
          if s = order[q].tail then
            done := true;
          else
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

function request_places(id: Id): 0..20;
var n: 0..20;
begin
  n := 0;
  for p: Port do
    if port_full[p] & port_id[p] = id then n := n + 1; endif;
    for i := 0 to RESPONSE_DEPTH-1 do
      if i < response_count[p] then
        if response[p][i] = id then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  for s: Slot do
    if slot_used[s] then
      if slot_id[s] = id then n := n + 1; endif;
    endif;
  endfor;
  for i: Stage do
    if stage[i].valid & stage[i].kind = OP_PORT then
      if stage[i].id = id then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "every used park slot is on exactly one list"
  park_lists_consistent();

invariant "every live request sits in exactly one place"
  forall i: Id do used[i] -> request_places(i) = 1 endforall;

invariant "walk slots belong to blocked queues at their heads"
  forall w: Walk do
    walk[w].state != W_FREE ->
      (order[walk[w].queue].state = BLOCKED
       & order[walk[w].queue].head = walk[w].head
       & !deferred[walk[w].queue]
       & forall v: Walk do
           (v != w & walk[v].state != W_FREE) -> walk[v].queue != walk[w].queue
         endforall)
  endforall;

invariant "a replay context serves only a queue in replay"
  forall q: Queue do context[q].active -> order[q].state = REPLAY endforall;

-- Drain

-- Let a drained state stand, so that a state with no enabled rule is a deadlock.
rule "every request has completed"
  forall i: Id do !used[i] endforall
==>
begin
end;
