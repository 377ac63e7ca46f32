package csp_tb_pkg;

  typedef logic [37:0] line_t;
  typedef logic [511:0] line_data_t;

  // host request opcodes
  localparam logic [2:0] OP_STASH = 3'd0;
  localparam logic [2:0] OP_PREFETCH = 3'd1;
  localparam logic [2:0] OP_SNP_INV = 3'd2;
  localparam logic [2:0] OP_SNP_DATA = 3'd3;
  localparam logic [2:0] OP_SNP_CUR = 3'd4;

  // line states as masks of possible states
  localparam logic [3:0] MASK_I = 4'b0001;
  localparam logic [3:0] MASK_S = 4'b0010;
  localparam logic [3:0] MASK_E = 4'b0100;
  localparam logic [3:0] MASK_M = 4'b1000;
  localparam logic [3:0] MASK_CLEAN = 4'b0110;

  // credits
  localparam int BLOCK_REQ_CREDITS = 6;
  localparam int BLOCK_DATA_CREDITS = 6;
  localparam int BLOCK_RSP_CREDITS = 4;
  localparam int HOST_CREDITS = 12;

  // a line counts as undisturbed when its set saw no change for this long
  localparam int QUIET_CYCLES = 96;

  typedef struct {
    line_data_t value;
    line_data_t memory;
    logic [3:0] states;
    int busy;
    int upgrades;
    int pending_writes;
    longint last_change;
    longint last_grant;
    logic [3:0] granted;
    logic write_pending;
    longint write_accepted;
    longint write_granted;
    line_data_t write_data;
    logic write_missed;
    logic write_refused;
    logic [3:0] write_snooped;
    bit write_failed;
    int host_waiting;
    longint lock_until;
    longint owned_since;
    int owned_stash;
    longint owned_read;
  } line_record_t;

  typedef struct {
    logic [2:0] op;
    line_t addr;
    logic [11:0] uqid;
    logic dirty;
    line_data_t data;
  } host_request_t;

  typedef struct {
    logic [2:0] op;
    line_t addr;
    logic dirty;
    line_data_t data;
    longint sent;
    logic [3:0] states_at_send;
    bit present_at_send;
    int definite_m;
    line_t definite_0;
    line_t definite_1;
    bit done;
    logic [1:0] rsp_opcode;
    logic [1:0] rsp_state;
    bit rsp_fwd;
    bit got_data;
    line_data_t fwd_data;
    bit poison;
    longint rsp_cycle;
    longint data_cycle;
  } host_pending_t;

  typedef struct {
    bit write;
    line_t addr;
    logic [7:0] tag;
    line_data_t data;
  } engine_request_t;

  typedef struct {
    bit write;
    line_t addr;
    line_data_t data;
    longint sent;
    logic [3:0] states_at_send;
    bit missed;
    bit done;
    logic [1:0] status;
    line_data_t rsp_data;
    longint rsp_cycle;
    bit fill_allowed;
    line_data_t fill_data;
  } engine_pending_t;

  typedef struct {
    longint due;
    bit is_go;
    logic [11:0] cqid;
    logic [1:0] state;
    line_t addr;
    bit stray;
    line_data_t stray_data;
  } host_grant_t;

  // run state
  longint cycle;
  bit failed;
  bit checks_relaxed;
  bit trace;
  int host_go_delay_min = 8;
  int host_go_delay_max = 64;
  int host_fill_offset_max = 8;
  int host_fill_delay = -1;
  bit host_hold_grants;
  int host_grant_state_rd = 2;
  bit host_stash_during_upgrade;
  bit host_keep_fill_credit = 1;
  int host_initial_credits[3] = '{HOST_CREDITS, HOST_CREDITS, HOST_CREDITS};
  bit host_hold_returns[3];
  bit host_pulse_in_reset;
  bit memory_hold_b;
  int host_credit_delay_min = 2;
  int host_credit_delay_max = 2;
  bit memory_ready_always;

  // host link
  host_request_t host_queue[$];
  host_pending_t host_pending[int];
  int snoop_order[$];
  host_grant_t grant_queue[$];
  logic [11:0] uqid_next;
  line_t cqid_line[int];
  line_t owned_fills[int];
  logic [1:0] cqid_opcode[int];
  longint d2h_requests;
  longint stash_sent;
  longint stash_times[$];
  longint stash_responses;
  longint issue_cycles;
  longint issue_count;
  longint finish_cycles;
  longint finish_count;
  longint snoop_responses;
  longint decline_count;
  int block_req_credits;
  int block_data_credits;
  int block_rsp_credits;
  longint fill_sent_cycle;
  longint go_sent_cycle;
  int request_count[line_t];
  longint commit_cycle[line_t];
  longint data_credit_cycle;

  // engine port
  engine_request_t engine_queue[$];
  engine_pending_t engine_pending[int];
  logic [7:0] tag_next;
  longint engine_responses;

  // prefetch match, from the checker bound into the tracker
  localparam int PREFETCH_MATCH_LEAST = 4;
  longint prefetch_matches;
  longint prefetch_match_least = -1;

  // memory port
  line_data_t declined_data[line_t][$];
  line_data_t decline_commits[line_t][$];
  bit error_lines[line_t];
  longint memory_writes;
  int memory_outstanding;

  // reference cache
  line_record_t lines[line_t];
  line_t set_lines[int][$];

  // random streams
  // Every process that draws has a stream of its own. Verilator keeps one generator for all processes
  // and runs the processes that one edge wakes in an order that changes with its optimisation level, so
  // draws from $urandom gave the same seed other traffic at -O0 than at -O3.
  typedef enum int {STREAM_TEST, STREAM_TRAFFIC, STREAM_HOST, STREAM_ENGINE, STREAM_MEMORY} stream_t;
  longint unsigned streams[5];

  function automatic void seed_streams(int seed);
    foreach (streams[s]) streams[s] = 64'h9e37_79b9_7f4a_7c15 * longint'(8 * seed + s + 1);
  endfunction

  // splitmix64
  // The simulator inlines a function at every call, which put 6,000 copies of the mixing steps and 30 MB
  // of C++ into the bench, past an hour of compilation, so the mixing stays a call. Only a function that
  // reads nothing outside its arguments can.
  function automatic longint unsigned mix(longint unsigned z);
    /*verilator no_inline_task*/
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  function automatic int unsigned draw(stream_t stream);
    longint unsigned z;
    streams[stream] += 64'h9e37_79b9_7f4a_7c15;
    z = mix(streams[stream]);
    return z[31:0];
  endfunction

  function automatic int draw_range(stream_t stream, int most);
    return int'(draw(stream) % (most + 1));
  endfunction

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
      failed = 1;
      $finish;
    end
  endfunction

  // The simulator inlines a package function at each of its calls, which the bench counts in tens of
  // thousands, but builds a class method once. The reference model's functions are therefore static
  // methods, and package functions of the same names call them. The response checks stay package
  // functions, as eco/revb.patch edits them.
  class reference;
    static function int set_key(line_t a);
      return int'(a[8:0]);
    endfunction

    static function line_t make_line(int bank, int set, int tag);
      line_t a;
      a = '0;
      a[1:0] = bank[1:0];
      a[8:2] = set[6:0];
      a[37:9] = tag[28:0];
      return a;
    endfunction

    static function line_data_t initial_value(line_t a);
      line_data_t v;
      for (int i = 0; i < 16; i++) begin
        v[32*i +: 32] = a[31:0] * 32'h9e37_79b9 + 32'h0101_0101 * i + {26'd0, a[37:32]};
      end
      return v;
    endfunction

    static function line_data_t random_data(stream_t stream = STREAM_TEST);
      line_data_t v;
      for (int i = 0; i < 16; i++) begin
        v[32*i +: 32] = draw(stream);
      end
      return v;
    endfunction

    static function void touch(line_t a);
      if (!lines.exists(a)) begin
        line_record_t r;
        r.value = initial_value(a);
        r.memory = r.value;
        r.states = MASK_I;
        r.busy = 0;
        r.upgrades = 0;
        r.pending_writes = 0;
        r.last_change = -1000;
        r.last_grant = -1000;
        r.granted = 0;
        r.write_pending = 0;
        r.write_data = '0;
        r.write_missed = 0;
        r.write_refused = 0;
        r.write_snooped = 0;
        r.write_failed = 0;
        r.host_waiting = 0;
        r.lock_until = 0;
        r.owned_since = -1;
        r.owned_stash = -1;
        r.owned_read = -1;
        lines[a] = r;
        set_lines[set_key(a)].push_back(a);
      end
    endfunction

    static function string hex_line(line_t a);
      return $sformatf("line %h (bank %0d set %0d)", a, a[1:0], a[8:2]);
    endfunction

    static function logic [3:0] state_mask(logic [1:0] s);
      return 4'b0001 << s;
    endfunction

    static function void changed(line_t a);
      touch(a);
      lines[a].last_change = cycle;
    endfunction

  // no other line of the set moved during the window
    static function bit set_quiet(line_t a, longint since);
      int k;
      line_t members[$];
      k = set_key(a);
      members = set_lines[k];
      foreach (members[i]) begin
        line_t o;
        o = members[i];
        if (o != a) begin
          if (lines[o].busy > 0 || lines[o].upgrades > 0) return 0;
          if (lines[o].last_change >= since - QUIET_CYCLES) return 0;
          if (lines[o].last_grant >= since - QUIET_CYCLES) return 0;
        end
      end
      return !checks_relaxed;
    endfunction

    static function bit line_idle(line_t a);
      touch(a);
      return lines[a].busy == 0 && lines[a].upgrades == 0 && lines[a].pending_writes == 0
             && lines[a].lock_until < cycle && !lines[a].write_pending;
    endfunction

  // a new line takes a way of its set
    static function void arrive(line_t a, bit certain);
      int k;
      line_t members[$];
      line_t others[$];
      bit fixed;
      int clean;
      k = set_key(a);
      members = set_lines[k];
      foreach (members[i]) begin
        line_t o;
        o = members[i];
        if (o != a && lines[o].states != MASK_I) others.push_back(o);
      end
      if (others.size() < 2) return;
      fixed = certain && others.size() == 2;
      clean = 0;
      foreach (others[i]) begin
        logic [3:0] s;
        s = lines[others[i]].states;
        if (s[0] || $countones(s) != 1 || lines[others[i]].busy > 0) fixed = 0;
        if ((s & MASK_CLEAN) != 0) clean++;
      end
      if (fixed && clean == 1) begin
        foreach (others[i]) begin
          if ((lines[others[i]].states & MASK_CLEAN) != 0) begin
            lines[others[i]].states = MASK_I;
            lines[others[i]].last_change = cycle;
          end
        end
        return;
      end
      foreach (others[i]) begin
        if ((lines[others[i]].states & MASK_CLEAN) != 0) lines[others[i]].states |= MASK_I;
      end
    endfunction

  // an install into the set may still come and take a clean way
    static function bit install_nearby(line_t a);
      int k;
      line_t members[$];
      k = set_key(a);
      members = set_lines[k];
      foreach (members[i]) begin
        line_t o;
        o = members[i];
        if (o != a && (lines[o].upgrades > 0 || lines[o].last_grant >= cycle - QUIET_CYCLES)) return 1;
      end
      return 0;
    endfunction

  // lines that are surely dirty in the set of a, apart from a
    static function int definite_dirty(line_t a, output line_t d0, output line_t d1);
      int k;
      line_t members[$];
      int n;
      k = set_key(a);
      n = 0;
      d0 = '1;
      d1 = '1;
      members = set_lines[k];
      foreach (members[i]) begin
        line_t o;
        o = members[i];
        if (o != a && lines[o].states == MASK_M && lines[o].busy == 0 && !lines[o].write_pending) begin
          if (n == 0) d0 = o;
          else d1 = o;
          n++;
        end
      end
      return n;
    endfunction

    static function int possible_dirty(line_t a, longint since, line_t d0, line_t d1);
      int k;
      line_t members[$];
      int n;
      k = set_key(a);
      n = 0;
      members = set_lines[k];
      foreach (members[i]) begin
        line_t o;
        o = members[i];
        if (o == a) continue;
        if (o == d0 || o == d1 || lines[o].states[3] || lines[o].busy > 0 || lines[o].write_pending
            || lines[o].last_change >= since || lines[o].last_grant >= since) n++;
      end
      return n;
    endfunction

  // host side
    static function logic [11:0] new_uqid();
      logic [11:0] u;
      u = uqid_next;
      for (int n = 0; host_pending.exists(int'(u)) && !failed; n++) begin
        if (n > 4096) fail("bench ran out of uqids");
        u = u + 1;
      end
      uqid_next = u + 1;
      return u;
    endfunction

    static function logic [11:0] host_send(logic [2:0] op, line_t a, logic dirty, line_data_t data);
      host_request_t r;
      r.op = op;
      r.addr = a;
      r.uqid = new_uqid();
      r.dirty = dirty;
      r.data = data;
      host_pending[int'(r.uqid)].sent = -1;
      host_pending[int'(r.uqid)].done = 0;
      host_pending[int'(r.uqid)].op = op;
      host_pending[int'(r.uqid)].addr = a;
      host_queue.push_back(r);
      touch(a);
      if (op == OP_STASH || op == OP_SNP_INV || op == OP_SNP_DATA || op == OP_SNP_CUR) lines[a].busy++;
      return r.uqid;
    endfunction

  // engine side
    static function logic [7:0] engine_send(bit write, line_t a, line_data_t data);
      engine_request_t r;
      logic [7:0] t;
      t = tag_next;
      for (int n = 0; engine_pending.exists(int'(t)) && !failed; n++) begin
        if (n > 256) fail("bench ran out of engine tags");
        t = t + 1;
      end
      tag_next = t + 1;
      r.write = write;
      r.addr = a;
      r.tag = t;
      r.data = data;
      engine_pending[int'(t)].sent = -1;
      engine_pending[int'(t)].done = 0;
      engine_pending[int'(t)].write = write;
      engine_pending[int'(t)].addr = a;
      engine_pending[int'(t)].data = data;
      engine_pending[int'(t)].fill_allowed = 0;
      engine_queue.push_back(r);
      touch(a);
      lines[a].busy++;
      return t;
    endfunction

    static function int host_outstanding();
      int n;
      n = host_queue.size();
      foreach (host_pending[u]) if (!host_pending[u].done && host_pending[u].op != OP_PREFETCH) n++;
      return n;
    endfunction

    static function int writes_expected();
      int n;
      n = 0;
      foreach (declined_data[a]) n += declined_data[a].size();
      return n;
    endfunction

    static function int engine_outstanding();
      int n;
      n = engine_queue.size();
      foreach (engine_pending[t]) if (!engine_pending[t].done) n++;
      return n;
    endfunction

  // a write reached memory
    static function void memory_commit(line_t a, line_data_t data, logic [5:0] id, bit error);
      touch(a);
      memory_writes++;
      commit_cycle[a] = cycle + 1;
      if (!error) lines[a].memory = data;
      lines[a].last_change = cycle;
      if (id >= 6'd32) begin
        if (declined_data[a].size() > 0) begin
          line_data_t d;
          d = declined_data[a].pop_front();
          if (d != data) fail($sformatf("declined %s written with wrong data", hex_line(a)));
          lines[a].pending_writes--;
        end else begin
          decline_commits[a].push_back(data);
        end
      end else if (!lines[a].write_pending && owned_fills.exists(int'(id)) && owned_fills[int'(id)] == a) begin
        owned_fills.delete(int'(id));
      end else begin
        if (!lines[a].write_pending) fail($sformatf("memory write id %0d for %s without an engine write", id, hex_line(a)));
        else if (data != lines[a].write_data) fail($sformatf("refused install of %s written with wrong data", hex_line(a)));
        lines[a].write_refused = 1;
      end
    endfunction

  endclass

  // package names of the reference functions
  function automatic int set_key(line_t a);
    return reference::set_key(a);
  endfunction

  function automatic line_t make_line(int bank, int set, int tag);
    return reference::make_line(bank, set, tag);
  endfunction

  function automatic line_data_t initial_value(line_t a);
    return reference::initial_value(a);
  endfunction

  function automatic line_data_t random_data(stream_t stream = STREAM_TEST);
    return reference::random_data(stream);
  endfunction

  function automatic void touch(line_t a);
    reference::touch(a);
  endfunction

  function automatic string hex_line(line_t a);
    return reference::hex_line(a);
  endfunction

  function automatic logic [3:0] state_mask(logic [1:0] s);
    return reference::state_mask(s);
  endfunction

  function automatic void changed(line_t a);
    reference::changed(a);
  endfunction

  function automatic bit set_quiet(line_t a, longint since);
    return reference::set_quiet(a, since);
  endfunction

  function automatic bit line_idle(line_t a);
    return reference::line_idle(a);
  endfunction

  function automatic void arrive(line_t a, bit certain);
    reference::arrive(a, certain);
  endfunction

  function automatic bit install_nearby(line_t a);
    return reference::install_nearby(a);
  endfunction

  function automatic int definite_dirty(line_t a, output line_t d0, output line_t d1);
    return reference::definite_dirty(a, d0, d1);
  endfunction

  function automatic int possible_dirty(line_t a, longint since, line_t d0, line_t d1);
    return reference::possible_dirty(a, since, d0, d1);
  endfunction

  function automatic logic [11:0] new_uqid();
    return reference::new_uqid();
  endfunction

  function automatic logic [11:0] host_send(logic [2:0] op, line_t a, logic dirty, line_data_t data);
    return reference::host_send(op, a, dirty, data);
  endfunction

  function automatic logic [7:0] engine_send(bit write, line_t a, line_data_t data);
    return reference::engine_send(write, a, data);
  endfunction

  function automatic int host_outstanding();
    return reference::host_outstanding();
  endfunction

  function automatic int writes_expected();
    return reference::writes_expected();
  endfunction

  function automatic int engine_outstanding();
    return reference::engine_outstanding();
  endfunction

  function automatic void memory_commit(line_t a, line_data_t data, logic [5:0] id, bit error);
    reference::memory_commit(a, data, id, error);
  endfunction

  // a block request for a line that an engine request found present
  function automatic void engine_miss(line_t a, bit write);
    foreach (engine_pending[t]) begin
      engine_pending_t p;
      p = engine_pending[t];
      if (p.done || p.write != write || p.addr != a || p.sent < 0) continue;
      if (write) begin
        lines[a].write_missed = 1;
        issue_cycles += cycle + 1 - lines[a].write_accepted;
        issue_count++;
      end
      else engine_pending[t].missed = 1;
      if (!set_quiet(a, p.sent) || lines[a].upgrades != 0 || lines[a].last_grant >= p.sent) continue;
      if (write && (p.states_at_send & (MASK_I | MASK_S)) == 0)
        fail($sformatf("engine write tag %0d to owned %s asked the host for ownership", t, hex_line(a)));
      if (!write && !p.states_at_send[0])
        fail($sformatf("engine read tag %0d of present %s went to the host", t, hex_line(a)));
    end
  endfunction

  // stash outcome
  function automatic void stash_response(int u, logic [1:0] opcode);
    host_pending_t p;
    line_t a;
    int possible;
    p = host_pending[u];
    a = p.addr;
    possible = possible_dirty(a, p.sent, p.definite_0, p.definite_1);
    if (opcode == 2'd1) begin
      if (p.present_at_send) fail($sformatf("stash uqid %0d to present %s declined", u, hex_line(a)));
      if (lines[a].owned_stash == u) begin
        if (lines[a].owned_read >= p.sent + 2)
          fail($sformatf("read-shared for %s on the pins %0d cycles after the stash, before the B of its declined line",
                         hex_line(a), lines[a].owned_read - p.sent));
        lines[a].owned_since = -1;
        lines[a].owned_stash = -1;
      end
      if (possible < 2) fail($sformatf("stash uqid %0d to %s declined with %0d dirty lines in its set", u, hex_line(a), possible));
      lines[a].states = MASK_I;
      decline_count++;
      if (decline_commits[a].size() > 0) begin
        line_data_t d;
        d = decline_commits[a].pop_front();
        if (d != p.data) fail($sformatf("declined %s written with wrong data", hex_line(a)));
      end else begin
        declined_data[a].push_back(p.data);
        lines[a].pending_writes++;
      end
    end else if (opcode == 2'd0) begin
      if (lines[a].owned_stash == u) lines[a].owned_stash = -1;
      if (p.definite_m >= 2 && !p.present_at_send)
        fail($sformatf("stash uqid %0d to %s accepted in a set of two dirty lines", u, hex_line(a)));
      lines[a].states = p.dirty ? MASK_M : MASK_E;
      arrive(a, 1);
      if (!p.dirty && install_nearby(a)) lines[a].states |= MASK_I;
    end else begin
      fail($sformatf("stash uqid %0d answered with opcode %0d", u, opcode));
    end
    lines[a].busy--;
    lines[a].host_waiting--;
    lines[a].last_change = cycle;
    stash_responses++;
  endfunction

  // snoop outcome, header and data both seen
  function automatic void snoop_complete(int u);
    host_pending_t p;
    line_t a;
    logic [3:0] allowed;
    logic [3:0] next;
    p = host_pending[u];
    a = p.addr;
    allowed = p.states_at_send | lines[a].states;
    if (lines[a].write_pending && (allowed & (MASK_E | MASK_M)) != 0) allowed |= MASK_M;
    if (lines[a].write_pending && lines[a].last_grant >= 0) allowed |= lines[a].granted;
    if (!set_quiet(a, p.sent) && (allowed & MASK_CLEAN) != 0) allowed |= MASK_I;
    if (lines[a].upgrades > 0 || lines[a].last_grant >= p.sent - QUIET_CYCLES) allowed |= lines[a].granted | MASK_I;
    if (!allowed[p.rsp_state])
      fail($sformatf("snoop uqid %0d op %0d to %s answered state %0d, expected mask %b",
                     u, p.op, hex_line(a), p.rsp_state, allowed));
    if (p.rsp_fwd != (p.rsp_state == 2'd3))
      fail($sformatf("snoop uqid %0d to %s state %0d with fwd %0d", u, hex_line(a), p.rsp_state, p.rsp_fwd));
    if (p.rsp_fwd) begin
      if (p.poison) begin
        if (!checks_relaxed) fail($sformatf("snoop uqid %0d data poisoned", u));
      end else if (p.fwd_data == lines[a].value) begin
      end else if (lines[a].write_pending && p.fwd_data == lines[a].write_data) begin
        lines[a].value = p.fwd_data;
      end else if (!checks_relaxed) begin
        fail($sformatf("snoop uqid %0d to %s forwarded wrong data", u, hex_line(a)));
      end
      if (p.op != OP_SNP_CUR) lines[a].memory = p.fwd_data;
    end else if (p.rsp_state != 2'd3 && lines[a].memory != lines[a].value && !lines[a].write_pending && !checks_relaxed) begin
      fail($sformatf("snoop uqid %0d to %s answered state %0d while its newest data is only in the cache",
                     u, hex_line(a), p.rsp_state));
    end
    case (p.op)
      OP_SNP_INV: next = MASK_I;
      OP_SNP_DATA: next = (p.rsp_state == 2'd0) ? MASK_I : MASK_S;
      default: next = state_mask(p.rsp_state);
    endcase
    if (lines[a].upgrades > 0 || lines[a].last_grant >= p.sent - 4) next |= lines[a].granted;

    // a clean install of the line itself may still be refused by a set of two dirty lines
    if ((next & MASK_CLEAN) != 0 && (install_nearby(a) || lines[a].last_grant >= p.sent - QUIET_CYCLES)) next |= MASK_I;

    // a stash answered ahead of this snoop may have taken the clean way after the snoop's lookup
    if ((next & MASK_CLEAN) != 0 && !set_quiet(a, p.sent)) next |= MASK_I;
    if (lines[a].write_pending) lines[a].write_snooped |= next;
    if (p.op != OP_SNP_CUR || p.rsp_state < 2'd2) begin
      lines[a].owned_since = -1;
      lines[a].owned_stash = -1;
    end
    snoop_responses++;
    lines[a].states = next;
    lines[a].busy--;
    lines[a].host_waiting--;
    lines[a].last_change = cycle;
  endfunction

  // engine outcome
  function automatic void engine_complete(int t);
    engine_pending_t p;
    line_t a;
    bit quiet;
    p = engine_pending[t];
    a = p.addr;
    quiet = set_quiet(a, p.sent) && lines[a].upgrades == 0 && lines[a].last_grant < p.sent;
    if (p.write) begin
      if (p.status != 2'd0) fail($sformatf("engine write tag %0d status %0d", t, p.status));
      if (quiet && (p.states_at_send == MASK_I || p.states_at_send == MASK_S) && !lines[a].write_missed)
        fail($sformatf("engine write tag %0d to %s completed without ownership", t, hex_line(a)));
      if (!lines[a].write_failed) lines[a].value = p.data;
      if (lines[a].write_missed && !lines[a].write_refused && lines[a].write_granted > p.sent) begin
        finish_cycles += cycle + 1 - lines[a].write_granted;
        finish_count++;
      end
      if (lines[a].write_refused) begin
        if (lines[a].memory != p.data) fail($sformatf("engine write tag %0d answered before its line reached memory", t));
        lines[a].states = MASK_I;
      end else if (!lines[a].write_failed) begin

        // the install came at some point after the grant, when the set may have held more lines
        if (lines[a].write_missed) begin
          int k;
          line_t members[$];
          k = set_key(a);
          members = set_lines[k];
          foreach (members[i]) begin
            line_t o;
            o = members[i];
            if (o != a && (lines[o].states & MASK_CLEAN) != 0) lines[o].states |= MASK_I;
          end
        end
        lines[a].states = MASK_M;
        arrive(a, 1);
      end
      if (lines[a].write_snooped != 0) lines[a].states |= lines[a].write_snooped | MASK_I;
      lines[a].write_pending = 0;
      lines[a].write_missed = 0;
      lines[a].write_refused = 0;
      lines[a].write_snooped = 0;
      lines[a].write_failed = 0;
    end else begin
      if (p.status == 2'd3) fail($sformatf("engine read tag %0d reserved status", t));
      if (p.status != 2'd2 && p.rsp_data != lines[a].value && !(p.fill_allowed && p.rsp_data == p.fill_data) && !checks_relaxed)
        fail($sformatf("engine read tag %0d of %s returned wrong data", t, hex_line(a)));
      if (p.status != 2'd0 && !checks_relaxed)
        fail($sformatf("engine read tag %0d of %s status %0d", t, hex_line(a), p.status));
      if (quiet && p.states_at_send == MASK_I && !p.missed)
        fail($sformatf("engine read tag %0d of absent %s hit", t, hex_line(a)));
    end
    lines[a].busy--;
    lines[a].last_change = cycle;
    engine_responses++;
  endfunction

  // block lost every line and every transfer in flight
  function automatic void reset_reference();
    foreach (lines[a]) begin
      lines[a].value = lines[a].memory;
      lines[a].states = MASK_I;
      lines[a].busy = 0;
      lines[a].upgrades = 0;
      lines[a].pending_writes = 0;
      lines[a].write_pending = 0;
      lines[a].write_missed = 0;
      lines[a].write_refused = 0;
      lines[a].write_snooped = 0;
      lines[a].write_failed = 0;
      lines[a].host_waiting = 0;
      lines[a].lock_until = 0;
      lines[a].owned_since = -1;
      lines[a].owned_stash = -1;
      lines[a].owned_read = -1;
      lines[a].last_change = cycle;
    end
    host_queue.delete();
    host_pending.delete();
    snoop_order.delete();
    grant_queue.delete();
    cqid_line.delete();
    cqid_opcode.delete();
    owned_fills.delete();
    engine_queue.delete();
    engine_pending.delete();
    declined_data.delete();
    decline_commits.delete();
  endfunction

endpackage
