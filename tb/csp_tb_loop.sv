module csp_tb_loop;
  import csp_tb_pkg::*;

  localparam int ENTRIES = 32;

  // steps of an entry's loop, in order
  localparam int STEP_ARBITER = 0;
  localparam int STEP_LOOKUP = 1;
  localparam int STEP_BUS = 2;
  localparam int STEP_TRACKER = 3;
  localparam int STEP_HOST_TX = 4;
  localparam int STEP_HOST = 5;
  localparam int STEP_GO_IN = 6;
  localparam int STEP_INSTALL_LOAD = 7;
  localparam int STEP_INSTALL_GRANT = 8;
  localparam int STEP_RELEASE = 9;
  localparam int STEP_FREE = 10;
  localparam int STEPS = 11;

  // cycles spent waiting
  localparam int WAIT_BUS = 0;
  localparam int WAIT_TRACKER = 1;
  localparam int WAIT_HOST_TX = 2;
  localparam int WAIT_CREDIT = 3;
  localparam int WAIT_FILL = 4;
  localparam int WAIT_INSTALL_REGISTER = 5;
  localparam int WAIT_ARBITER = 6;
  localparam int WAIT_UNOFFERED = 7;
  localparam int WAIT_OFFERED = 8;
  localparam int WAITS = 9;

  string step_names[STEPS] = '{"arbiter", "lookup", "bus", "tracker", "host_tx", "host", "go_in",
                               "install_load", "install_grant", "release", "free"};
  string wait_names[WAITS] = '{"bus", "tracker", "host_tx", "credit", "fill", "install_register",
                               "arbiter", "unoffered", "offered"};

  // Every event is the first cycle in which it shows. The next allocation closes the loop.
  typedef struct {
    longint take;
    longint bank_request;
    longint miss;
    longint tracker;
    longint handover;
    longint pins;
    longint go;
    longint ready;
    longint install;
    longint grant;
    longint freed;
    bit     prefetch;
    int     waits[WAITS];
  } loop_t;

  loop_t open_loop[ENTRIES];
  bit    in_use[ENTRIES];

  longint step_sum[STEPS];
  longint kind_sum[2][STEPS];
  longint kind_loops[2];
  longint step_min[STEPS];
  longint step_max[STEPS];
  longint wait_sum[WAITS];
  longint loop_sum;
  longint loop_min;
  longint loop_max;
  longint loops;
  longint prefetch_loops;
  longint short_loops;
  longint short_cycles;
  longint window_requests;
  bit     reported;

  initial begin
    foreach (step_min[s]) step_min[s] = 1 << 30;
    loop_min = 1 << 30;
  end

  function automatic void clear(int e, longint now, bit prefetch);
    open_loop[e].take = now;
    open_loop[e].bank_request = -1;
    open_loop[e].miss = -1;
    open_loop[e].tracker = -1;
    open_loop[e].handover = -1;
    open_loop[e].pins = -1;
    open_loop[e].go = -1;
    open_loop[e].ready = -1;
    open_loop[e].install = -1;
    open_loop[e].grant = -1;
    open_loop[e].freed = -1;
    open_loop[e].prefetch = prefetch;
    foreach (open_loop[e].waits[w]) open_loop[e].waits[w] = 0;
  endfunction

  function automatic void check_events(int e, longint at[STEPS + 1]);
    for (int s = 0; s <= STEPS; s++) begin
      if (at[s] < 0) fail($sformatf("loop record: entry %0d's upgrade at %0d lacks event %0d", e, at[5], s));
      if (s > 0 && at[s] < at[s - 1])
        fail($sformatf("loop record: entry %0d's events %0d and %0d out of order (%0d, %0d)", e, s - 1, s, at[s - 1], at[s]));
    end
  endfunction

  function automatic void close(int e, longint now);
    longint at[STEPS + 1];
    at[0] = open_loop[e].take;
    at[1] = open_loop[e].bank_request;
    at[2] = open_loop[e].miss;
    at[3] = open_loop[e].tracker;
    at[4] = open_loop[e].handover;
    at[5] = open_loop[e].pins;
    at[6] = open_loop[e].go;
    at[7] = open_loop[e].ready;
    at[8] = open_loop[e].install;
    at[9] = open_loop[e].grant;
    at[10] = open_loop[e].freed;
    at[11] = now;
    if (csp_tb.upgrade_window_start == 0 || at[0] < csp_tb.upgrade_window_start) return;
    if (csp_tb.upgrade_window_end > 0 && now > csp_tb.upgrade_window_end) return;

    // an allocation that ended without an upgrade
    if (at[5] < 0) begin
      short_loops++;
      short_cycles += now - at[0];
      return;
    end
    check_events(e, at);
    for (int s = 0; s < STEPS; s++) begin
      longint d;
      d = at[s + 1] - at[s];
      step_sum[s] += d;
      if (d < step_min[s]) step_min[s] = d;
      if (d > step_max[s]) step_max[s] = d;
    end
    // the bus register takes one cycle after the grant, the rest is waiting for the grant
    open_loop[e].waits[WAIT_BUS] = int'(at[3] - at[2] - 1);
    foreach (wait_sum[w]) wait_sum[w] += open_loop[e].waits[w];
    for (int s = 0; s < STEPS; s++) kind_sum[open_loop[e].prefetch][s] += at[s + 1] - at[s];
    kind_loops[open_loop[e].prefetch]++;
    loop_sum += now - at[0];
    if (now - at[0] < loop_min) loop_min = now - at[0];
    if (now - at[0] > loop_max) loop_max = now - at[0];
    loops++;
    if (open_loop[e].prefetch) prefetch_loops++;
  endfunction

  function automatic string mean(longint sum, longint count);
    return $sformatf("%0.1f", real'(sum) / real'(count));
  endfunction

  function automatic void report();
    longint segment_sum[4];
    longint requests;
    int entries;
    if (loops == 0) begin
      fail("loop record: no upgrade loop closed in the window");
      return;
    end
    entries = $bits(csp_tb.dut.u_tracker.live);
    requests = csp_tb.upgrade_window_requests;
    for (int s = 0; s < STEPS; s++) begin
      $display("FIGURE upgrade_loop_%s %s", step_names[s], mean(step_sum[s], loops));
      $display("FIGURE upgrade_loop_%s_min %0d", step_names[s], step_min[s]);
      $display("FIGURE upgrade_loop_%s_max %0d", step_names[s], step_max[s]);
    end
    foreach (wait_sum[w]) $display("FIGURE upgrade_loop_wait_%s %s", wait_names[w], mean(wait_sum[w], loops));
    for (int s = 0; s < STEPS; s++) begin
      if (kind_loops[0] > 0 && kind_loops[1] > 0)
        $display("loop record: %s %s own-without-data, %s read-shared", step_names[s],
                 mean(kind_sum[0][s], kind_loops[0]), mean(kind_sum[1][s], kind_loops[1]));
    end

    // the four segments: out to the pins, the host, back to the release, free
    segment_sum[0] = step_sum[STEP_ARBITER] + step_sum[STEP_LOOKUP] + step_sum[STEP_BUS] + step_sum[STEP_TRACKER] + step_sum[STEP_HOST_TX];
    segment_sum[1] = step_sum[STEP_HOST];
    segment_sum[2] = step_sum[STEP_GO_IN] + step_sum[STEP_INSTALL_LOAD] + step_sum[STEP_INSTALL_GRANT] + step_sum[STEP_RELEASE];
    segment_sum[3] = step_sum[STEP_FREE];
    $display("FIGURE upgrade_loop_out %s", mean(segment_sum[0], loops));
    $display("FIGURE upgrade_loop_host_round_trip %s", mean(segment_sum[1], loops));
    $display("FIGURE upgrade_loop_back %s", mean(segment_sum[2], loops));
    $display("FIGURE upgrade_loop_free_gap %s", mean(segment_sum[3], loops));
    $display("FIGURE upgrade_loop_total %s", mean(loop_sum, loops));
    $display("FIGURE upgrade_loop_total_min %0d", loop_min);
    $display("FIGURE upgrade_loop_total_max %0d", loop_max);
    $display("FIGURE upgrade_loop_count %0d", loops);
    $display("FIGURE upgrade_loop_read_shared %0d", prefetch_loops);
    $display("FIGURE upgrade_loop_without_upgrade %0d", short_loops);
    if (short_loops > 0) $display("FIGURE upgrade_loop_without_upgrade_cycles %s", mean(short_cycles, short_loops));
    $display("FIGURE upgrade_loop_entries %0d", entries);
    if (requests > 0)
      $display("FIGURE upgrade_loop_from_rate %s", mean(longint'(entries) * (csp_tb.upgrade_window_end - csp_tb.upgrade_window_start), requests));
  endfunction

  // Recorded loops given by +loop_events= are put through the same checks before the run starts, one
  // loop a line: the entry, then the cycles of its twelve events from its take to its next take.
  initial begin
    string path;
    string text;
    int fd;
    int e;
    int n;
    int count;
    longint at[STEPS + 1];
    if ($value$plusargs("loop_events=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) fail($sformatf("loop record: cannot read %s", path));
      count = 0;
      while (fd != 0 && $fgets(text, fd) > 0) begin
        if (text.len() < 2 || text[0] == "#") continue;
        n = $sscanf(text, "%d %d %d %d %d %d %d %d %d %d %d %d %d", e, at[0], at[1], at[2], at[3], at[4], at[5],
                    at[6], at[7], at[8], at[9], at[10], at[11]);
        if (n != STEPS + 2) fail($sformatf("loop record: unread line in %s: %s", path, text));
        check_events(e, at);
        count++;
      end
      if (fd != 0) $fclose(fd);
      if (count == 0) fail($sformatf("loop record: no loop in %s", path));
      $display("loop record: %0d loops of %s in order", count, path);
    end
  end

  // probes
  always @(posedge csp_tb.sample) begin
    longint now;
    now = cycle;
    if (csp_tb.test_name != "upgrades" || csp_tb.rst_n !== 1'b1) begin
      foreach (in_use[e]) in_use[e] = 0;
    end else begin
      for (int e = 0; e < $bits(csp_tb.dut.u_tracker.live); e++) begin
        bit taken;
        taken = csp_tb.dut.u_tracker.alloc_eng[e] || csp_tb.dut.u_tracker.alloc_pf[e];
        if (taken) begin
          if (in_use[e]) close(e, now);
          clear(e, now, csp_tb.dut.u_tracker.alloc_pf[e]);
          in_use[e] = 1;
          continue;
        end
        if (!in_use[e]) continue;

        // out to the host
        for (int b = 0; b < 4; b++) begin
          if (open_loop[e].bank_request < 0 && csp_tb.dut.bank_req_valid[b] && csp_tb.dut.bank_req_id[b][4:0] == 5'(e)
              && csp_tb.dut.bank_req_op[b] inside {3'd1, 3'd5, 3'd6})
            open_loop[e].bank_request = now;
          if (open_loop[e].bank_request >= 0 && csp_tb.dut.bank_rsp_valid[b] && csp_tb.dut.bank_rsp_id[b][4:0] == 5'(e)
              && csp_tb.dut.bank_rsp_type[b] == 4'd5 && open_loop[e].tracker < 0) begin
            if (open_loop[e].miss < 0) open_loop[e].miss = now;
          end
        end
        if (open_loop[e].tracker < 0 && open_loop[e].miss >= 0 && csp_tb.dut.brsp_valid
            && csp_tb.dut.shared_type == 4'd5 && csp_tb.dut.shared_id[4:0] == 5'(e))
          open_loop[e].tracker = now;
        if (open_loop[e].tracker >= 0 && open_loop[e].handover < 0) begin
          if (csp_tb.dut.up_valid && csp_tb.dut.up_cqid == 5'(e) && csp_tb.dut.up_ready) open_loop[e].handover = now;
          else if (csp_tb.dut.u_tracker.need_upgrade[e] || (csp_tb.dut.up_valid && csp_tb.dut.up_cqid == 5'(e)))
            open_loop[e].waits[WAIT_TRACKER]++;
        end
        if (open_loop[e].handover >= 0 && open_loop[e].pins < 0) begin
          if (csp_tb.host_d2h_req_valid && csp_tb.host_d2h_req_cqid == 12'(e)) begin
            open_loop[e].pins = now;
          end else if (csp_tb.dut.u_host_tx.hold_valid && csp_tb.dut.u_host_tx.hold_cqid == 5'(e)) begin
            if (csp_tb.dut.u_host_tx.req_credits == 0) open_loop[e].waits[WAIT_CREDIT]++;
            else if (csp_tb.dut.u_host_tx.hold_inflight) open_loop[e].waits[WAIT_HOST_TX]++;
          end else if (open_loop[e].handover < now) begin
            open_loop[e].waits[WAIT_HOST_TX]++;
          end
        end

        // back from the host
        if (open_loop[e].pins >= 0 && open_loop[e].go < 0 && csp_tb.host_h2d_rsp_valid && csp_tb.host_h2d_rsp_cqid == 12'(e))
          open_loop[e].go = now;
        if (open_loop[e].go >= 0 && open_loop[e].ready < 0) begin
          if (csp_tb.dut.u_tracker.ready[e]) open_loop[e].ready = now;
          else if (open_loop[e].prefetch && !csp_tb.dut.u_tracker.have_data[e] && csp_tb.dut.u_tracker.have_go[e])
            open_loop[e].waits[WAIT_FILL]++;
        end
        if (open_loop[e].ready >= 0 && open_loop[e].install < 0) begin
          if (csp_tb.dut.ins_valid && csp_tb.dut.ins_id == 5'(e)) open_loop[e].install = now;
          else if (csp_tb.dut.u_tracker.want_install[e] && open_loop[e].ready < now) open_loop[e].waits[WAIT_INSTALL_REGISTER]++;
        end
        if (open_loop[e].install >= 0 && open_loop[e].grant < 0) begin
          if (csp_tb.dut.ins_valid && csp_tb.dut.ins_id == 5'(e) && csp_tb.dut.ins_ready) open_loop[e].grant = now;
          else open_loop[e].waits[WAIT_ARBITER]++;
        end
        if (open_loop[e].freed < 0 && !csp_tb.dut.u_tracker.live[e]) open_loop[e].freed = now;
        if (open_loop[e].freed >= 0) begin
          if (csp_tb.dut.u_tracker.eng_offered[e] || csp_tb.dut.u_tracker.pf_offered[e]) open_loop[e].waits[WAIT_OFFERED]++;
          else open_loop[e].waits[WAIT_UNOFFERED]++;
        end
      end
      if (!reported && csp_tb.upgrade_window_end > 0 && now > csp_tb.upgrade_window_end) begin
        reported = 1;
        report();
      end
    end
  end

endmodule

bind csp_tb csp_tb_loop loop_record ();
