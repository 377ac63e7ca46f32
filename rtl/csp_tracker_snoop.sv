module csp_tracker_snoop
  import csp_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               snp_valid,
  input  logic [1:0]         snp_slot,
  input  logic [2:0]         snp_op,
  input  logic [ENTRIES-1:0] hit,

  input  logic [ENTRIES-1:0] wait_class,
  input  logic [ENTRIES-1:0] ready,
  input  logic [ENTRIES-1:0] state_s,
  input  logic [ENTRIES-1:0] state_e,
  input  logic [ENTRIES-1:0] state_m,

  output logic [ENTRIES-1:0] waited,
  output logic [ENTRIES-1:0] read_pending,
  output logic [ENTRIES-1:0] effect,
  output logic [2:0]         effect_op,

  output logic               snp_res_valid,
  output logic [1:0]         snp_res_slot,
  output logic [1:0]         snp_res_kind,
  output logic [1:0]         snp_res_state,
  output logic               snp_res_fwd,

  output logic               forward_valid,
  output logic [1:0]         forward_slot,
  output logic [ENTRIES-1:0] forward_entries,
  input  logic               forward_taken
);

  localparam logic [1:0] KIND_BANK = 2'd0;
  localparam logic [1:0] KIND_BUFFER = 2'd1;
  localparam logic [1:0] KIND_WAIT = 2'd2;

  // one queue place per snoop slot, so neither queue can overflow
  localparam int DEPTH = 4;

  logic [DEPTH-1:0]              wait_valid;
  logic [DEPTH-1:0][1:0]         wait_slot;
  logic [DEPTH-1:0][2:0]         wait_op;
  logic [DEPTH-1:0][ENTRIES-1:0] wait_entries;
  logic [1:0]                    wait_head;
  logic [1:0]                    wait_tail;

  logic [DEPTH-1:0]              read_valid;
  logic [DEPTH-1:0][1:0]         read_slot;
  logic [DEPTH-1:0][ENTRIES-1:0] read_entries;
  logic [1:0]                    read_head;
  logic [1:0]                    read_tail;

  logic                          must_wait;
  logic                          answer_now;
  logic                          resolve;
  logic                          answer;
  logic [ENTRIES-1:0]            answer_entries;
  logic [1:0]                    answer_slot;
  logic                          answer_m;
  logic                          answer_e;
  logic                          answer_s;
  logic [1:0]                    answer_state;
  logic                          answer_buffer;
  logic                          forward_push;

  // entries that older waiting snoops are ordered on
  always_comb begin
    waited = '0;
    read_pending = '0;
    for (int k = 0; k < DEPTH; k++) begin
      waited = waited | ({ENTRIES{wait_valid[k]}} & wait_entries[k]);
      read_pending = read_pending | ({ENTRIES{read_valid[k]}} & read_entries[k]);
    end
  end

  // classify the new snoop
  assign must_wait = |(hit & (wait_class | waited));
  assign answer_now = snp_valid && !must_wait;

  // release the oldest waiting snoop once none of its entries waits for data or memory
  assign resolve = !snp_valid && wait_valid[wait_head] && !(|(wait_entries[wait_head] & wait_class));

  assign answer = answer_now || resolve;
  assign answer_entries = ({ENTRIES{snp_valid}} & hit & ready & ~waited) | ({ENTRIES{resolve}} & wait_entries[wait_head] & ready);
  assign answer_slot = snp_valid ? snp_slot : wait_slot[wait_head];
  assign effect_op = snp_valid ? snp_op : wait_op[wait_head];
  assign effect = {ENTRIES{answer}} & answer_entries;

  // state before the snoop
  assign answer_m = |(answer_entries & state_m);
  assign answer_e = |(answer_entries & state_e);
  assign answer_s = |(answer_entries & state_s);
  assign answer_buffer = |answer_entries;

  always_comb begin
    if (answer_m) begin
      answer_state = ST_M;
    end else if (answer_e) begin
      answer_state = ST_E;
    end else if (answer_s) begin
      answer_state = ST_S;
    end else begin
      answer_state = ST_I;
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_res_valid <= 1'b0;
    end else begin
      snp_res_valid <= snp_valid || resolve;
    end
  end

  always_ff @(posedge clk) begin
    snp_res_slot <= answer_slot;
    snp_res_state <= answer_state;
    snp_res_fwd <= answer && answer_m;
    if (snp_valid && must_wait) begin
      snp_res_kind <= KIND_WAIT;
    end else if (answer_buffer) begin
      snp_res_kind <= KIND_BUFFER;
    end else begin
      snp_res_kind <= KIND_BANK;
    end
  end

  // waiting snoops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_head <= '0;
      wait_tail <= '0;
    end else if (snp_valid && must_wait) begin
      wait_valid[wait_tail] <= 1'b1;
      wait_tail <= wait_tail + 2'd1;
    end else if (resolve) begin
      wait_valid[wait_head] <= 1'b0;
      wait_head <= wait_head + 2'd1;
    end
  end

  // only entries that hold the line for the tracker are recorded, since they cannot free while waited on
  always_ff @(posedge clk) begin
    if (snp_valid && must_wait) begin
      wait_slot[wait_tail] <= snp_slot;
      wait_op[wait_tail] <= snp_op;
      wait_entries[wait_tail] <= hit & (wait_class | ready | waited);
    end
  end

  // forwards waiting for the buffer port
  assign forward_push = answer && answer_m;
  assign forward_valid = read_valid[read_head];
  assign forward_slot = read_slot[read_head];
  assign forward_entries = read_entries[read_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_head <= '0;
      read_tail <= '0;
    end else begin
      if (forward_push) begin
        read_valid[read_tail] <= 1'b1;
        read_tail <= read_tail + 2'd1;
      end
      if (forward_taken) begin
        read_valid[read_head] <= 1'b0;
        read_head <= read_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (forward_push) begin
      read_slot[read_tail] <= answer_slot;
      read_entries[read_tail] <= answer_entries & state_m;
    end
  end

endmodule
