module csp_mem_wr
  import csp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      line_valid,
  input  logic                      line_decline,
  input  logic [4:0]                line_entry,
  input  logic [43:6]               line_addr,
  output logic                      line_room,
  output logic                      line_room_two,
  output logic [5:0]                line_id,
  input  logic [MEM_WAIT_LINES-1:0] line_place,
  output logic [MEM_WAIT_LINES-1:0] wait_clear,

  input  logic                      b_valid,
  input  logic [5:0]                b_id,
  input  logic [1:0]                b_resp,

  output logic                      done_valid,
  output logic [4:0]                done_id,
  output logic                      write_error,

  input  logic [43:6]               snoop_addr,
  output logic                      snoop_inflight,
  input  logic [43:6]               request_addr,
  output logic                      request_inflight
);

  localparam int SLOTS = MEM_DECLINE_SLOTS;

  // in-flight table: a decline in slot k uses id 32+k, a refused install keeps its entry as id
  logic [SLOTS-1:0] slot_valid;
  logic [43:6]      slot_addr [SLOTS];
  logic [5:0]       slot_id [SLOTS];
  logic [SLOTS-1:0] slot_take;
  logic [SLOTS-1:0] slot_free;
  logic [3:0]       take_index;
  logic [5:0]       take_id;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] line_older;
  logic             snoop_match;

  always_comb begin
    slot_take = '0;
    take_index = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        take_index = 4'(k);
      end
    end
    if (line_valid) begin
      slot_take[take_index] = 1'b1;
    end
  end

  assign take_id = line_decline ? (MEM_ID_DECLINE_BASE | 6'(take_index)) : {1'b0, line_entry};
  assign line_id = take_id;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_free[k] = b_valid && slot_valid[k] && slot_id[k] == b_id;
    end
  end

  assign valid_next = (slot_valid & ~slot_free) | slot_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_take[k]) begin
        slot_addr[k] <= line_addr;
        slot_id[k] <= take_id;
      end
    end
  end

  // a line waits for the B of every older write of the same line
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      line_older[k] = slot_valid[k] && !slot_free[k] && slot_addr[k] == line_addr;
    end
  end

  always_comb begin
    snoop_match = 1'b0;
    request_inflight = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      snoop_match = snoop_match || (slot_valid[k] && slot_addr[k] == snoop_addr);
      request_inflight = request_inflight || (slot_valid[k] && slot_addr[k] == request_addr);
    end
  end

  // The snoop check is registered to keep it off the response arbitration path. A line entering
  // the table in the same cycle may be the snoop's, so it counts as a match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_inflight <= 1'b1;
    end else begin
      snoop_inflight <= snoop_match || line_valid;
    end
  end

  // The line buffer stands beside the memory ports. Each waiting line is held there until every
  // older write of its line has had its B, which the table tells it through a register.
  logic [SLOTS-1:0] wait_older [MEM_WAIT_LINES];
  logic [SLOTS-1:0] wait_older_next [MEM_WAIT_LINES];

  for (genvar p = 0; p < MEM_WAIT_LINES; p++) begin : g_wait
    assign wait_older_next[p] = (line_valid && line_place[p]) ? line_older : (wait_older[p] & ~slot_free);

    always_ff @(posedge clk) begin
      wait_older[p] <= wait_older_next[p];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_clear[p] <= 1'b0;
      end else begin
        wait_clear[p] <= wait_older_next[p] == '0;
      end
    end
  end

  // room after this cycle for one line, and for two
  logic [$clog2(SLOTS+1)-1:0] used_next;

  always_comb begin
    used_next = '0;
    for (int k = 0; k < SLOTS; k++) begin
      used_next = used_next + $bits(used_next)'(valid_next[k]);
    end
  end

  assign line_room = used_next < $bits(used_next)'(SLOTS);
  assign line_room_two = used_next < $bits(used_next)'(SLOTS - 1);

  assign done_valid = b_valid && !b_id[5];
  assign done_id = b_id[4:0];
  assign write_error = b_valid && b_resp != 2'd0;

endmodule
