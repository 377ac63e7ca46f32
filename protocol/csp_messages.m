-- sizes
const
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 2;
  INGRESS_DEPTH: 1;
  BANK_DEPTH: 2;
  MEMWR_DEPTH: 2;
  D2H_RSP_DEPTH: 1;
  D2H_DATA_DEPTH: 1;
  WRITE_LIMIT: 1;
  OPERATION_LIMIT: 6;

-- block rules, each switchable to show the trace it removes
  ENG_MATCH: true;
  MEMWR_HOLD: true;
  PREFETCH_DROP: true;
  PREFETCH_MATCH: true;
  SNOOP_BY_PROGRESS: true;
  SNOOP_LINE_KEPT: true;
  CREDIT_AFTER_BLOCK: true;
  RETURN_SLOT: true;
  MEMWR_ORDER: true;
  ENTRY_BEFORE_BANK: true;
  STASH_MATCH: true;

-- host link and merge rules
  SNOOP_BEHIND_GO: true;
  MERGE_BOTH: true;
  OWNER_READ_GO_I: true;
  HOST_GRANTS_E: false;
  HOST_WAITS_PER_LINE: true;
  ENGINE_STALLS: false;

type
  line_t: scalarset(LINE_COUNT);
  entry_t: scalarset(ENTRY_COUNT);
  way_t: 1..WAY_COUNT;
  way_find_t: 0..WAY_COUNT;
  version_t: 0..WRITE_LIMIT;
  mesi_t: enum { I, S, E, M };
  dir_t: enum { DEV_I, DEV_S, DEV_OWN };
  op_t: enum { STASH, PREFETCH, SNP_INV, SNP_DATA, SNP_CUR, ENG_RD, ENG_WR, INSTALL };
  busy_t: enum { IDLE, STASHING, SNOOPING };
  phase_t: enum { FREE, LOOKUP, ISSUE, WAIT };
  flight_phase_t: enum { NONE, INSTALLING, WRITING };
  origin_t: enum { FROM_ENG_RD, FROM_ENG_WR, FROM_PREFETCH };
  rsp_t: enum { ACCEPT, DECLINE, SNOOP_RSP };
  engine_phase_t: enum { ENG_IDLE, ENG_PENDING, ENG_BANK, ENG_TRACKER };

  ingress_count_t: 0..INGRESS_DEPTH;
  ingress_index_t: 0..INGRESS_DEPTH - 1;
  queue_count_t: 0..BANK_DEPTH;
  queue_index_t: 0..BANK_DEPTH - 1;
  memwr_index_t: 0..MEMWR_DEPTH - 1;
  d2h_rsp_count_t: 0..D2H_RSP_DEPTH;
  d2h_rsp_index_t: 0..D2H_RSP_DEPTH - 1;
  d2h_data_count_t: 0..D2H_DATA_DEPTH;
  d2h_data_index_t: 0..D2H_DATA_DEPTH - 1;
  holder_count_t: 0..WAY_COUNT + 2 * ENTRY_COUNT;

  request_t: record
    op: op_t;
    line: line_t;
    dirty: boolean;
    version: version_t;
    entry: entry_t;
    state: mesi_t;
  end;

  way_rec_t: record
    state: mesi_t;
    line: line_t;
    version: version_t;
  end;

  entry_rec_t: record
    phase: phase_t;
    origin: origin_t;
    line: line_t;
    requested: boolean;
    have_go: boolean;
    have_data: boolean;
    version: version_t;
    install: mesi_t;
  end;

  -- an install granted to the bank, followed beside its freed entry
  flight_rec_t: record
    phase: flight_phase_t;
    write: boolean;
    line: line_t;
    version: version_t;
  end;

  memwr_rec_t: record
    valid: boolean;
    line: line_t;
    version: version_t;
    from_entry: boolean;
    entry: entry_t;
    behind: boolean;
  end;

  snoop_rec_t: record
    busy: boolean;
    op: op_t;
    line: line_t;
    bank_done: boolean;
    bank_state: mesi_t;
    bank_version: version_t;
    waiting: array[entry_t] of boolean;
    buffer: boolean;
    buffer_state: mesi_t;
    buffer_version: version_t;
  end;

  d2h_rsp_rec_t: record
    kind: rsp_t;
    line: line_t;
    state: mesi_t;
    fwd: boolean;
  end;

  d2h_data_rec_t: record
    line: line_t;
    version: version_t;
  end;

  engine_rec_t: record
    phase: engine_phase_t;
    write: boolean;
    line: line_t;
    entry: entry_t;
  end;

var
  block_reset: boolean;
  host_credit_sent: boolean;
  d2h_credit: boolean;

  ingress: array[ingress_index_t] of request_t;
  ingress_count: ingress_count_t;
  queue: array[queue_index_t] of request_t;
  queue_count: queue_count_t;
  ways: array[way_t] of way_rec_t;

  entries: array[entry_t] of entry_rec_t;
  flights: array[entry_t] of flight_rec_t;
  go_flight: array[entry_t] of boolean;
  go_state: array[entry_t] of mesi_t;
  fill_flight: array[entry_t] of boolean;
  fill_version: array[entry_t] of version_t;

  snoop: snoop_rec_t;
  memwr: array[memwr_index_t] of memwr_rec_t;
  d2h_rsp: array[d2h_rsp_index_t] of d2h_rsp_rec_t;
  d2h_rsp_count: d2h_rsp_count_t;
  d2h_data: array[d2h_data_index_t] of d2h_data_rec_t;
  d2h_data_count: d2h_data_count_t;

  engine: engine_rec_t;
  return_full: boolean;
  engine_seen: array[line_t] of version_t;

  host_mem: array[line_t] of version_t;
  host_dir: array[line_t] of dir_t;
  host_busy: array[line_t] of busy_t;
  host_snoop_op: array[line_t] of op_t;
  host_snoop_floor: array[line_t] of version_t;
  latest: array[line_t] of version_t;
  operations: 0..OPERATION_LIMIT;

-- queues

procedure ingress_push(request: request_t);
begin
  ingress[ingress_count] := request;
  ingress_count := ingress_count + 1;
end;

procedure ingress_pop();
begin
  for i: ingress_index_t do
    if i + 1 < INGRESS_DEPTH then
      ingress[i] := ingress[i + 1];
    end;
  end;
  undefine ingress[INGRESS_DEPTH - 1];
  ingress_count := ingress_count - 1;
end;

function ingress_stashes(): ingress_count_t;
var count: ingress_count_t;
begin
  count := 0;
  for i := 0 to INGRESS_DEPTH - 1 do
    if i < ingress_count then
      if ingress[i].op = STASH then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function queue_others(): queue_count_t;
var count: queue_count_t;
begin
  count := 0;
  for i := 0 to BANK_DEPTH - 1 do
    if i < queue_count then
      if queue[i].op != INSTALL then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function queue_room(): boolean;
begin
  return queue_count < BANK_DEPTH & queue_others() < BANK_DEPTH - 1;
end;

function queue_room_install(): boolean;
begin
  return queue_count < BANK_DEPTH;
end;

procedure queue_push(request: request_t);
begin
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

function d2h_rsp_room(): boolean;
begin
  return d2h_credit & d2h_rsp_count < D2H_RSP_DEPTH;
end;

function d2h_data_room(): boolean;
begin
  return d2h_credit & d2h_data_count < D2H_DATA_DEPTH;
end;

procedure d2h_rsp_push(kind: rsp_t; line: line_t; state: mesi_t; fwd: boolean);
begin
  d2h_rsp[d2h_rsp_count].kind := kind;
  d2h_rsp[d2h_rsp_count].line := line;
  if kind = SNOOP_RSP then
    d2h_rsp[d2h_rsp_count].state := state;
    d2h_rsp[d2h_rsp_count].fwd := fwd;
  end;
  d2h_rsp_count := d2h_rsp_count + 1;
end;

procedure d2h_rsp_pop();
begin
  for i: d2h_rsp_index_t do
    if i + 1 < D2H_RSP_DEPTH then
      d2h_rsp[i] := d2h_rsp[i + 1];
    end;
  end;
  undefine d2h_rsp[D2H_RSP_DEPTH - 1];
  d2h_rsp_count := d2h_rsp_count - 1;
end;

procedure d2h_data_push(line: line_t; version: version_t);
begin
  d2h_data[d2h_data_count].line := line;
  d2h_data[d2h_data_count].version := version;
  d2h_data_count := d2h_data_count + 1;
end;

procedure d2h_data_pop();
begin
  for i: d2h_data_index_t do
    if i + 1 < D2H_DATA_DEPTH then
      d2h_data[i] := d2h_data[i + 1];
    end;
  end;
  undefine d2h_data[D2H_DATA_DEPTH - 1];
  d2h_data_count := d2h_data_count - 1;
end;

-- memory write table

function memwr_free(): boolean;
begin
  return exists i: memwr_index_t do !memwr[i].valid end;
end;

function memwr_holds(line: line_t): boolean;
begin
  return exists i: memwr_index_t do memwr[i].valid & memwr[i].line = line end;
end;

function memwr_add(line: line_t; version: version_t): memwr_index_t;
var placed: boolean;
    slot: memwr_index_t;
    behind: boolean;
begin
  placed := false;
  behind := memwr_holds(line);
  for i: memwr_index_t do
    if !placed & !memwr[i].valid then
      memwr[i].valid := true;
      memwr[i].line := line;
      memwr[i].version := version;
      memwr[i].from_entry := false;
      memwr[i].behind := behind;
      slot := i;
      placed := true;
    end;
  end;
  assert placed "memory write buffer overflow";
  return slot;
end;

-- a stash of the line still in the ingress or the bank queue, behind a request being served
function stash_behind(line: line_t; version: version_t): boolean;
begin
  for i: ingress_index_t do
    if i < ingress_count then
      if ingress[i].op = STASH & ingress[i].line = line & ingress[i].version = version then return true; end;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].op = STASH & queue[i].line = line & queue[i].version = version then return true; end;
    end;
  end;
  return false;
end;

-- bank tag state

function find_way(line: line_t): way_find_t;
var found: way_find_t;
begin
  found := 0;
  for w: way_t do
    if found = 0 & ways[w].state != I then
      if ways[w].line = line then
        found := w;
      end;
    end;
  end;
  return found;
end;

function find_victim(): way_find_t;
var found: way_find_t;
begin
  found := 0;
  for w: way_t do
    if found = 0 & ways[w].state = I then
      found := w;
    end;
  end;
  for w: way_t do
    if found = 0 & (ways[w].state = S | ways[w].state = E) then
      found := w;
    end;
  end;
  return found;
end;

procedure way_write(w: way_t; line: line_t; state: mesi_t; version: version_t);
begin
  ways[w].state := state;
  ways[w].line := line;
  ways[w].version := version;
end;

procedure way_clear(w: way_t);
begin
  undefine ways[w];
  ways[w].state := I;
end;

-- tracker entries

procedure entry_free(e: entry_t);
begin
  undefine entries[e];
  entries[e].phase := FREE;
  if snoop.busy then
    snoop.waiting[e] := false;
  end;
end;

function entry_live(e: entry_t; line: line_t): boolean;
begin
  if entries[e].phase = FREE then
    return false;
  end;
  return entries[e].line = line;
end;

function line_has_entry(line: line_t): boolean;
begin
  return exists e: entry_t do entry_live(e, line) end;
end;

function max_state(a: mesi_t; b: mesi_t): mesi_t;
begin
  if a = M | b = M then return M; end;
  if a = E | b = E then return E; end;
  if a = S | b = S then return S; end;
  return I;
end;

-- engine write completion and read return

procedure engine_write_done(e: entry_t; line: line_t; version: version_t);
begin
  assert engine.phase = ENG_TRACKER & engine.write & engine.entry = e "write completion without a write";
  engine_seen[line] := version;
  undefine engine;
  engine.phase := ENG_IDLE;
end;

procedure flight_done(e: entry_t);
begin
  if flights[e].write then
    engine_write_done(e, flights[e].line, flights[e].version);
  end;
  undefine flights[e];
  flights[e].phase := NONE;
end;

procedure engine_read_return(line: line_t; version: version_t);
begin
  assert !return_full "engine return slot overrun";
  assert version >= engine_seen[line] "engine read goes back to an older version";
  engine_seen[line] := version;
  return_full := true;
  undefine engine;
  engine.phase := ENG_IDLE;
end;

-- a forwarded bank answer held in its bank until the snoop's buffer answer
function snoop_holds_bank(): boolean;
begin
  return snoop.busy & snoop.bank_done & snoop.bank_state = M
    & exists e: entry_t do snoop.waiting[e] end;
end;

-- snoop answer from the transient buffer

procedure buffer_answer(e: entry_t);
var state: mesi_t;
begin
  if entries[e].have_go then
    state := entries[e].install;
  else
    state := I;
  end;
  if state = M & entries[e].have_data then
    if snoop.buffer & snoop.buffer_state = M then
      error "two buffer entries answer M";
    end;
    snoop.buffer_version := entries[e].version;
  end;
  if snoop.buffer then
    snoop.buffer_state := max_state(snoop.buffer_state, state);
  else
    snoop.buffer_state := state;
  end;
  snoop.buffer := true;

  switch snoop.op
  case SNP_INV:
    entries[e].install := I;
  case SNP_DATA:
    if isundefined(entries[e].install) then
      entries[e].install := S;
    elsif entries[e].install != I then
      entries[e].install := S;
    end;
  else
  end;
end;

procedure snoop_match();
begin
  for e: entry_t do
    snoop.waiting[e] := false;
    if entry_live(e, snoop.line) then
      if SNOOP_BY_PROGRESS then
        if entries[e].phase = LOOKUP | !entries[e].have_go then
        elsif !entries[e].have_data then
          snoop.waiting[e] := true;
        else
          buffer_answer(e);
        end;
      else
        buffer_answer(e);
      end;
    end;
  end;
end;

-- properties

function dirty_holders(line: line_t): holder_count_t;
var count: holder_count_t;
begin
  count := 0;
  for w: way_t do
    if ways[w].state = E | ways[w].state = M then
      if ways[w].line = line then
        count := count + 1;
      end;
    end;
  end;
  for e: entry_t do
    if entry_live(e, line) then
      if entries[e].have_go & (entries[e].install = E | entries[e].install = M) then
        count := count + 1;
      end;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].op = INSTALL & queue[i].line = line & (queue[i].state = E | queue[i].state = M) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function device_holds(line: line_t): boolean;
begin
  if find_way(line) != 0 then
    return true;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].op = INSTALL & queue[i].line = line & queue[i].state != I then
        return true;
      end;
    end;
  end;
  for e: entry_t do
    if entry_live(e, line) then
      if entries[e].have_go & entries[e].install != I then
        return true;
      end;
    end;
  end;
  return false;
end;

function newest_held(line: line_t): boolean;
begin
  if host_mem[line] = latest[line] then return true; end;
  for w: way_t do
    if ways[w].state != I then
      if ways[w].line = line & ways[w].version = latest[line] then return true; end;
    end;
  end;
  for i: ingress_index_t do
    if i < ingress_count then
      if ingress[i].op = STASH then
        if ingress[i].line = line & ingress[i].version = latest[line] then return true; end;
      end;
    end;
  end;
  for i: queue_index_t do
    if i < queue_count then
      if queue[i].op = STASH | queue[i].op = INSTALL then
        if queue[i].line = line & queue[i].version = latest[line] then return true; end;
      end;
    end;
  end;
  for e: entry_t do
    if entry_live(e, line) then
      if !isundefined(entries[e].version) then
        if entries[e].version = latest[line] then return true; end;
      end;
    end;
  end;
  for i: memwr_index_t do
    if memwr[i].valid then
      if memwr[i].line = line & memwr[i].version = latest[line] then return true; end;
    end;
  end;
  for i: d2h_data_index_t do
    if i < d2h_data_count then
      if d2h_data[i].line = line & d2h_data[i].version = latest[line] then return true; end;
    end;
  end;
  if snoop.busy then
    if snoop.line = line then
      if !isundefined(snoop.bank_version) then
        if snoop.bank_version = latest[line] then return true; end;
      end;
      if !isundefined(snoop.buffer_version) then
        if snoop.buffer_version = latest[line] then return true; end;
      end;
    end;
  end;
  return false;
end;

function quiet(): boolean;
begin
  return ingress_count = 0 & queue_count = 0 & !snoop.busy
    & d2h_rsp_count = 0 & d2h_data_count = 0
    & (forall e: entry_t do entries[e].phase = FREE & flights[e].phase = NONE & !go_flight[e] & !fill_flight[e] end)
    & (forall i: memwr_index_t do !memwr[i].valid end)
    & (forall l: line_t do host_busy[l] = IDLE end);
end;

-- start

startstate "reset"
begin
  block_reset := true;
  host_credit_sent := false;
  d2h_credit := false;

  undefine ingress;
  ingress_count := 0;
  undefine queue;
  queue_count := 0;
  for w: way_t do
    way_clear(w);
  end;

  undefine snoop;
  snoop.busy := false;
  for e: entry_t do
    entry_free(e);
    undefine flights[e];
    flights[e].phase := NONE;
    go_flight[e] := false;
    fill_flight[e] := false;
  end;
  undefine fill_version;
  undefine go_state;

  for i: memwr_index_t do
    undefine memwr[i];
    memwr[i].valid := false;
  end;
  undefine d2h_rsp;
  d2h_rsp_count := 0;
  undefine d2h_data;
  d2h_data_count := 0;

  undefine engine;
  engine.phase := ENG_IDLE;
  return_full := false;

  undefine host_snoop_op;
  undefine host_snoop_floor;
  for l: line_t do
    engine_seen[l] := 0;
    host_mem[l] := 0;
    host_dir[l] := DEV_I;
    host_busy[l] := IDLE;
    latest[l] := 0;
  end;
  operations := 0;
end;

-- reset release and credits

rule "sweep done, block credits out"
  block_reset
==>
begin
  block_reset := false;
end;

rule "host returns its initial d2h credits"
  !host_credit_sent & (!CREDIT_AFTER_BLOCK | !block_reset)
==>
begin
  host_credit_sent := true;
  d2h_credit := !block_reset;
end;

-- host

ruleset l: line_t do

  rule "host writes the line"
    operations < OPERATION_LIMIT & !block_reset & host_dir[l] = DEV_I & host_busy[l] = IDLE
    & latest[l] + (engine.phase != ENG_IDLE & engine.write & engine.line = l ? 1 : 0) < WRITE_LIMIT
  ==>
  begin
    operations := operations + 1;
    assert host_mem[l] = latest[l] "host writes over stale memory";
    latest[l] := latest[l] + 1;
    host_mem[l] := latest[l];
  end;

  ruleset dirty: boolean do
    -- a clean stash carries memory's line, so only a dirty one is sent while the block owns the line
    rule "host stashes"
      operations < OPERATION_LIMIT & !block_reset & host_busy[l] = IDLE & ingress_count < INGRESS_DEPTH
      & (host_dir[l] != DEV_OWN | dirty)
      & (dirty -> latest[l] + (engine.phase != ENG_IDLE & engine.write & engine.line = l ? 1 : 0) < WRITE_LIMIT)
    ==>
    var request: request_t;
    begin
      operations := operations + 1;
      undefine request;
      request.op := STASH;
      request.line := l;
      request.dirty := dirty;
      if dirty then
        latest[l] := latest[l] + 1;
        request.version := latest[l];
      else
        request.version := host_mem[l];
      end;
      ingress_push(request);
      host_dir[l] := DEV_OWN;
      host_busy[l] := STASHING;
    end;
  end;

  rule "host sends prefetch"
    operations < OPERATION_LIMIT & !block_reset & host_dir[l] != DEV_OWN & ingress_count < INGRESS_DEPTH
  ==>
  var request: request_t;
  begin
    operations := operations + 1;
    undefine request;
    request.op := PREFETCH;
    request.line := l;
    ingress_push(request);
  end;

  ruleset op: op_t do
    rule "host snoops"
      (op = SNP_INV | op = SNP_DATA | op = SNP_CUR)
      & operations < OPERATION_LIMIT & !block_reset & host_dir[l] != DEV_I & host_busy[l] = IDLE & ingress_count < INGRESS_DEPTH
    ==>
    var request: request_t;
    begin
      operations := operations + 1;
      undefine request;
      request.op := op;
      request.line := l;
      ingress_push(request);
      host_busy[l] := SNOOPING;
      host_snoop_op[l] := op;
      host_snoop_floor[l] := latest[l];
    end;
  end;

end;

rule "host takes a d2h response"
  d2h_rsp_count > 0
  & ((d2h_rsp[0].kind = SNOOP_RSP) -> (d2h_rsp[0].fwd -> d2h_data_count > 0))
==>
var line: line_t;
    version: version_t;
begin
  line := d2h_rsp[0].line;
  switch d2h_rsp[0].kind
  case ACCEPT, DECLINE:
    if host_busy[line] != STASHING then
      error "stash response without a stash";
    end;
    host_busy[line] := IDLE;
    d2h_rsp_pop();

  case SNOOP_RSP:
    if host_busy[line] != SNOOPING then
      error "snoop response without a snoop";
    end;
    if d2h_rsp[0].fwd then
      if d2h_data[0].line != line then
        error "snoop data for another line";
      end;
      version := d2h_data[0].version;
      assert version >= host_snoop_floor[line] "forwarded line older than the snoop";
      assert version >= host_mem[line] "forwarded line older than memory";
      host_mem[line] := version;
      d2h_data_pop();
    else
      assert host_mem[line] >= host_snoop_floor[line] "snoop answered without data while memory is stale";
    end;

    switch host_snoop_op[line]
    case SNP_INV:
      host_dir[line] := DEV_I;
    case SNP_DATA:
      if d2h_rsp[0].state = I then
        host_dir[line] := DEV_I;
      else
        host_dir[line] := DEV_S;
      end;
    else
      switch d2h_rsp[0].state
      case I:
        host_dir[line] := DEV_I;
      case S:
        host_dir[line] := DEV_S;
      else
      end;
    end;
    host_busy[line] := IDLE;
    undefine host_snoop_op[line];
    undefine host_snoop_floor[line];
    d2h_rsp_pop();
  end;
end;

ruleset e: entry_t do

  ruleset grant: mesi_t do
    rule "host grants an upgrade"
      entries[e].phase != FREE & entries[e].requested
      & (!HOST_WAITS_PER_LINE | host_busy[entries[e].line] = IDLE)
      & (entries[e].origin = FROM_ENG_WR -> grant = M)
      & (entries[e].origin != FROM_ENG_WR & OWNER_READ_GO_I & host_dir[entries[e].line] = DEV_OWN -> grant = I)
      & (entries[e].origin != FROM_ENG_WR & !(OWNER_READ_GO_I & host_dir[entries[e].line] = DEV_OWN)
         -> (grant = S | (HOST_GRANTS_E & grant = E & host_dir[entries[e].line] = DEV_I)))
    ==>
    var line: line_t;
    begin
      line := entries[e].line;
      entries[e].requested := false;
      go_flight[e] := true;
      go_state[e] := grant;
      if entries[e].origin != FROM_ENG_WR then
        fill_flight[e] := true;
        fill_version[e] := host_mem[line];
      end;
      if grant = S & host_dir[line] = DEV_I then
        host_dir[line] := DEV_S;
      elsif grant = E | grant = M then
        host_dir[line] := DEV_OWN;
      end;
    end;
  end;

  rule "GO arrives"
    go_flight[e]
  ==>
  var line: line_t;
  begin
    if entries[e].phase != WAIT then
      error "GO for an entry not waiting";
    end;
    if entries[e].requested | entries[e].have_go then
      error "GO not expected";
    end;
    line := entries[e].line;
    entries[e].have_go := true;
    if isundefined(entries[e].install) then
      entries[e].install := go_state[e];
    end;
    if entries[e].origin = FROM_ENG_WR then
      assert go_state[e] = M "engine write granted without ownership";
      latest[line] := latest[line] + 1;
      entries[e].version := latest[line];
    end;
    go_flight[e] := false;
    undefine go_state[e];
  end;

  -- a fill takes a data credit, and every stash in the ingress holds one
  rule "fill arrives"
    fill_flight[e] & ingress_stashes() < INGRESS_DEPTH
    & ((!RETURN_SLOT & entries[e].phase != FREE) -> (entries[e].origin = FROM_ENG_RD -> !return_full))
  ==>
  var line: line_t;
  begin
    if entries[e].phase != WAIT | entries[e].origin = FROM_ENG_WR then
      error "fill for an entry not waiting";
    end;
    if entries[e].requested | entries[e].have_data then
      error "fill not expected";
    end;
    line := entries[e].line;
    entries[e].have_data := true;
    entries[e].version := fill_version[e];
    fill_flight[e] := false;
    undefine fill_version[e];
    if entries[e].origin = FROM_ENG_RD then
      assert engine.phase = ENG_TRACKER & !engine.write & engine.entry = e "fill for a read nobody waits for";
      engine_read_return(line, entries[e].version);
    end;
    if snoop.busy then
      if snoop.waiting[e] & entries[e].have_go then
        buffer_answer(e);
        snoop.waiting[e] := false;
      end;
    end;
  end;

  rule "tracker issues the upgrade"
    entries[e].phase = ISSUE & d2h_credit
    & (MEMWR_HOLD -> !memwr_holds(entries[e].line))
  ==>
  begin
    entries[e].phase := WAIT;
    entries[e].requested := true;
  end;

  rule "tracker sends the install"
    entries[e].phase = WAIT & entries[e].have_go & entries[e].have_data
    & entries[e].install != I & queue_room_install() & flights[e].phase = NONE
  ==>
  var request: request_t;
  begin
    undefine request;
    request.op := INSTALL;
    request.line := entries[e].line;
    request.version := entries[e].version;
    request.entry := e;
    request.state := entries[e].install;
    request.dirty := entries[e].origin = FROM_ENG_WR;
    queue_push(request);
    flights[e].phase := INSTALLING;
    flights[e].write := entries[e].origin = FROM_ENG_WR;
    flights[e].line := entries[e].line;
    flights[e].version := entries[e].version;
    entry_free(e);
  end;

  rule "entry completes without install"
    entries[e].phase = WAIT & entries[e].have_go & entries[e].have_data & entries[e].install = I
  ==>
  begin
    if entries[e].origin = FROM_ENG_WR then
      engine_write_done(e, entries[e].line, entries[e].version);
    end;
    entry_free(e);
  end;

end;

-- memory write

ruleset i: memwr_index_t do
  rule "memory write lands, B returns"
    memwr[i].valid
    & (MEMWR_ORDER & memwr[i].behind
       -> !exists j: memwr_index_t do j != i & memwr[j].valid & memwr[j].line = memwr[i].line end)
  ==>
  var line: line_t;
      e: entry_t;
  begin
    line := memwr[i].line;
    assert memwr[i].version >= host_mem[line] "memory write goes back to an older version";
    host_mem[line] := memwr[i].version;
    if memwr[i].from_entry then
      e := memwr[i].entry;
      assert flights[e].phase = WRITING "B for an entry not writing";
      flight_done(e);
    end;
    undefine memwr[i];
    memwr[i].valid := false;
    for j: memwr_index_t do
      if memwr[j].valid then
        if memwr[j].line = line then
          memwr[j].behind := false;
        end;
      end;
    end;
  end;
end;

-- ingress head

-- The tracker compares the stash as it enters the bank. A read's entry whose upgrade has left drops
-- its install (the host grants a read-shared S, never M), and so does a write's entry with its GO.
rule "ingress sends a stash to the bank"
  ingress_count > 0 & ingress[0].op = STASH & queue_room()
==>
begin
  if STASH_MATCH then
    for e: entry_t do
      if entry_live(e, ingress[0].line) & entries[e].phase = WAIT then
        if entries[e].origin != FROM_ENG_WR | entries[e].have_go then
          entries[e].install := I;
        end;
      end;
    end;
  end;
  queue_push(ingress[0]);
  ingress_pop();
end;

ruleset e: entry_t do
  rule "ingress sends a prefetch with an entry"
    ingress_count > 0 & ingress[0].op = PREFETCH & queue_room() & entries[e].phase = FREE
    & (PREFETCH_MATCH -> !line_has_entry(ingress[0].line))
  ==>
  var request: request_t;
  begin
    request := ingress[0];
    request.entry := e;
    entries[e].phase := LOOKUP;
    entries[e].origin := FROM_PREFETCH;
    entries[e].line := request.line;
    entries[e].requested := false;
    entries[e].have_go := false;
    entries[e].have_data := false;
    queue_push(request);
    ingress_pop();
  end;
end;

rule "ingress drops a prefetch"
  ingress_count > 0 & ingress[0].op = PREFETCH
  & ((PREFETCH_DROP & forall e: entry_t do entries[e].phase != FREE end)
     | (PREFETCH_MATCH & line_has_entry(ingress[0].line)))
==>
begin
  ingress_pop();
end;

rule "ingress sends a snoop"
  ingress_count > 0
  & (ingress[0].op = SNP_INV | ingress[0].op = SNP_DATA | ingress[0].op = SNP_CUR)
  & !snoop.busy & queue_room()
  & (SNOOP_BEHIND_GO -> forall e: entry_t do !go_flight[e] | entries[e].line != ingress[0].line end)
==>
begin
  snoop.busy := true;
  snoop.op := ingress[0].op;
  snoop.line := ingress[0].line;
  snoop.bank_done := false;
  snoop.buffer := false;
  snoop_match();
  queue_push(ingress[0]);
  ingress_pop();
end;

-- engine

ruleset l: line_t do
  ruleset write: boolean do
    rule "engine issues"
      operations < OPERATION_LIMIT & !block_reset & engine.phase = ENG_IDLE
      & (write -> latest[l] < WRITE_LIMIT)
    ==>
    begin
      operations := operations + 1;
      engine.phase := ENG_PENDING;
      engine.write := write;
      engine.line := l;
    end;
  end;
end;

ruleset e: entry_t do
  rule "engine request enters the bank"
    ENTRY_BEFORE_BANK & engine.phase = ENG_PENDING & entries[e].phase = FREE & queue_room()
    & (ENG_MATCH -> !line_has_entry(engine.line))
    & (RETURN_SLOT -> (engine.write | !return_full))
  ==>
  var request: request_t;
  begin
    undefine request;
    request.line := engine.line;
    request.entry := e;
    entries[e].phase := LOOKUP;
    entries[e].line := engine.line;
    entries[e].requested := false;
    entries[e].have_go := false;
    entries[e].have_data := false;
    if engine.write then
      request.op := ENG_WR;
      entries[e].origin := FROM_ENG_WR;
    else
      request.op := ENG_RD;
      entries[e].origin := FROM_ENG_RD;
    end;
    queue_push(request);
    engine.phase := ENG_BANK;
    engine.entry := e;
  end;
end;

rule "engine request enters the bank without an entry"
  !ENTRY_BEFORE_BANK & engine.phase = ENG_PENDING & queue_room()
  & (ENG_MATCH -> !line_has_entry(engine.line))
  & (RETURN_SLOT -> (engine.write | !return_full))
==>
var request: request_t;
begin
  undefine request;
  request.line := engine.line;
  request.op := engine.write ? ENG_WR : ENG_RD;
  queue_push(request);
  engine.phase := ENG_BANK;
end;

function engine_misses(request: request_t): boolean;
var w: way_find_t;
begin
  w := find_way(request.line);
  if w = 0 then
    return true;
  end;
  return request.op = ENG_WR & ways[w].state = S;
end;

rule "engine takes its response"
  return_full & !ENGINE_STALLS
==>
begin
  return_full := false;
end;

-- bank

rule "bank serves its queue head"
  queue_count > 0
  & (!SNOOP_LINE_KEPT -> !snoop_holds_bank())
  & (queue[0].op = STASH -> d2h_rsp_room()
       & (find_way(queue[0].line) = 0 & find_victim() = 0 -> memwr_free()))
  & (queue[0].op = ENG_RD -> (find_way(queue[0].line) != 0 -> !return_full))
  & (queue[0].op = INSTALL -> (find_way(queue[0].line) = 0 & find_victim() = 0 & queue[0].state = M -> memwr_free()))
  & ((queue[0].op = ENG_RD | queue[0].op = ENG_WR) & isundefined(queue[0].entry)
     -> (engine_misses(queue[0]) -> exists f: entry_t do entries[f].phase = FREE end))
==>
var request: request_t;
    w: way_find_t;
    e: entry_t;
    line: line_t;
    slot: memwr_index_t;
begin
  request := queue[0];
  line := request.line;
  w := find_way(line);
  queue_pop();

  -- late allocation, only when entries are not taken ahead of the bank
  if (request.op = ENG_RD | request.op = ENG_WR) & isundefined(request.entry) then
    if engine_misses(request) then
      for f: entry_t do
        if isundefined(request.entry) & entries[f].phase = FREE then
          request.entry := f;
          entries[f].phase := LOOKUP;
          entries[f].line := line;
          entries[f].requested := false;
          entries[f].have_go := false;
          entries[f].have_data := false;
          entries[f].origin := request.op = ENG_WR ? FROM_ENG_WR : FROM_ENG_RD;
        end;
      end;
    end;
    if !isundefined(request.entry) then
      engine.entry := request.entry;
    end;
  end;

  switch request.op
  case STASH:
    if w = 0 then
      w := find_victim();
    end;
    if w != 0 then
      way_write(w, line, request.dirty ? M : E, request.version);
      d2h_rsp_push(ACCEPT, line, I, false);
    else
      d2h_rsp_push(DECLINE, line, I, false);
      slot := memwr_add(line, request.version);
    end;

  case PREFETCH:
    e := request.entry;
    if w != 0 then
      entry_free(e);
    else
      entries[e].phase := ISSUE;
    end;

  case SNP_INV, SNP_DATA, SNP_CUR:
    assert snoop.busy & snoop.line = line & !snoop.bank_done "snoop lookup without its slot";
    snoop.bank_done := true;
    if w = 0 then
      snoop.bank_state := I;
    else
      snoop.bank_state := ways[w].state;
      if ways[w].state = M then
        snoop.bank_version := ways[w].version;
      end;
      switch request.op
      case SNP_INV:
        way_clear(w);
      case SNP_DATA:
        ways[w].state := S;
      else
      end;
    end;

  case ENG_RD:
    if !isundefined(request.entry) then
      e := request.entry;
    end;
    assert engine.phase = ENG_BANK "engine read nobody waits for";
    if w != 0 then
      assert ways[w].version = latest[line] | stash_behind(line, latest[line]) "engine read hits a stale copy";
      engine_read_return(line, ways[w].version);
      if !isundefined(e) then
        entry_free(e);
      end;
    else
      entries[e].phase := ISSUE;
      engine.phase := ENG_TRACKER;
    end;

  case ENG_WR:
    if !isundefined(request.entry) then
      e := request.entry;
    end;
    assert engine.phase = ENG_BANK "engine write nobody waits for";
    if w != 0 & (ways[w].state = E | ways[w].state = M) then
      latest[line] := latest[line] + 1;
      ways[w].state := M;
      ways[w].version := latest[line];
      engine_seen[line] := latest[line];
      undefine engine;
      engine.phase := ENG_IDLE;
      if !isundefined(e) then
        entry_free(e);
      end;
    else
      entries[e].phase := ISSUE;
      entries[e].have_data := true;
      engine.phase := ENG_TRACKER;
    end;

  case INSTALL:
    e := request.entry;
    assert flights[e].phase = INSTALLING "install result for an entry not installing";
    if w != 0 then
      if request.dirty then
        way_write(w, line, request.state, request.version);
      end;
      flight_done(e);
    else
      w := find_victim();
      if w != 0 then
        way_write(w, line, request.state, request.version);
        flight_done(e);
      elsif request.state = M then
        flights[e].phase := WRITING;
        slot := memwr_add(line, request.version);
        memwr[slot].from_entry := true;
        memwr[slot].entry := e;
      else
        flight_done(e);
      end;
    end;
  end;
end;

-- snoop merge and response

rule "snoop response leaves"
  snoop.busy & snoop.bank_done
  & (forall e: entry_t do !snoop.waiting[e] end)
  & (MEMWR_HOLD -> !memwr_holds(snoop.line))
  & d2h_rsp_room() & d2h_data_room()
==>
var state: mesi_t;
    fwd: boolean;
    version: version_t;
begin
  fwd := false;
  if snoop.buffer & !MERGE_BOTH then
    state := snoop.buffer_state;
    if state = M then
      fwd := true;
      version := snoop.buffer_version;
    end;
  else
    state := snoop.bank_state;
    if snoop.bank_state = M then
      fwd := true;
      version := snoop.bank_version;
    end;
    if snoop.buffer then
      if snoop.buffer_state = M then
        if fwd then
          assert snoop.buffer_version > version "bank line newer than the buffer line";
        end;
        fwd := true;
        version := snoop.buffer_version;
      end;
      state := max_state(state, snoop.buffer_state);
    end;
  end;
  d2h_rsp_push(SNOOP_RSP, snoop.line, state, fwd);
  if fwd then
    d2h_data_push(snoop.line, version);
  end;
  undefine snoop;
  snoop.busy := false;
end;

-- properties

invariant "one way per line"
  forall v: way_t do forall w: way_t do
    (v != w & ways[v].state != I & ways[w].state != I) -> ways[v].line != ways[w].line
  end end;

invariant "host record covers the device"
  forall l: line_t do
    (host_dir[l] = DEV_I -> !device_holds(l))
    & (host_dir[l] = DEV_S -> dirty_holders(l) = 0)
  end;

invariant "memory current unless the device owns"
  forall l: line_t do host_dir[l] != DEV_OWN -> host_mem[l] = latest[l] end;

invariant "newest value held"
  forall l: line_t do newest_held(l) end;

rule "traffic done"
  operations = OPERATION_LIMIT & quiet()
  & (engine.phase = ENG_IDLE | (ENGINE_STALLS & engine.phase = ENG_PENDING))
==>
begin
end;
