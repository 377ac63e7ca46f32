module csp_snoop
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         issue_ready,
  output logic [1:0]   issue_slot,
  input  logic         issue_valid,
  input  logic [43:6]  issue_addr,
  input  logic [11:0]  issue_uqid,

  input  logic         result_valid,
  input  logic [1:0]   result_slot,
  input  logic [1:0]   result_kind,
  input  logic [1:0]   result_state,
  input  logic         result_fwd,

  input  logic         tracker_data_valid,
  input  logic [511:0] tracker_data,

  output logic [3:0]   bank_open,
  input  logic         bank_valid,
  input  logic [1:0]   bank_slot,
  input  logic [1:0]   bank_state,
  input  logic         bank_fwd,
  input  logic [1:0]   bank_status,
  input  logic [511:0] bank_data,

  input  logic         pass_ok,
  output logic         head_valid,
  output logic         head_pass,
  output logic [11:0]  head_uqid,
  output logic [1:0]   head_state,
  output logic         head_fwd,
  output logic         head_stored_fwd,
  output logic         head_poison,
  output logic [511:0] head_data,
  input  logic         head_take,
  output logic [43:6]  head_addr,
  input  logic         head_inflight
);

  localparam logic [1:0] KIND_BUFFER = 2'd1;
  localparam logic [1:0] KIND_WAIT = 2'd2;

  logic [3:0]   slot_valid;
  logic [11:0]  uqid_q [4];
  logic [43:6]  addr_q [4];
  logic [3:0]   bank_done;
  logic [1:0]   bank_state_q [4];
  logic [3:0]   bank_fwd_q;
  logic [3:0]   bank_poison_q;
  logic [3:0]   tracker_done;
  logic [1:0]   tracker_state_q [4];
  logic [3:0]   tracker_fwd_q;
  logic [511:0] line_q;
  logic         line_reserved;
  logic         line_full;
  logic [1:0]   alloc_ptr;
  logic [1:0]   head_ptr;
  logic         waiting;
  logic [1:0]   pending;
  logic         head_moved;

  logic         head_ready;
  logic         head_open;
  logic         pass_open;
  logic         head_done;
  logic         tracker_answer;
  logic [1:0]   merge_state;
  logic         merge_fwd;
  logic         merge_poison;
  logic         bank_keep;
  logic         line_bank;

  // One snoop may wait in the tracker, and its match result must be seen before the next goes. The
  // result comes two cycles after the issue, so pending covers both cycles.
  assign issue_slot = alloc_ptr;
  assign issue_ready = !slot_valid[alloc_ptr] && !waiting && pending == '0 && !line_reserved;

  // line register
  // The tracker's snoop data has no ready, so the single line register is reserved by a forwarding
  // buffer answer and no later snoop is issued until that response has left. A waiting snoop reserves
  // it too and keeps its bank's forwarded line there, so that the bank does not stop until the fill
  // arrives. Only the youngest slot can hold the register, because no snoop is issued while it is held.
  assign tracker_answer = result_valid && result_kind != KIND_WAIT;
  assign bank_keep = bank_valid && bank_fwd && !head_pass && line_reserved && bank_slot == alloc_ptr - 2'd1
                  && !(tracker_done[bank_slot] && tracker_fwd_q[bank_slot]);

  always_ff @(posedge clk) begin
    if (tracker_data_valid) begin
      line_q <= tracker_data;
    end else if (bank_keep) begin
      line_q <= bank_data;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      bank_done <= '0;
      tracker_done <= '0;
      line_reserved <= 1'b0;
      line_full <= 1'b0;
      alloc_ptr <= '0;
      head_ptr <= '0;
      waiting <= 1'b0;
      pending <= '0;
      head_moved <= 1'b0;
      pass_open <= 1'b0;
    end else begin
      pending <= {pending[0], issue_valid};
      head_moved <= head_done;
      pass_open <= head_open && !head_done;
      if (issue_valid) begin
        slot_valid[alloc_ptr] <= 1'b1;
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (result_valid) begin
        waiting <= result_kind == KIND_WAIT;
      end
      if (tracker_answer) begin
        tracker_done[result_slot] <= 1'b1;
      end
      if (result_valid && (result_kind == KIND_WAIT || (result_kind == KIND_BUFFER && result_fwd))) begin
        line_reserved <= 1'b1;
      end
      if (tracker_data_valid) begin
        line_full <= 1'b1;
      end
      if (bank_valid && !head_pass) begin
        bank_done[bank_slot] <= 1'b1;
      end
      if (head_done) begin
        slot_valid[head_ptr] <= 1'b0;
        bank_done[head_ptr] <= 1'b0;
        tracker_done[head_ptr] <= 1'b0;
        head_ptr <= head_ptr + 2'd1;
        if (head_ptr == alloc_ptr - 2'd1) begin
          line_reserved <= 1'b0;
          line_full <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      uqid_q[alloc_ptr] <= issue_uqid;
      addr_q[alloc_ptr] <= issue_addr;
    end
    if (tracker_answer) begin
      tracker_state_q[result_slot] <= result_kind == KIND_BUFFER ? result_state : ST_I;
      tracker_fwd_q[result_slot] <= result_kind == KIND_BUFFER && result_fwd;
    end
    if (bank_valid) begin
      bank_state_q[bank_slot] <= bank_state;
      bank_fwd_q[bank_slot] <= bank_fwd;
      bank_poison_q[bank_slot] <= bank_fwd && bank_status == ENG_UNCORRECTABLE;
    end
  end

  // bank answers
  // An answer without data is stored at once. A forwarded line is dropped when the tracker
  // forwards its own, kept in the line register while its snoop waits in the tracker, and otherwise
  // stays in the bank's response register until the head can pass it straight to the host. The
  // in-flight check arrives a cycle after the address, so a new head waits one cycle for its own.
  // The line is granted while the head is open and passes in the next cycle, when the shared bus
  // delivers it on the host credits kept at the grant.
  assign head_ready = slot_valid[head_ptr] && tracker_done[head_ptr] && !head_inflight && !head_moved
                   && (!tracker_fwd_q[head_ptr] || line_full);
  assign head_open = head_ready && !bank_done[head_ptr] && pass_ok;

  // Each slot's flag is built from that slot's own state, not through the head pointer's
  // multiplexers, since it heads the banks' rsp_ready path.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      bank_open[s] = waiting && !tracker_done[s]
                  || tracker_done[s] && (tracker_fwd_q[s] || (head_ptr == 2'(s) && slot_valid[s] && !bank_done[s]
                                                              && !head_inflight && !head_moved && pass_ok));
    end
  end

  assign head_pass = pass_open && bank_valid && bank_slot == head_ptr && !head_inflight;

  // merged answer, in order of arrival
  always_comb begin
    if (head_pass) begin
      merge_state = bank_state;
      merge_fwd = bank_fwd;
      merge_poison = bank_fwd && bank_status == ENG_UNCORRECTABLE;
    end else begin
      merge_state = bank_state_q[head_ptr];
      merge_fwd = bank_fwd_q[head_ptr];
      merge_poison = bank_poison_q[head_ptr];
    end
    if (tracker_state_q[head_ptr] > merge_state) begin
      merge_state = tracker_state_q[head_ptr];
    end
  end

  assign head_valid = head_ready && bank_done[head_ptr];
  assign head_done = head_take || head_pass;
  assign head_addr = addr_q[head_ptr];
  assign head_uqid = uqid_q[head_ptr];
  assign head_state = merge_state;
  assign head_fwd = merge_fwd || tracker_fwd_q[head_ptr];
  assign head_stored_fwd = bank_fwd_q[head_ptr] || tracker_fwd_q[head_ptr];
  assign head_poison = merge_poison && !tracker_fwd_q[head_ptr];
  assign line_bank = bank_done[head_ptr] && bank_fwd_q[head_ptr];
  assign head_data = tracker_fwd_q[head_ptr] || line_bank ? line_q : bank_data;

endmodule
