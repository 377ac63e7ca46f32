module csp_tb_host
  import csp_tb_pkg::*;
(
  input  logic         clk,
  input  logic         drive,
  input  logic         link_rst_n,

  output logic         h2d_req_valid,
  output logic [2:0]   h2d_req_opcode,
  output logic [43:6]  h2d_req_addr,
  output logic [11:0]  h2d_req_uqid,
  input  logic         h2d_req_crd,
  output logic         h2d_data_valid,
  output logic [11:0]  h2d_data_id,
  output logic         h2d_data_dirty,
  output logic [511:0] h2d_data_data,
  input  logic         h2d_data_crd,
  output logic         h2d_rsp_valid,
  output logic [1:0]   h2d_rsp_state,
  output logic [11:0]  h2d_rsp_cqid,
  input  logic         h2d_rsp_crd,

  input  logic         d2h_req_valid,
  input  logic [1:0]   d2h_req_opcode,
  input  logic [43:6]  d2h_req_addr,
  input  logic [11:0]  d2h_req_cqid,
  output logic         d2h_req_crd,
  input  logic         d2h_rsp_valid,
  input  logic [1:0]   d2h_rsp_opcode,
  input  logic [1:0]   d2h_rsp_state,
  input  logic         d2h_rsp_fwd,
  input  logic [11:0]  d2h_rsp_uqid,
  output logic         d2h_rsp_crd,
  input  logic         d2h_data_valid,
  input  logic [511:0] d2h_data_data,
  input  logic [11:0]  d2h_data_uqid,
  input  logic         d2h_data_poison,
  output logic         d2h_data_crd
);

  bit seen_block_credit;
  int initial_left[3];
  int given[3];
  longint owed_req[$];
  longint owed_rsp[$];
  longint owed_data[$];
  int parts_left[int];

  initial begin
    h2d_req_valid = 0;
    h2d_data_valid = 0;
    h2d_rsp_valid = 0;
    d2h_req_crd = 0;
    d2h_rsp_crd = 0;
    d2h_data_crd = 0;
    h2d_req_opcode = 0;
    h2d_req_addr = 0;
    h2d_req_uqid = 0;
    h2d_data_id = 0;
    h2d_data_dirty = 0;
    h2d_data_data = 0;
    h2d_rsp_state = 0;
    h2d_rsp_cqid = 0;
  end

  function automatic void link_reset();
    seen_block_credit = 0;
    block_req_credits = 0;
    block_data_credits = 0;
    block_rsp_credits = 0;
    for (int c = 0; c < 3; c++) begin
      initial_left[c] = host_initial_credits[c];
      given[c] = 0;
    end
    owed_req.delete();
    owed_rsp.delete();
    owed_data.delete();
    parts_left.delete();
  endfunction

  initial link_reset();

  // spend one of the credits that the host gave
  function automatic void take_credit(int c, string name);
    int delay;
    if (given[c] <= 0) fail($sformatf("d2h %s flit without a credit", name));
    given[c]--;
    delay = host_credit_delay_min;
    if (host_credit_delay_max > host_credit_delay_min) delay += draw_range(STREAM_HOST, host_credit_delay_max - host_credit_delay_min);
    if (c == 0) owed_req.push_back(cycle + 1 + delay);
    if (c == 1) owed_rsp.push_back(cycle + 1 + delay);
    if (c == 2) owed_data.push_back(cycle + 1 + delay);
  endfunction

  function automatic void grant_done(int q);
    line_t a;
    if (!parts_left.exists(q)) return;
    parts_left[q]--;
    if (parts_left[q] == 0) begin
      a = cqid_line[q];
      lines[a].upgrades--;
      lines[a].last_change = cycle + 1;
      cqid_line.delete(q);
      cqid_opcode.delete(q);
      parts_left.delete(q);
    end
  endfunction

  // the oldest engine read of the line that missed may return this fill, also after a later stash of the line
  function automatic void fill_read(line_t a);
    int oldest;
    longint oldest_sent;
    oldest = -1;
    oldest_sent = 0;
    foreach (engine_pending[t]) begin
      if (engine_pending[t].done || engine_pending[t].write || engine_pending[t].addr != a || !engine_pending[t].missed) continue;
      if (oldest < 0 || engine_pending[t].sent < oldest_sent) begin
        oldest = t;
        oldest_sent = engine_pending[t].sent;
      end
    end
    if (oldest >= 0) begin
      engine_pending[oldest].fill_allowed = 1;
      engine_pending[oldest].fill_data = lines[a].memory;
    end
  endfunction

  // an engine read or a prefetch of the line reached the block before the host's dirty stash of it
  function automatic bit asked_before(line_t a, longint since);
    foreach (engine_pending[t])
      if (!engine_pending[t].done && !engine_pending[t].write && engine_pending[t].addr == a
          && engine_pending[t].sent >= 0 && engine_pending[t].sent < since) return 1;
    foreach (host_pending[u])
      if (host_pending[u].op == OP_PREFETCH && host_pending[u].addr == a && host_pending[u].sent >= 0
          && host_pending[u].sent < since && host_pending[u].sent + 400 > cycle) return 1;
    return 0;
  endfunction

  function automatic void block_request(logic [1:0] opcode, line_t a, logic [11:0] cqid);
    int q;
    int delay;
    bit owner;
    host_grant_t g;
    q = int'(cqid);
    touch(a);
    d2h_requests++;
    if (request_count.exists(a)) request_count[a]++;
    else request_count[a] = 1;
    if (cqid[11:5] != 0) fail($sformatf("d2h request cqid %h outside the tracker", cqid));
    if (cqid_line.exists(q)) fail($sformatf("d2h request reuses live cqid %0d", q));
    if (opcode != 2'd0 && opcode != 2'd2) fail($sformatf("d2h request opcode %0d", opcode));
    owner = 0;
    if (opcode == 2'd0) begin
      // The host answers GO-error and the memory line when its own dirty stash gave the block the line
      // after the read reached the block. A read-shared sent while that stash is unanswered is judged at its answer.
      owner = lines[a].owned_since >= 0 && asked_before(a, lines[a].owned_since);
      if (owner) begin
        if (lines[a].owned_stash >= 0) lines[a].owned_read = cycle + 1;
      end else begin
        // a prefetch that missed just before a stash of its line still asks
        if (!lines[a].states[0] && set_quiet(a, cycle) && lines[a].upgrades == 0 && lines[a].lock_until < cycle)
          fail($sformatf("read-shared for present %s", hex_line(a)));
        // an engine write whose refused install has had its B is in memory before the engine hears of it
        if (lines[a].memory != lines[a].value && !checks_relaxed
            && !(lines[a].write_refused && lines[a].memory == lines[a].write_data))
          fail($sformatf("read-shared for %s while its newest data is not in memory", hex_line(a)));
      end
      engine_miss(a, 0);
    end else begin
      if (!lines[a].write_pending) fail($sformatf("own-without-data for %s without an engine write", hex_line(a)));
      engine_miss(a, 1);
    end
    lines[a].upgrades++;
    lines[a].last_change = cycle + 1;
    cqid_line[q] = a;
    cqid_opcode[q] = opcode;
    parts_left[q] = (opcode == 2'd0) ? 2 : 1;
    delay = host_go_delay_min + draw_range(STREAM_HOST, host_go_delay_max - host_go_delay_min);
    g.due = cycle + delay;
    g.is_go = 1;
    g.cqid = cqid;
    g.addr = a;
    if (opcode == 2'd2) g.state = 2'd3;
    else if (owner) g.state = 2'd0;
    else if (host_grant_state_rd == 0) g.state = (draw_range(STREAM_HOST, 1) == 1) ? 2'd2 : 2'd1;
    else g.state = host_grant_state_rd[1:0];
    grant_queue.push_back(g);
    if (opcode == 2'd0) begin
      g.is_go = 0;
      if (host_fill_delay >= 0) g.due = cycle + delay + host_fill_delay;
      else g.due = cycle + delay + draw_range(STREAM_HOST, host_fill_offset_max) - host_fill_offset_max / 2;
      grant_queue.push_back(g);
    end
  endfunction

  function automatic void block_response(logic [1:0] opcode, logic [1:0] state, logic fwd, logic [11:0] uqid);
    int u;
    u = int'(uqid);
    if (!host_pending.exists(u) || host_pending[u].done || host_pending[u].sent < 0) begin
      fail($sformatf("d2h response for unknown uqid %0d", u));
      return;
    end
    host_pending[u].rsp_cycle = cycle + 1;
    host_pending[u].rsp_opcode = opcode;
    if (host_pending[u].op == OP_STASH) begin
      stash_response(u, opcode);
      host_pending[u].done = 1;
      return;
    end
    if (opcode != 2'd2) fail($sformatf("snoop uqid %0d answered with opcode %0d", u, opcode));
    if (snoop_order.size() == 0 || snoop_order[0] != u) fail($sformatf("snoop uqid %0d answered out of order", u));
    void'(snoop_order.pop_front());
    host_pending[u].rsp_state = state;
    host_pending[u].rsp_fwd = fwd;
    if (!fwd) begin
      snoop_complete(u);
      host_pending[u].done = 1;
    end
  endfunction

  function automatic void block_data(line_data_t data, logic [11:0] uqid, logic poison);
    int u;
    u = int'(uqid);
    if (!host_pending.exists(u) || host_pending[u].done || host_pending[u].op == OP_STASH
        || host_pending[u].op == OP_PREFETCH || host_pending[u].sent < 0) begin
      fail($sformatf("d2h data for unexpected uqid %0d", u));
      return;
    end
    if (host_pending[u].rsp_cycle != cycle + 1) begin
      fail($sformatf("forwarded line of snoop uqid %0d not in the cycle of its response", u));
      return;
    end
    if (!host_pending[u].rsp_fwd) fail($sformatf("d2h data for snoop uqid %0d without fwd", u));
    host_pending[u].fwd_data = data;
    host_pending[u].poison = poison;
    host_pending[u].got_data = 1;
    host_pending[u].data_cycle = cycle + 1;
    snoop_complete(u);
    host_pending[u].done = 1;
  endfunction

  // sample point
  function automatic void sample_point();
    if (!link_rst_n) begin
      link_reset();
    end else begin
      if (h2d_req_crd) begin
        block_req_credits++;
        seen_block_credit = 1;
      end
      if (h2d_data_crd) begin
        block_data_credits++;
        seen_block_credit = 1;
      end
      if (h2d_rsp_crd) begin
        block_rsp_credits++;
        seen_block_credit = 1;
      end
      if (block_req_credits > BLOCK_REQ_CREDITS) fail("block returned more h2d request credits than it has");
      if (block_data_credits > BLOCK_DATA_CREDITS) fail("block returned more h2d data credits than it has");
      if (block_rsp_credits > BLOCK_RSP_CREDITS) fail("block returned more h2d response credits than it has");

      if (trace && d2h_rsp_valid) $display("%0d d2h rsp op %0d state %0d fwd %0d uqid %0d (credits held %0d owed %0d)", cycle + 1, d2h_rsp_opcode, d2h_rsp_state, d2h_rsp_fwd, d2h_rsp_uqid, given[1], owed_rsp.size());
      if (trace && d2h_data_valid) $display("%0d d2h data uqid %0d poison %0d", cycle + 1, d2h_data_uqid, d2h_data_poison);
      if (trace && d2h_req_valid) $display("%0d d2h req op %0d addr %h cqid %0d", cycle + 1, d2h_req_opcode, d2h_req_addr, d2h_req_cqid);
      if (trace && (h2d_req_crd || h2d_data_crd || h2d_rsp_crd)) $display("%0d h2d credits %b%b%b", cycle + 1, h2d_req_crd, h2d_data_crd, h2d_rsp_crd);
      if (trace && h2d_req_valid) $display("%0d h2d req op %0d addr %h uqid %0d", cycle + 1, h2d_req_opcode, h2d_req_addr, h2d_req_uqid);
      if (trace && h2d_data_valid) $display("%0d h2d data id %0d dirty %0d", cycle + 1, h2d_data_id, h2d_data_dirty);
      if (trace && h2d_rsp_valid) $display("%0d h2d go state %0d cqid %0d", cycle + 1, h2d_rsp_state, h2d_rsp_cqid);
      if (d2h_rsp_valid && d2h_rsp_fwd && !(d2h_data_valid && d2h_data_uqid == d2h_rsp_uqid))
        fail($sformatf("snoop response uqid %0d with fwd and no line in its cycle", d2h_rsp_uqid));
      if (d2h_rsp_valid && d2h_rsp_opcode != 2'd2 && (d2h_rsp_state != 0 || d2h_rsp_fwd))
        fail($sformatf("stash response uqid %0d with state %0d fwd %0d", d2h_rsp_uqid, d2h_rsp_state, d2h_rsp_fwd));
      if (d2h_rsp_valid) begin
        take_credit(1, "rsp");
        block_response(d2h_rsp_opcode, d2h_rsp_state, d2h_rsp_fwd, d2h_rsp_uqid);
      end
      if (d2h_data_valid) begin
        take_credit(2, "data");
        block_data(d2h_data_data, d2h_data_uqid, d2h_data_poison);
      end
      if (d2h_req_valid) begin
        take_credit(0, "req");
        block_request(d2h_req_opcode, d2h_req_addr, d2h_req_cqid);
      end
    end
  endfunction

  // credit returns
  always @(posedge drive) begin
    d2h_req_crd <= 0;
    d2h_rsp_crd <= 0;
    d2h_data_crd <= 0;
    // a misbehaving host: pulses that the block must ignore in reset
    if (!link_rst_n && host_pulse_in_reset) begin
      d2h_req_crd <= 1;
      d2h_rsp_crd <= 1;
      d2h_data_crd <= 1;
    end
    if (link_rst_n && seen_block_credit) begin
      for (int c = 0; c < 3; c++) begin
        bit pulse;
        pulse = 0;
        if (initial_left[c] > 0) begin
          initial_left[c]--;
          pulse = 1;
        end else if (host_hold_returns[c]) begin
          pulse = 0;
        end else if (c == 0 && owed_req.size() > 0 && owed_req[0] <= cycle) begin
          void'(owed_req.pop_front());
          pulse = 1;
        end else if (c == 1 && owed_rsp.size() > 0 && owed_rsp[0] <= cycle) begin
          void'(owed_rsp.pop_front());
          pulse = 1;
        end else if (c == 2 && owed_data.size() > 0 && owed_data[0] <= cycle) begin
          void'(owed_data.pop_front());
          pulse = 1;
        end
        if (pulse) begin
          given[c]++;
          if (c == 0) d2h_req_crd <= 1;
          if (c == 1) d2h_rsp_crd <= 1;
          if (c == 2) d2h_data_crd <= 1;
        end
      end
    end
  end

  // flits to the block
  always @(posedge drive) begin
    bit data_busy;
    bit fill_owed;
    h2d_req_valid <= 0;
    h2d_data_valid <= 0;
    h2d_rsp_valid <= 0;
    data_busy = 0;
    fill_owed = 0;
    if (link_rst_n && seen_block_credit) begin

      // grants
      if (!host_hold_grants) begin
        bit go_done;
        go_done = 0;
        for (int i = 0; i < grant_queue.size(); i++) begin
          host_grant_t g;
          g = grant_queue[i];
          if (!g.is_go) fill_owed = 1;
          if (g.due > cycle) continue;

          // no GO for a line while the host's own stash or snoop of it is unanswered
          if (g.is_go && lines[g.addr].host_waiting > 0) continue;
          if (g.is_go && !go_done && block_rsp_credits > 0) begin
            block_rsp_credits--;
            go_done = 1;
            h2d_rsp_valid <= 1;
            h2d_rsp_state <= g.state;
            h2d_rsp_cqid <= g.cqid;
            if (cqid_line.exists(int'(g.cqid))) lines[g.addr].last_grant = cycle + 1;
            if (cqid_line.exists(int'(g.cqid)) && g.state == 2'd3) lines[g.addr].write_granted = cycle + 1;

            // a read-shared granted M installs owned, so a refused install is written with the entry's id
            if (cqid_line.exists(int'(g.cqid)) && g.state == 2'd3 && cqid_opcode[int'(g.cqid)] == 2'd0) owned_fills[int'(g.cqid)] = g.addr;
            if (cqid_line.exists(int'(g.cqid)) && g.state == 2'd0 && cqid_opcode[int'(g.cqid)] == 2'd2) lines[g.addr].write_failed = 1;
            go_sent_cycle = cycle + 1;
            if (cqid_line.exists(int'(g.cqid)) && g.state != 2'd0) begin
              lines[g.addr].granted = state_mask(g.state);
              if (g.state != 2'd3 && lines[g.addr].states[0]) begin
                lines[g.addr].states |= state_mask(g.state);
                arrive(g.addr, 0);
              end
            end
            grant_done(int'(g.cqid));
            grant_queue.delete(i);
            i--;
          end else if (!g.is_go && !data_busy && block_data_credits > 0) begin
            block_data_credits--;
            data_busy = 1;
            fill_sent_cycle = cycle + 1;
            h2d_data_valid <= 1;
            h2d_data_id <= g.cqid;
            h2d_data_dirty <= 0;
            if (g.stray) begin
              h2d_data_data <= g.stray_data;
            end else begin
              h2d_data_data <= cqid_line.exists(int'(g.cqid)) ? lines[g.addr].memory : '0;
              if (cqid_line.exists(int'(g.cqid))) fill_read(g.addr);
              grant_done(int'(g.cqid));
            end
            grant_queue.delete(i);
            i--;
          end
        end
      end

      // requests in order
      if (host_queue.size() > 0 && block_req_credits > 0) begin
        host_request_t r;
        bit go;
        r = host_queue[0];
        go = 1;
        if (r.op == OP_STASH && (data_busy || block_data_credits == 0)) go = 0;

        // the host keeps a data credit for the fills it owes
        if (r.op == OP_STASH && host_keep_fill_credit && fill_owed && block_data_credits < 2) go = 0;
        if (r.op == OP_STASH && lines[r.addr].upgrades > 0 && !host_stash_during_upgrade) go = 0;
        if (go) begin
          int u;
          u = int'(r.uqid);
          void'(host_queue.pop_front());
          block_req_credits--;
          h2d_req_valid <= 1;
          h2d_req_opcode <= r.op;
          h2d_req_addr <= r.addr;
          h2d_req_uqid <= r.uqid;
          touch(r.addr);
          host_pending[u].sent = cycle + 1;
          host_pending[u].states_at_send = lines[r.addr].states;
          host_pending[u].rsp_cycle = 0;
          lines[r.addr].last_change = cycle + 1;
          if (r.op == OP_STASH || r.op == OP_SNP_INV || r.op == OP_SNP_DATA || r.op == OP_SNP_CUR) lines[r.addr].host_waiting++;
          case (r.op)
            OP_STASH: begin
              line_t d0;
              line_t d1;
              block_data_credits--;
              h2d_data_valid <= 1;
              h2d_data_id <= r.uqid;
              h2d_data_dirty <= r.dirty;
              h2d_data_data <= r.data;
              host_pending[u].dirty = r.dirty;
              host_pending[u].data = r.data;
              host_pending[u].present_at_send = !lines[r.addr].states[0] && set_quiet(r.addr, cycle);
              host_pending[u].definite_m = definite_dirty(r.addr, d0, d1);
              host_pending[u].definite_0 = d0;
              host_pending[u].definite_1 = d1;
              lines[r.addr].value = r.data;
              if (!r.dirty) lines[r.addr].memory = r.data;
              lines[r.addr].owned_since = r.dirty ? cycle + 1 : -1;
              lines[r.addr].owned_stash = r.dirty ? u : -1;
              lines[r.addr].owned_read = -1;
              stash_sent++;
              stash_times.push_back(cycle + 1);
            end
            OP_SNP_INV, OP_SNP_DATA, OP_SNP_CUR: begin
              snoop_order.push_back(u);
            end
            default: begin
              host_pending[u].done = 1;
              lines[r.addr].lock_until = cycle + 400;
            end
          endcase
        end
      end
    end
  end

endmodule
