module csp_bank_queue
  import csp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        sweep,
  output logic        init_done,

  input  logic        req_valid,
  input  logic [2:0]  req_op,
  input  logic [6:0]  req_set,
  input  logic [28:0] req_tag,
  input  logic [11:0] req_id,
  input  logic [1:0]  req_attr,
  output logic        req_room,
  output logic        req_room_install,

  input  logic        stage_valid,
  input  logic        line_busy,
  input  logic        advance,
  input  logic        retire,
  output logic        lookup_valid,
  output logic        lookup_fire,
  output logic        lookup_updates,
  output logic [2:0]  lookup_op,
  output logic [6:0]  lookup_set,
  output logic [28:0] lookup_tag,
  output logic [11:0] lookup_id,
  output logic [1:0]  lookup_attr,

  output logic [7:0]  entry_write,
  output logic [7:0]  issue_select,
  output logic        lookup_load,
  output logic        lookup_port,

  output logic        read_issue,
  output logic [6:0]  tag_addr
);

  logic [2:0]  entry_op   [8];
  logic [6:0]  entry_set  [8];
  logic [28:0] entry_tag  [8];
  logic [11:0] entry_id   [8];
  logic [1:0]  entry_attr [8];

  logic [2:0]  head;
  logic [2:0]  issue;
  logic [3:0]  count;
  logic [3:0]  backlog;
  logic [3:0]  occupancy;
  logic [3:0]  bound;
  logic        room_install_q;
  logic [2:0]  tail;
  logic [2:0]  after;
  logic [2:0]  issue_op;
  logic [6:0]  after_set;
  logic [6:0]  set_next;
  logic [6:0]  tag_set;
  logic        tag_port;
  logic        issue_updates;
  logic        queued_updates;
  logic        lookup_valid_next;
  logic        lookup_updates_next;
  logic        waiting;
  logic        waiting_next;
  logic        hold;
  logic        full;
  logic        push;

  // entry storage
  // The tail entry is free, so it takes the port every cycle and req_valid only moves the count.
  assign full = count[3];
  assign tail = head + count[2:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_write[i] = !full && (tail == 3'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (entry_write[i]) begin
        entry_op[i] <= req_op;
        entry_set[i] <= req_set;
        entry_tag[i] <= req_tag;
        entry_id[i] <= req_id;
        entry_attr[i] <= req_attr;
      end
    end
  end

  // next tag read
  // Entries leave in order. The head stays until its response is registered, and the issue entry is
  // the next one to read the tag macro. An updating lookup owns the tag port at the end of its cycle,
  // so the next read waits a cycle. With no entry waiting, the read takes the request on the port,
  // which lands in the issue entry.
  assign after = issue + 3'd1;
  assign backlog = count - {3'd0, stage_valid} - {3'd0, lookup_valid};
  assign hold = lookup_valid && !advance;
  assign lookup_fire = lookup_valid && advance;
  assign lookup_load = !sweep && !line_busy && (!lookup_valid || (advance && !lookup_updates));
  assign lookup_port = !waiting;
  assign read_issue = lookup_load && (waiting || req_valid);

  assign issue_op = waiting ? entry_op[issue] : req_op;
  assign issue_updates = (issue_op != BK_ENG_RD) && (issue_op != BK_PREFETCH);
  assign queued_updates = (entry_op[issue] != BK_ENG_RD) && (entry_op[issue] != BK_PREFETCH);
  assign lookup_valid_next = read_issue || hold;
  assign lookup_updates_next = read_issue ? issue_updates : lookup_updates;
  assign waiting_next = waiting ? !((backlog == 4'd1) && read_issue && !push) : (push && !read_issue);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      issue_select[i] = issue == 3'(i);
    end
  end

  // lookup fields
  // They are loaded with the tag read, so the lookup cycle starts from flops.
  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_op <= issue_op;
      lookup_set <= waiting ? entry_set[issue] : req_set;
      lookup_tag <= waiting ? entry_tag[issue] : req_tag;
      lookup_id <= waiting ? entry_id[issue] : req_id;
      lookup_attr <= waiting ? entry_attr[issue] : req_attr;
    end
  end

  // tag address
  // The address is a register loaded a cycle ahead, or the request port when the queue is bypassed.
  // It holds the issue entry's set, or the set an updating lookup has just read and then writes.
  // The cases below are chosen so that req_valid never steers the set.
  assign tag_addr = tag_port ? req_set : tag_set;
  assign after_set = (backlog > 4'd1) ? entry_set[after] : req_set;

  always_comb begin
    if (sweep) begin
      set_next = tag_set + 7'd1;
    end else if (hold && lookup_updates) begin
      set_next = tag_set;
    end else if (!waiting) begin
      set_next = req_set;
    end else if (lookup_load) begin
      set_next = queued_updates ? tag_set : after_set;
    end else begin
      set_next = entry_set[issue];
    end
  end

  // sweep
  // After reset the tag address register walks every set, writing zero words, before the first lookup.
  // The port copy of the sweep flag is a register of its own, so that the output sees no internal load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      init_done <= 1'b0;
      tag_set <= 7'd0;
      tag_port <= 1'b0;
    end else begin
      sweep <= sweep && !(&tag_set);
      init_done <= !sweep || (&tag_set);
      tag_set <= set_next;
      tag_port <= !sweep && !(lookup_valid_next && lookup_updates_next) && !waiting_next;
    end
  end

  // occupancy and room flags
  // The top registers the flags once more and its request once more, so two grants the count cannot
  // see yet may be on their way. One is assumed for each of the last two cycles with the install flag up.
  assign push = req_valid && !full;
  assign occupancy = count + {3'd0, push} - {3'd0, retire};
  assign bound = occupancy + {3'd0, req_room_install} + {3'd0, room_install_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      issue <= 3'd0;
      count <= 4'd0;
      waiting <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_updates <= 1'b0;
      req_room <= 1'b0;
      req_room_install <= 1'b0;
      room_install_q <= 1'b0;
    end else begin
      head <= head + {2'd0, retire};
      issue <= issue + {2'd0, read_issue};
      count <= occupancy;
      waiting <= waiting_next;
      lookup_valid <= lookup_valid_next;
      lookup_updates <= lookup_updates_next;
      req_room <= !sweep && (bound <= 4'd6);
      req_room_install <= !sweep && (bound <= 4'd7);
      room_install_q <= req_room_install;
    end
  end

endmodule
