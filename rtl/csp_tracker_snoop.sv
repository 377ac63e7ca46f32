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

  logic                          push_wait;
  logic                          push_forward;
  logic [ENTRIES-1:0]            queue_waited;
  logic [ENTRIES-1:0]            queue_reads;
  logic [ENTRIES-1:0]            hold_back;
  logic [ENTRIES-1:0]            answer_ready;
  logic [ENTRIES-1:0]            answer_m_flag;
  logic [ENTRIES-1:0]            answer_e_flag;
  logic [ENTRIES-1:0]            answer_s_flag;
  logic                          must_wait;
  logic                          now_any;
  logic                          now_m;
  logic                          now_e;
  logic                          now_s;
  logic                          resolve;
  logic [ENTRIES-1:0]            resolve_entries;
  logic                          resolve_any;
  logic                          resolve_m;
  logic                          resolve_e;
  logic                          resolve_s;
  logic                          state_m_now;
  logic                          state_e_now;
  logic                          state_s_now;

  logic [ENTRIES-1:0]            answer_entries;
  logic [ENTRIES-1:0]            forward_entries_next;
  logic [ENTRIES-1:0]            wait_entries_next;
  logic [2:0]                    answer_op;

  // The match leaves the snoop in one cycle, so its effects, queue pushes and forwards are registered and
  // act in the next cycle. Until then the entries involved count as waited on.
  assign push_wait = snp_res_valid && snp_res_kind == KIND_WAIT;
  assign push_forward = snp_res_valid && snp_res_fwd;
  assign effect = {ENTRIES{snp_res_valid && snp_res_kind == KIND_BUFFER}} & answer_entries;
  assign effect_op = answer_op;

  // entries that older snoops are ordered on
  always_comb begin
    queue_waited = '0;
    queue_reads = '0;
    for (int k = 0; k < DEPTH; k++) begin
      queue_waited = queue_waited | ({ENTRIES{wait_valid[k]}} & wait_entries[k]);
      queue_reads = queue_reads | ({ENTRIES{read_valid[k]}} & read_entries[k]);
    end
  end

  assign waited = queue_waited | ({ENTRIES{push_wait}} & wait_entries_next);
  assign read_pending = queue_reads | ({ENTRIES{push_forward}} & forward_entries_next);

  // per-entry classes, ready before the address arrives
  assign hold_back = wait_class | waited | effect;
  assign answer_ready = ready & ~waited;
  assign answer_m_flag = answer_ready & state_m;
  assign answer_e_flag = answer_ready & state_e;
  assign answer_s_flag = answer_ready & state_s;

  // classify the new snoop
  assign must_wait = |(hit & hold_back);
  assign now_any = |(hit & answer_ready);
  assign now_m = |(hit & answer_m_flag);
  assign now_e = |(hit & answer_e_flag);
  assign now_s = |(hit & answer_s_flag);

  // release the oldest waiting snoop once none of its entries waits for data, memory or an earlier effect
  assign resolve = !snp_valid && wait_valid[wait_head] && !(|(wait_entries[wait_head] & (wait_class | effect)));
  assign resolve_entries = {ENTRIES{resolve}} & wait_entries[wait_head] & ready;
  assign resolve_any = |resolve_entries;
  assign resolve_m = |(resolve_entries & state_m);
  assign resolve_e = |(resolve_entries & state_e);
  assign resolve_s = |(resolve_entries & state_s);

  // state before the snoop
  assign state_m_now = snp_valid ? now_m : resolve_m;
  assign state_e_now = snp_valid ? now_e : resolve_e;
  assign state_s_now = snp_valid ? now_s : resolve_s;

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_res_valid <= 1'b0;
    end else begin
      snp_res_valid <= snp_valid || resolve;
    end
  end

  always_ff @(posedge clk) begin
    snp_res_slot <= snp_valid ? snp_slot : wait_slot[wait_head];
    snp_res_state[1] <= state_m_now || state_e_now;
    snp_res_state[0] <= state_m_now || (state_s_now && !state_e_now);
    snp_res_fwd <= snp_valid ? (now_m && !must_wait) : resolve_m;
    snp_res_kind[1] <= snp_valid && must_wait;
    snp_res_kind[0] <= snp_valid ? (now_any && !must_wait) : resolve_any;
  end

  // answer details for the next cycle
  always_ff @(posedge clk) begin
    answer_entries <= snp_valid ? (hit & answer_ready) : resolve_entries;
    forward_entries_next <= snp_valid ? (hit & answer_m_flag) : (resolve_entries & state_m);
    wait_entries_next <= hit & (wait_class | ready | waited);
    answer_op <= snp_valid ? snp_op : wait_op[wait_head];
  end

  // waiting snoops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_head <= '0;
      wait_tail <= '0;
    end else begin
      if (push_wait) begin
        wait_valid[wait_tail] <= 1'b1;
        wait_tail <= wait_tail + 2'd1;
      end
      if (resolve) begin
        wait_valid[wait_head] <= 1'b0;
        wait_head <= wait_head + 2'd1;
      end
    end
  end

  // only entries that hold the line for the tracker are recorded, since they cannot free while waited on
  always_ff @(posedge clk) begin
    if (push_wait) begin
      wait_slot[wait_tail] <= snp_res_slot;
      wait_op[wait_tail] <= answer_op;
      wait_entries[wait_tail] <= wait_entries_next;
    end
  end

  // forwards waiting for the buffer port
  assign forward_valid = read_valid[read_head];
  assign forward_slot = read_slot[read_head];
  assign forward_entries = read_entries[read_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_head <= '0;
      read_tail <= '0;
    end else begin
      if (push_forward) begin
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
    if (push_forward) begin
      read_slot[read_tail] <= snp_res_slot;
      read_entries[read_tail] <= forward_entries_next;
    end
  end

endmodule
