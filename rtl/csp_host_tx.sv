module csp_host_tx
  import csp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  output logic             d2h_req_valid,
  output logic [1:0]       d2h_req_opcode,
  output logic [43:6]      d2h_req_addr,
  output logic [11:0]      d2h_req_cqid,
  input  logic             d2h_req_crd,
  output logic             d2h_rsp_valid,
  output logic [1:0]       d2h_rsp_opcode,
  output logic [1:0]       d2h_rsp_state,
  output logic             d2h_rsp_fwd,
  output logic [11:0]      d2h_rsp_uqid,
  input  logic             d2h_rsp_crd,
  output logic             d2h_data_valid,
  output logic [511:0]     d2h_data_data,
  output logic [11:0]      d2h_data_uqid,
  output logic             d2h_data_poison,
  input  logic             d2h_data_crd,

  input  logic [3:0]       accept_valid,
  input  logic [3:0][11:0] accept_uqid,
  input  logic             accept_arriving,
  output logic [3:0]       accept_grant,

  output logic             shared_ok,
  output logic             pass_ok,
  input  logic             shared_pending,
  input  logic             decline_valid,
  input  logic [11:0]      decline_uqid,
  input  logic [10:6]      decline_addr,
  input  logic             snoop_arriving,

  input  logic             stash_valid,
  input  logic [43:6]      stash_addr,
  input  logic [3:0]       accept_taken,
  input  logic [3:0][2:0]  accept_set,
  input  logic             install_ahead,

  input  logic             snoop_valid,
  input  logic             snoop_pass,
  input  logic [11:0]      snoop_uqid,
  input  logic [1:0]       snoop_state,
  input  logic             snoop_fwd,
  input  logic             snoop_stored_fwd,
  input  logic             snoop_poison,
  input  logic [511:0]     snoop_data,
  output logic             snoop_take,

  input  logic             up_valid,
  input  logic [1:0]       up_opcode,
  input  logic [43:6]      up_addr,
  input  logic [4:0]       up_cqid,
  output logic             up_ready,

  output logic [43:6]      check_addr,
  input  logic             check_inflight,
  input  logic             memory_line_valid
);

  logic [5:0]  req_credits;
  logic [5:0]  rsp_credits;
  logic [5:0]  data_credits;
  logic        shared_turn;
  logic        shared_arrival;
  logic        direct_ok;
  logic        direct_pending;
  logic [2:0]  last;
  logic [2:0]  index;
  logic [3:0]  position;
  logic [4:0]  request;
  logic [4:0]  grant;
  logic        shared_send;
  logic        snoop_send;
  logic        rsp_send;
  logic        data_send;
  logic        req_send;
  logic        up_take;
  logic        up_direct;
  logic        hold_inflight;
  logic        check_shared;
  logic        stash_ahead;
  logic [31:0] stash_open;
  logic [31:0] stash_rise;
  logic [31:0] stash_fall;
  logic [31:0][4:0] stash_count;
  logic [4:0]  check_index;
  logic        line_stash;
  logic        stash_wait;
  logic        head_fresh;
  logic [4:0]  head_ahead;
  logic        head_load;
  logic        hold_valid;
  logic [1:0]  hold_opcode;
  logic [43:6] hold_addr;
  logic [4:0]  hold_cqid;
  logic        next_valid;
  logic [1:0]  next_opcode;
  logic [43:6] next_addr;
  logic [4:0]  next_cqid;
  logic        hold_valid_next;
  logic        next_valid_next;
  logic [11:0] accept_pick;
  logic [511:0] data_inverted;

  // response channel
  // The shared bus may be granted in a cycle of its turn, decided a cycle ahead, and its answer
  // arrives in the next cycle, which is then closed to the accepts and the snoop head. So neither
  // side's grant waits for the other's and the banks' rsp_ready starts from flops. The shared bus
  // gets a turn after a decline or a forwarded line shows at a bank, and gives it back at once when
  // accepts wait. Its grant keeps a credit of each kind for the arrival, beside whatever this cycle's
  // send spends.
  // The arrival is taken from the router's registered grant, not from the turn, since at one credit
  // a cycle closed after every turn would leave neither side a cycle to send in.
  assign shared_arrival = decline_valid || snoop_arriving;
  assign shared_ok = shared_turn && (rsp_credits > 6'd1 || (rsp_credits != '0 && !shared_arrival));
  assign pass_ok = shared_ok && (data_credits > 6'd1 || (data_credits != '0 && !shared_arrival));
  assign shared_send = decline_valid || snoop_pass;
  assign direct_ok = !shared_arrival && rsp_credits != '0 && !(shared_turn && rsp_credits == 6'd1);
  assign request[3:0] = accept_valid & {4{direct_ok}};
  assign request[4] = snoop_valid && direct_ok && (!snoop_stored_fwd || data_credits != '0);
  assign direct_pending = accept_valid != '0 || accept_arriving || snoop_valid;

  always_comb begin
    grant = '0;
    for (int k = 1; k <= 5; k++) begin
      position = 4'(last) + 4'(k);
      index = position >= 4'd5 ? 3'(position - 4'd5) : 3'(position);
      if (request[index] && grant == '0) begin
        grant[index] = 1'b1;
      end
    end
  end

  assign accept_grant = grant[3:0];
  assign snoop_take = grant[4];
  assign snoop_send = snoop_take || snoop_pass;
  assign rsp_send = shared_send || grant != '0;
  assign data_send = snoop_send && snoop_fwd;

  always_comb begin
    accept_pick = '0;
    for (int b = 0; b < 4; b++) begin
      accept_pick = accept_pick | ({12{grant[b]}} & accept_uqid[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd4;
      shared_turn <= 1'b0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        if (grant[k]) begin
          last <= 3'(k);
        end
      end
      shared_turn <= shared_pending && !(shared_turn && direct_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2h_rsp_valid <= 1'b0;
      d2h_data_valid <= 1'b0;
    end else begin
      d2h_rsp_valid <= rsp_send;
      d2h_data_valid <= data_send;
    end
  end

  always_ff @(posedge clk) begin
    if (decline_valid) begin
      d2h_rsp_opcode <= D2H_STASH_DECLINE;
      d2h_rsp_state <= ST_I;
      d2h_rsp_fwd <= 1'b0;
      d2h_rsp_uqid <= decline_uqid;
    end else if (snoop_send) begin
      d2h_rsp_opcode <= D2H_SNOOP_RSP;
      d2h_rsp_state <= snoop_state;
      d2h_rsp_fwd <= snoop_fwd;
      d2h_rsp_uqid <= snoop_uqid;
    end else if (grant != '0) begin
      d2h_rsp_opcode <= D2H_STASH_ACCEPT;
      d2h_rsp_state <= ST_I;
      d2h_rsp_fwd <= 1'b0;
      d2h_rsp_uqid <= accept_pick;
    end
    if (data_send) begin
      data_inverted <= ~snoop_data;
      d2h_data_uqid <= snoop_uqid;
      d2h_data_poison <= snoop_poison;
    end
  end

  // The line is held inverted because the library's flops have only a QN output, which then
  // drives the pins without an inverter per bit.
  assign d2h_data_data = ~data_inverted;

  // unanswered stashes
  // Counter i counts the stashes whose line address bits [10:6] (set [2:0] and bank) equal i, from
  // csp_host_rx's register until the accept is taken at the bank's pins or the declined line enters
  // the memory write table, which then holds a read-shared of the line by itself. A bank holds at
  // most 16 (6 before the arbiters, which the request credits limit, 8 in its queue with the grants
  // on their way, and its response and skid registers), so five bits never wrap. A bank answers its
  // stashes in the order they arrived, so a counter's answers come in the order of its stashes.
  for (genvar i = 0; i < 32; i++) begin : g_stash
    logic [4:0] count;

    assign stash_rise[i] = stash_valid && stash_addr[10:6] == 5'(i);
    assign stash_fall[i] = (accept_taken[i % 4] && accept_set[i % 4] == 3'(i / 4))
                           || (decline_valid && decline_addr == 5'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 5'(stash_rise[i]) - 5'(stash_fall[i]);
      end
    end

    assign stash_open[i] = count != '0;
    assign stash_count[i] = count;
  end

  // stashes ahead of the head
  // In its first cycle the head waits on its counter as the direct path does, and takes the count,
  // with the stash in csp_host_rx's register. From then on it waits only for that many answers of
  // the counter and for a stash of its own line, which takes the count again. Stashes of other lines
  // that arrive later would otherwise hold it for as long as they keep coming.
  assign check_index = check_addr[10:6];
  assign line_stash = stash_valid && stash_addr == check_addr;
  assign stash_wait = head_fresh ? (stash_open[check_index] || stash_rise[check_index])
                                 : (head_ahead != '0 || line_stash);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fresh <= 1'b1;
      head_ahead <= '0;
    end else begin
      head_fresh <= head_load;
      if (head_fresh || line_stash) begin
        head_ahead <= stash_count[check_index] + 5'(stash_rise[check_index]) - 5'(stash_fall[check_index]);
      end else if (head_ahead != '0 && stash_fall[check_index]) begin
        head_ahead <= head_ahead - 5'd1;
      end
    end
  end

  // request channel
  // Upgrades queue in two places, the head and one behind it, so the tracker can hand one over in
  // every cycle while up_ready still comes from a flop. The head waits while a write of its line is
  // in flight. An upgrade that finds the queue empty goes straight to the output register, checked
  // against the writes in flight in the cycle it is taken, and against any line entering the table
  // then, which the head would see in the next cycle.
  // A read-shared also waits while a stash that may be of its line is unanswered, including one in
  // csp_host_rx's register in this cycle, which is counted only from the next, and while an owned
  // install that may be of its line has no result yet (install_ahead). The direct path is always
  // an upgrade's first cycle here, so it waits on the whole counter.
  assign up_take = up_valid && up_ready;
  assign check_addr = hold_valid ? hold_addr : up_addr;
  assign check_shared = (hold_valid ? hold_opcode : up_opcode) == D2H_RD_SHARED;
  assign stash_ahead = check_shared && (stash_wait || install_ahead);
  assign up_direct = up_take && !hold_valid && !next_valid && req_credits != '0 && !check_inflight
                     && !stash_ahead && !memory_line_valid;
  assign hold_inflight = hold_valid && (check_inflight || stash_ahead);
  assign req_send = (hold_valid && req_credits != '0 && !hold_inflight) || up_direct;
  assign head_load = !hold_valid || req_send;
  assign hold_valid_next = head_load ? (next_valid || (up_take && !up_direct)) : 1'b1;
  assign next_valid_next = head_load ? (next_valid && up_take) : (next_valid || up_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      next_valid <= 1'b0;
      up_ready <= 1'b0;
      d2h_req_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      next_valid <= next_valid_next;
      up_ready <= !(hold_valid_next && next_valid_next);
      d2h_req_valid <= req_send;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && next_valid) begin
      hold_opcode <= next_opcode;
      hold_addr <= next_addr;
      hold_cqid <= next_cqid;
    end else if (head_load) begin
      hold_opcode <= up_opcode;
      hold_addr <= up_addr;
      hold_cqid <= up_cqid;
    end
    if (up_take && (next_valid || !head_load)) begin
      next_opcode <= up_opcode;
      next_addr <= up_addr;
      next_cqid <= up_cqid;
    end
    if (up_direct) begin
      d2h_req_opcode <= up_opcode;
      d2h_req_addr <= up_addr;
      d2h_req_cqid <= {7'd0, up_cqid};
    end else if (req_send) begin
      d2h_req_opcode <= hold_opcode;
      d2h_req_addr <= hold_addr;
      d2h_req_cqid <= {7'd0, hold_cqid};
    end
  end

  // outbound credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credits <= '0;
      rsp_credits <= '0;
      data_credits <= '0;
    end else begin
      req_credits <= req_credits + 6'(d2h_req_crd) - 6'(req_send);
      rsp_credits <= rsp_credits + 6'(d2h_rsp_crd) - 6'(rsp_send);
      data_credits <= data_credits + 6'(d2h_data_crd) - 6'(data_send);
    end
  end

endmodule
