-- sizes
const
  LINE_COUNT: 3;
  ENTRY_COUNT: 1;
  BANK_DEPTH: 2;
  FLIGHT_LIMIT: 4;

-- pipeline rules, each switchable to show the trace it removes
  R1_STALL: true;
  R2_REFUSE: true;
  ROOM_COUNTS_FLIGHT: true;

type
  line_t: scalarset(LINE_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  way_t: 0..1;
  way_find_t: -1..1;
  mesi_t: enum { I, S, E, M };
  op_t: enum { STASH, SNP_INV, SNP_DATA, SNP_CUR, ENG_RD, ENG_WR, INSTALL };
  result_t: enum { ACCEPT, DECLINE, SNOOP_I, SNOOP_S, SNOOP_E, SNOOP_M,
                   READ_HIT, MISS, WRITE_DONE, INSTALL_DONE, INSTALL_DROPPED, INSTALL_REFUSED };
  phase_t: enum { FREE, LOOKUP, WAIT, READY };
  queue_count_t: 0..BANK_DEPTH;
  queue_index_t: 0..BANK_DEPTH - 1;

  request_t: record
    op: op_t;
    line: line_t;
    dirty: boolean;
    state: mesi_t;
    entry: entry_t;
    expect: result_t;
  end;

  way_rec_t: record
    state: mesi_t;
    line: line_t;
  end;

  set_t: record
    ways: array[way_t] of way_rec_t;
    round_robin: way_t;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    seen: set_t;
    result: result_t;
  end;

  entry_rec_t: record
    phase: phase_t;
    line: line_t;
    write: boolean;
    state: mesi_t;
  end;

var
  tag: set_t;
  reference: set_t;
  request_reg: stage_t;
  queue: array[queue_index_t] of request_t;
  queue_count: queue_count_t;
  lookup: stage_t;
  write: stage_t;
  response: stage_t;
  room: boolean;
  room_install: boolean;
  entries: array[entry_t] of entry_rec_t;
  installing: array[entry_t] of boolean;

-- tag decision, shared by the pipeline and the in-order reference

function find_way(set: set_t; line: line_t): way_find_t;
begin
  for w: way_t do
    if set.ways[w].state != I then
      if set.ways[w].line = line then
        return w;
      end;
    end;
  end;
  return -1;
end;

function find_victim(set: set_t): way_find_t;
begin
  for w: way_t do
    if set.ways[w].state = I then
      return w;
    end;
  end;
  if set.ways[0].state != M & set.ways[1].state != M then
    return set.round_robin;
  end;
  for w: way_t do
    if set.ways[w].state != M then
      return w;
    end;
  end;
  if R2_REFUSE then
    return -1;
  end;
  return set.round_robin;
end;

procedure fill_way(var set: set_t; w: way_t; line: line_t; state: mesi_t);
begin
  if set.ways[w].state != I & set.ways[w].state != M then
    if set.ways[w].line != line then
      set.round_robin := 1 - w;
    end;
  end;
  set.ways[w].state := state;
  set.ways[w].line := line;
end;

function changes_state(op: op_t): boolean;
begin
  return op != ENG_RD;
end;

procedure decide(var set: set_t; request: request_t; var result: result_t);
var w: way_find_t;
begin
  w := find_way(set, request.line);
  switch request.op
  case STASH:
    if w = -1 then
      w := find_victim(set);
      if w != -1 then
        if set.ways[w].state = M then
          w := -1;
        end;
      end;
    end;
    if w = -1 then
      result := DECLINE;
    else
      fill_way(set, w, request.line, request.dirty ? M : E);
      result := ACCEPT;
    end;

  case SNP_INV, SNP_DATA, SNP_CUR:
    if w = -1 then
      result := SNOOP_I;
    else
      switch set.ways[w].state
      case S: result := SNOOP_S;
      case E: result := SNOOP_E;
      else result := SNOOP_M;
      end;
      if request.op = SNP_INV then
        undefine set.ways[w];
        set.ways[w].state := I;
      elsif request.op = SNP_DATA then
        set.ways[w].state := S;
      end;
    end;

  case ENG_RD:
    result := w = -1 ? MISS : READ_HIT;

  case ENG_WR:
    if w != -1 then
      if set.ways[w].state = E | set.ways[w].state = M then
        set.ways[w].state := M;
        result := WRITE_DONE;
      else
        result := MISS;
      end;
    else
      result := MISS;
    end;

  case INSTALL:
    if w != -1 then
      if request.dirty then
        fill_way(set, w, request.line, request.state);
        result := INSTALL_DONE;
      else
        result := INSTALL_DROPPED;
      end;
    else
      w := find_victim(set);
      if w = -1 then
        result := INSTALL_REFUSED;
      else
        fill_way(set, w, request.line, request.state);
        result := INSTALL_DONE;
      end;
    end;
  end;
end;

-- queue

function queue_others(): queue_count_t;
var count: queue_count_t;
begin
  count := 0;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].op != INSTALL then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure queue_push(request: request_t);
begin
  if queue_count = BANK_DEPTH then
    error "bank queue overflow";
  end;
  if request.op != INSTALL & queue_others() = BANK_DEPTH - 1 then
    error "request took the install slot";
  end;
  queue[queue_count] := request;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i: queue_index_t do
    if i + 1 < BANK_DEPTH then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[BANK_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure stage_clear(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

-- one clock edge

-- An entry is freed at its install's grant, and its next install waits for the result.
procedure tracker_takes(request: request_t; result: result_t);
var e: entry_t;
begin
  if request.op = INSTALL then
    e := request.entry;
    if !installing[e] then
      error "install result for an entry not installing";
    end;
    installing[e] := false;
  elsif request.op = ENG_RD | request.op = ENG_WR then
    e := request.entry;
    if entries[e].phase != LOOKUP then
      error "lookup result for an entry not in lookup";
    end;
    if result = MISS then
      entries[e].phase := WAIT;
    else
      undefine entries[e];
      entries[e].phase := FREE;
    end;
  end;
end;

procedure clock(send: boolean; sent: request_t; ready: boolean);
var writing: boolean;
    before: set_t;
    next: set_t;
    flight: 0..1;
begin
  before := tag;

  -- response register
  if response.valid & ready then
    if response.result != response.request.expect then
      error "bank answer differs from the in-order answer";
    end;
    tracker_takes(response.request, response.result);
    stage_clear(response);
  end;

  -- write stage to response
  if write.valid & !response.valid then
    response := write;
    undefine response.seen;
    stage_clear(write);
  end;

  -- lookup stage to write stage, tag write at this edge
  writing := false;
  if lookup.valid & !write.valid then
    write := lookup;
    undefine write.seen;
    next := lookup.seen;
    decide(next, lookup.request, write.result);
    if changes_state(lookup.request.op) then
      for w: way_t do
        if tag.ways[w].state = M & lookup.request.op != SNP_INV then
          if next.ways[w].state = I | next.ways[w].line != tag.ways[w].line then
            error "dirty line lost";
          end;
        end;
      end;
      tag := next;
      writing := true;
    end;
    stage_clear(lookup);
  end;

  -- tag read at this edge, sees the word before a write at the same edge
  if !lookup.valid & !(R1_STALL & writing) then
    if queue_count > 0 then
      lookup.valid := true;
      lookup.request := queue[0];
      lookup.seen := before;
      queue_pop();
    elsif request_reg.valid then
      lookup.valid := true;
      lookup.request := request_reg.request;
      lookup.seen := before;
      stage_clear(request_reg);
    end;
  end;

  -- request register to queue
  if request_reg.valid then
    queue_push(request_reg.request);
    stage_clear(request_reg);
  end;

  -- arbiter's request of this cycle
  if send then
    request_reg.valid := true;
    request_reg.request := sent;
    decide(reference, sent, request_reg.request.expect);
  end;

  -- registered room flags
  flight := request_reg.valid ? 1 : 0;
  if ROOM_COUNTS_FLIGHT then
    room := queue_count + flight + 1 <= BANK_DEPTH
            & queue_others() + (request_reg.valid & request_reg.request.op != INSTALL ? 1 : 0) + 1 <= BANK_DEPTH - 1;
    room_install := queue_count + flight + 1 <= BANK_DEPTH;
  else
    room := queue_count < BANK_DEPTH & queue_others() < BANK_DEPTH - 1;
    room_install := queue_count < BANK_DEPTH;
  end;
end;

-- start

startstate "after the sweep"
begin
  for w: way_t do
    undefine tag.ways[w];
    tag.ways[w].state := I;
  end;
  tag.round_robin := 0;
  reference := tag;
  stage_clear(request_reg);
  undefine queue;
  queue_count := 0;
  stage_clear(lookup);
  stage_clear(write);
  stage_clear(response);
  room := true;
  room_install := true;
  for e: entry_t do
    undefine entries[e];
    entries[e].phase := FREE;
    installing[e] := false;
  end;
end;

-- clock cycles, one per rule, by what the arbiter sends

function install_waiting(): boolean;
begin
  return room_install & exists e: entry_t do entries[e].phase = READY & !installing[e] end;
end;

function flight(): 0..BANK_DEPTH + 4;
begin
  return queue_count + (request_reg.valid ? 1 : 0) + (lookup.valid ? 1 : 0)
    + (write.valid ? 1 : 0) + (response.valid ? 1 : 0);
end;

ruleset ready: boolean do

  rule "cycle, nothing sent"
    true
  ==>
  var none: request_t;
  begin
    undefine none;
    clock(false, none, ready);
  end;

  ruleset e: entry_t do
    rule "cycle, install sent"
      room_install & entries[e].phase = READY & !installing[e] & flight() < FLIGHT_LIMIT
    ==>
    var request: request_t;
    begin
      undefine request;
      request.op := INSTALL;
      request.line := entries[e].line;
      request.state := entries[e].state;
      request.dirty := entries[e].write;
      request.entry := e;
      undefine entries[e];
      entries[e].phase := FREE;
      installing[e] := true;
      clock(true, request, ready);
    end;
  end;

  ruleset l: line_t do

    rule "cycle, dirty stash sent"
      room & !install_waiting() & flight() < FLIGHT_LIMIT
    ==>
    var request: request_t;
    begin
      undefine request;
      request.op := STASH;
      request.line := l;
      request.dirty := true;
      clock(true, request, ready);
    end;

    ruleset op: op_t do
      rule "cycle, snoop sent"
        (op = SNP_INV | op = SNP_DATA) & room & !install_waiting() & flight() < FLIGHT_LIMIT
      ==>
      var request: request_t;
      begin
        undefine request;
        request.op := op;
        request.line := l;
        clock(true, request, ready);
      end;
    end;

    ruleset e: entry_t do
      ruleset writes: boolean do
        rule "cycle, engine request sent"
          room & !install_waiting() & entries[e].phase = FREE & flight() < FLIGHT_LIMIT
        ==>
        var request: request_t;
        begin
          undefine request;
          request.op := writes ? ENG_WR : ENG_RD;
          request.line := l;
          request.entry := e;
          entries[e].phase := LOOKUP;
          entries[e].line := l;
          entries[e].write := writes;
          clock(true, request, ready);
        end;
      end;
    end;

  end;
end;

-- host answers a miss

ruleset e: entry_t do
  ruleset state: mesi_t do
    rule "GO and fill complete"
      entries[e].phase = WAIT
      & (entries[e].write -> state = M)
      & (!entries[e].write -> (state = S | state = E))
    ==>
    begin
      entries[e].phase := READY;
      entries[e].state := state;
    end;
  end;
end;

-- properties

invariant "lookup decides on the word it will overwrite"
  lookup.valid -> lookup.seen = tag;

invariant "one way per line"
  (tag.ways[0].state != I & tag.ways[1].state != I) -> tag.ways[0].line != tag.ways[1].line;

liveness "every request and install completes"
  !request_reg.valid & queue_count = 0 & !lookup.valid & !write.valid & !response.valid
  & forall e: entry_t do entries[e].phase = FREE & !installing[e] end;
