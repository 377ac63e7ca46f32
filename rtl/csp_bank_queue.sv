module csp_bank_queue
  import csp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,

  input  logic        req_valid,
  input  logic [2:0]  req_op,
  input  logic [6:0]  req_set,
  input  logic [28:0] req_tag,
  input  logic [11:0] req_id,
  input  logic [1:0]  req_attr,
  output logic        req_room,
  output logic        req_room_install,

  input  logic        stage_valid,
  input  logic        stage_line,
  input  logic        advance,
  input  logic        retire,
  output logic        lookup_valid,
  output logic        lookup_fire,
  output logic        lookup_updates,
  output logic [2:0]  selected,
  output logic [2:0]  lookup_op,
  output logic [6:0]  lookup_set,
  output logic [28:0] lookup_tag,
  output logic [11:0] lookup_id,
  output logic [1:0]  lookup_attr,
  output logic [7:0]  entry_write,

  output logic        read_issue,
  output logic [6:0]  read_set
);

  logic [2:0]  entry_op   [8];
  logic [6:0]  entry_set  [8];
  logic [28:0] entry_tag  [8];
  logic [11:0] entry_id   [8];
  logic [1:0]  entry_attr [8];

  logic [2:0]  head;
  logic [3:0]  count;
  logic [3:0]  bound;
  logic [2:0]  tail;
  logic [2:0]  lookup_entry;
  logic [2:0]  next_lookup;
  logic        full;
  logic        waiting;
  logic        push;
  logic        read_allowed;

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

  // entry selection
  // The head entry stays until its response is registered. A response that returns the request
  // line takes the entry select in that cycle, and the lookup behind it waits.
  assign lookup_entry = head + {2'd0, stage_valid};
  assign selected = (stage_valid && stage_line) ? head : lookup_entry;
  assign lookup_op = entry_op[selected];
  assign lookup_set = entry_set[selected];
  assign lookup_tag = entry_tag[selected];
  assign lookup_id = entry_id[selected];
  assign lookup_attr = entry_attr[selected];

  assign lookup_updates = (lookup_op != BK_ENG_RD) && (lookup_op != BK_PREFETCH);
  assign lookup_fire = lookup_valid && advance;

  // next tag read
  // An updating lookup owns the tag port at the end of its cycle, so the next read waits a cycle.
  assign read_allowed = init_done && (!lookup_valid || (advance && !lookup_updates));
  assign waiting = count > ({3'd0, stage_valid} + {3'd0, lookup_valid});
  assign next_lookup = lookup_entry + {2'd0, lookup_valid};
  assign read_set = waiting ? entry_set[next_lookup] : req_set;
  assign read_issue = read_allowed && (waiting || req_valid);

  // occupancy and room flags
  // The bound assumes a request arrives this cycle whenever the install flag is up and ignores pops.
  assign push = req_valid && !full;
  assign bound = count + {3'd0, req_room_install};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      count <= 4'd0;
      lookup_valid <= 1'b0;
      req_room <= 1'b0;
      req_room_install <= 1'b0;
    end else begin
      head <= head + {2'd0, retire};
      count <= count + {3'd0, push} - {3'd0, retire};
      lookup_valid <= read_issue || (lookup_valid && !advance);
      req_room <= init_done && (bound <= 4'd6);
      req_room_install <= init_done && (bound <= 4'd7);
    end
  end

endmodule
