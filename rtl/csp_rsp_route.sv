module csp_rsp_route
  import csp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [3:0]           rsp_valid,
  input  logic [3:0][3:0]      rsp_type,
  input  logic [3:0][11:0]     rsp_id,
  input  logic [3:0][1:0]      rsp_state,
  input  logic [3:0]           rsp_fwd,
  input  logic [3:0][1:0]      rsp_status,
  input  logic [3:0][6:0]      rsp_set,
  input  logic [3:0][28:0]     rsp_tag,
  input  logic [3:0][511:0]    rsp_data,
  output logic [3:0]           rsp_ready,

  output logic [3:0]           accept_valid,
  output logic [3:0][11:0]     accept_uqid,
  output logic                 accept_arriving,
  input  logic [3:0]           accept_grant,
  output logic                 host_pending,
  output logic [3:0]           accept_taken,

  input  logic                 brsp_ready,
  input  logic                 memwr_ready,
  input  logic                 memwr_ready_two,
  input  logic [3:0]           bank_push,
  input  logic                 shared_ok,
  input  logic [3:0]           snoop_open,
  input  logic                 fill_valid,

  input  logic                 install_taken,
  input  logic [4:0]           install_id,
  input  logic [1:0]           install_attr,

  output logic                 tracker_valid,
  output logic                 memory_valid,
  output logic                 decline_valid,
  output logic                 snoop_valid,
  output logic                 read_valid,
  output logic                 write_done_valid,
  output logic [3:0]           shared_type,
  output logic [11:0]          shared_id,
  output logic [1:0]           shared_state,
  output logic                 shared_fwd,
  output logic [1:0]           shared_status,
  output logic [43:6]          shared_addr,
  output logic [511:0]         shared_data
);

  localparam logic [1:0] ATTR_M_OWNED = 2'b11;
  localparam logic [1:0] ATTR_S_OWNED = 2'b00;

  logic [3:0] request;
  logic [3:0] grant;
  logic [3:0] granted;
  logic [3:0] accept_push;
  logic [3:0][1:0] accept_count;
  logic [3:0][11:0] accept_next;
  logic [1:0] last;
  logic [1:0] fair_last;
  logic       held_first;
  logic [1:0] held_most;
  logic [3:0][4:0] held;
  logic [1:0] index;
  logic [1:0] shared_bank;
  logic [31:0] owned_install;
  logic [3:0] owned;
  logic [3:0] snoop_taken;
  logic       fill_due;
  logic       miss_valid;
  logic [3:0] to_tracker;
  logic [3:0] to_memory;
  logic [3:0] is_decline;
  logic [3:0] is_snoop;
  logic [3:0] is_read;
  logic [3:0] is_write_done;
  logic [3:0] is_miss;
  logic       memory_ready;
  logic       memory_valid_last;
  logic       snoop_waiting;
  logic       tracker_ready;
  logic [3:0]  select_type;
  logic [11:0] select_id;
  logic [1:0]  select_state;
  logic        select_fwd;
  logic [1:0]  select_status;
  logic [43:6] select_addr;

  // a refused install reports the line's present state, so ownership is kept per entry as the install is granted
  always_ff @(posedge clk) begin
    if (install_taken) begin
      owned_install[install_id] <= install_attr == ATTR_M_OWNED || install_attr == ATTR_S_OWNED;
    end
  end

  assign owned = {owned_install[rsp_id[3][4:0]], owned_install[rsp_id[2][4:0]],
                  owned_install[rsp_id[1][4:0]], owned_install[rsp_id[0][4:0]]};

  // Consumers see the bus a cycle after the grant, so a ready flag that stands for room for one line
  // is not used while the bus register holds a line for that consumer. The memory writes' flags stand
  // for room for one line and for two, so the memory consumer can be granted in every cycle.
  assign memory_ready = (memwr_ready_two || (memwr_ready && !memory_valid))
                        && !(snoop_waiting && (memory_valid || memory_valid_last));

  // A forwarded snoop answer needs a cycle with no memory line on the bus and none entering the
  // table in the cycle before, whose in-flight check counts it. While one waits at a bank the memory
  // consumer is therefore granted at most every third cycle, so back-to-back declines of other banks
  // cannot keep it out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_valid_last <= 1'b0;
      snoop_waiting <= 1'b0;
    end else begin
      memory_valid_last <= memory_valid;
      snoop_waiting <= (rsp_valid & ~granted & ~grant & is_snoop & rsp_fwd) != '0;
    end
  end

  // brsp_ready falls only in the cycle after a write's miss meets a fill from the host, so the tracker
  // is refused in the cycle after a miss only when a fill arrives with it
  assign tracker_ready = brsp_ready && !(miss_valid && fill_valid);

  // A host fill is passed to the engine two cycles after it leaves csp_host_rx, which is the cycle
  // in which a read granted now reaches csp_eng_if, and the return slots take one line per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_due <= 1'b0;
    end else begin
      fill_due <= fill_valid;
    end
  end

  // a snoop answer without data is always taken, a forwarded line only when csp_snoop can pass it on,
  // and not behind a memory write whose table entry its in-flight check would not yet see
  assign snoop_taken = ~rsp_fwd | ({4{!memory_valid}} & {snoop_open[rsp_id[3][1:0]], snoop_open[rsp_id[2][1:0]],
                                                          snoop_open[rsp_id[1][1:0]], snoop_open[rsp_id[0][1:0]]});

  // every consumer of the type must be ready in the next cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      accept_push[b] = rsp_valid[b] && rsp_type[b] == RSP_STASH_ACCEPT && accept_count[b] != 2'd2;
      case (rsp_type[b])
        RSP_STASH_ACCEPT:    request[b] = 1'b0;
        RSP_STASH_DECLINE:   request[b] = memory_ready && shared_ok;
        RSP_SNOOP:           request[b] = snoop_taken[b];
        RSP_ENG_RD_DATA:     request[b] = tracker_ready && !fill_due;
        RSP_ENG_WR_DONE,
        RSP_MISS,
        RSP_PREFETCH_HIT,
        RSP_INSTALL_DONE,
        RSP_INSTALL_DROPPED: request[b] = tracker_ready;
        RSP_INSTALL_REFUSED: request[b] = tracker_ready && (!owned[b] || memory_ready);
        default:             request[b] = 1'b1;
      endcase
      request[b] = request[b] && rsp_valid[b] && !granted[b];
    end
  end

  // a decline or a forwarded snoop line waits for a turn on the host response channel
  // A granted bank still shows its line in the cycle after its grant and may hold another behind it,
  // which it shows in the next cycle; counting the granted line keeps the turn for that one, so a bank
  // that alone holds declines passes one every second cycle, not every third.
  always_comb begin
    host_pending = 1'b0;
    for (int b = 0; b < 4; b++) begin
      host_pending = host_pending || (rsp_valid[b] && (rsp_type[b] == RSP_STASH_DECLINE
                                                       || (rsp_type[b] == RSP_SNOOP && rsp_fwd[b])));
    end
  end

  // round robin over the banks
  always_comb begin
    grant = '0;
    for (int k = 1; k <= 4; k++) begin
      index = last + 2'(k);
      if (request[index] && grant == '0) begin
        grant[index] = 1'b1;
      end
    end
  end

  // Each bank's requests in its queue, pipeline and response registers, counted from the requests at
  // its pins and the responses it gives up. The counts saturate, since they only order the banks.
  for (genvar b = 0; b < 4; b++) begin : g_held
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held[b] <= '0;
      end else if (bank_push[b] && !rsp_ready[b] && held[b] != '1) begin
        held[b] <= held[b] + 5'd1;
      end else if (!bank_push[b] && rsp_ready[b] && held[b] != '0) begin
        held[b] <= held[b] - 5'd1;
      end
    end
  end

  always_comb begin
    logic [4:0] most;
    held_most = '0;
    most = held[0];
    for (int b = 1; b < 4; b++) begin
      if (held[b] > most) begin
        held_most = 2'(b);
        most = held[b];
      end
    end
  end

  // The ingress keeps arrival order, so a bank whose queue fills holds every stash behind the head,
  // the other banks drain, and the bank left alone passes a response only every second cycle.
  // Every second cycle the order therefore starts at the bank that holds the most, which then drains
  // at its full rate whatever the others hold. The other cycles keep a round robin of their own, so
  // no bank waits without bound.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
      fair_last <= 2'd3;
      held_first <= 1'b0;
    end else begin
      if (grant != '0 && !held_first) begin
        fair_last <= shared_bank;
      end
      held_first <= !held_first;
      if (!held_first) begin
        last <= held_most - 2'd1;
      end else begin
        last <= fair_last;
      end
    end
  end

  // late ready
  // A granted bank is released a cycle after its grant, so it still shows the granted line while the
  // consumers take it. The wide select then runs from the granted register beside the router instead
  // of waiting for the banks' response types, and the banks' rsp_ready starts from a flop. A bank
  // is not granted in that cycle, since it still shows the line already granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= grant;
    end
  end

  assign rsp_ready = granted | accept_push;

  // accept queues
  // Each bank's accepts are taken at once into two entries of their own, beside the bank's pins, so
  // that rsp_ready does not wait for the d2h channel's turn in csp_host_tx, and the turn is taken from
  // the queues' heads in the next cycle.
  for (genvar b = 0; b < 4; b++) begin : g_accept
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        accept_count[b] <= '0;
      end else begin
        accept_count[b] <= accept_count[b] + 2'(accept_push[b]) - 2'(accept_grant[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (accept_push[b] && (accept_count[b] == 2'd0 || (accept_count[b] == 2'd1 && accept_grant[b]))) begin
        accept_uqid[b] <= rsp_id[b];
      end else if (accept_grant[b]) begin
        accept_uqid[b] <= accept_next[b];
      end
      if (accept_push[b]) begin
        accept_next[b] <= rsp_id[b];
      end
    end

    assign accept_valid[b] = accept_count[b] != 2'd0;
  end

  // an accept entering its queue gives the d2h channel's turn back, as one at a queue's head does
  assign accept_arriving = accept_push != '0;
  assign accept_taken = accept_push;

  // select
  always_comb begin
    shared_bank = '0;
    select_type = '0;
    select_id = '0;
    select_state = '0;
    select_fwd = 1'b0;
    select_status = '0;
    select_addr = '0;
    for (int b = 0; b < 4; b++) begin
      shared_bank = shared_bank | ({2{grant[b]}} & 2'(b));
      select_type = select_type | ({4{grant[b]}} & rsp_type[b]);
      select_id = select_id | ({12{grant[b]}} & rsp_id[b]);
      select_state = select_state | ({2{grant[b]}} & rsp_state[b]);
      select_fwd = select_fwd | (grant[b] & rsp_fwd[b]);
      select_status = select_status | ({2{grant[b]}} & rsp_status[b]);
      select_addr = select_addr | ({38{grant[b]}} & {rsp_tag[b], rsp_set[b], 2'(b)});
    end
  end

  // consumer flags
  // Each bank's type is decoded ahead of the grant, and every consumer takes its own registered flag,
  // so neither the banks' rsp_ready nor a consumer's line enable waits for the bus type.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      to_tracker[b] = rsp_type[b] >= RSP_ENG_RD_DATA && rsp_type[b] <= RSP_INSTALL_REFUSED;
      is_decline[b] = rsp_type[b] == RSP_STASH_DECLINE;
      to_memory[b] = is_decline[b] || (rsp_type[b] == RSP_INSTALL_REFUSED && owned[b]);
      is_snoop[b] = rsp_type[b] == RSP_SNOOP;
      is_read[b] = rsp_type[b] == RSP_ENG_RD_DATA;
      is_write_done[b] = rsp_type[b] == RSP_ENG_WR_DONE;
      is_miss[b] = rsp_type[b] == RSP_MISS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_valid <= 1'b0;
      memory_valid <= 1'b0;
      decline_valid <= 1'b0;
      snoop_valid <= 1'b0;
      read_valid <= 1'b0;
      write_done_valid <= 1'b0;
      miss_valid <= 1'b0;
    end else begin
      tracker_valid <= (grant & to_tracker) != '0;
      memory_valid <= (grant & to_memory) != '0;
      decline_valid <= (grant & is_decline) != '0;
      snoop_valid <= (grant & is_snoop) != '0;
      read_valid <= (grant & is_read) != '0;
      write_done_valid <= (grant & is_write_done) != '0;
      miss_valid <= (grant & is_miss) != '0;
    end
  end

  // shared response header register
  always_ff @(posedge clk) begin
    shared_type <= select_type;
    shared_id <= select_id;
    shared_state <= select_state;
    shared_fwd <= select_fwd;
    shared_status <= select_status;
    shared_addr <= select_addr;
  end

  // line select
  // Each pair of banks' lines is merged beside the pair, so one line per pair reaches the centre. At
  // most one bank is granted, so the centre's stage is a plain OR.
  logic [511:0] pair_west_data;
  logic [511:0] pair_east_data;

  csp_rsp_pair u_pair_west (
    .granted   (granted[1:0]),
    .rsp_data  (rsp_data[1:0]),
    .pair_data (pair_west_data)
  );

  csp_rsp_pair u_pair_east (
    .granted   (granted[3:2]),
    .rsp_data  (rsp_data[3:2]),
    .pair_data (pair_east_data)
  );

  assign shared_data = pair_west_data | pair_east_data;

endmodule
