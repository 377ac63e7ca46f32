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
  input  logic [1:0]   tracker_data_slot,
  input  logic [511:0] tracker_data,

  input  logic         bank_valid,
  input  logic [1:0]   bank_slot,
  input  logic [1:0]   bank_state,
  input  logic         bank_fwd,
  input  logic [1:0]   bank_status,
  input  logic [511:0] bank_data,

  output logic         head_valid,
  output logic [11:0]  head_uqid,
  output logic [1:0]   head_state,
  output logic         head_fwd,
  output logic         head_poison,
  output logic [511:0] head_data,
  input  logic         head_take,
  output logic [43:6]  head_addr,
  input  logic         head_inflight
);

  localparam logic [1:0] KIND_BUFFER = 2'd1;
  localparam logic [1:0] KIND_WAIT = 2'd2;

  logic [3:0]         slot_valid;
  logic [11:0]        uqid_q [4];
  logic [43:6]        addr_q [4];
  logic [3:0]         bank_done;
  logic [1:0]         bank_state_q [4];
  logic [3:0]         bank_fwd_q;
  logic [3:0]         bank_poison_q;
  logic [3:0]         tracker_done;
  logic [3:0]         from_buffer;
  logic [1:0]         tracker_state_q [4];
  logic [3:0]         tracker_fwd_q;
  logic [3:0]         buffer_data_done;
  logic [511:0]       data_q [4];
  logic [1:0]         alloc_ptr;
  logic [1:0]         head_ptr;
  logic               waiting;
  logic               pending;

  logic               head_complete;
  logic [3:0]         write_bank;
  logic [3:0]         write_tracker;
  logic [511:0]       data_in;

  // one snoop may wait in the tracker, and its match result must be seen before the next goes
  assign issue_slot = alloc_ptr;
  assign issue_ready = !slot_valid[alloc_ptr] && !waiting && !pending;

  // slot data, the tracker's line has priority and the route holds bank data back meanwhile
  assign data_in = tracker_data_valid ? tracker_data : bank_data;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_tracker[s] = tracker_data_valid && tracker_data_slot == 2'(s);
      write_bank[s] = bank_valid && bank_fwd && bank_slot == 2'(s) && !(tracker_done[s] && from_buffer[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (write_tracker[s] || write_bank[s]) begin
        data_q[s] <= data_in;
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      bank_done <= '0;
      tracker_done <= '0;
      buffer_data_done <= '0;
      alloc_ptr <= '0;
      head_ptr <= '0;
      waiting <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= issue_valid;
      if (issue_valid) begin
        slot_valid[alloc_ptr] <= 1'b1;
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (result_valid) begin
        if (result_kind == KIND_WAIT) begin
          waiting <= 1'b1;
        end else begin
          waiting <= 1'b0;
          tracker_done[result_slot] <= 1'b1;
        end
      end
      if (bank_valid) begin
        bank_done[bank_slot] <= 1'b1;
      end
      for (int s = 0; s < 4; s++) begin
        if (write_tracker[s]) begin
          buffer_data_done[s] <= 1'b1;
        end
      end
      if (head_take) begin
        slot_valid[head_ptr] <= 1'b0;
        bank_done[head_ptr] <= 1'b0;
        tracker_done[head_ptr] <= 1'b0;
        buffer_data_done[head_ptr] <= 1'b0;
        head_ptr <= head_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      uqid_q[alloc_ptr] <= issue_uqid;
      addr_q[alloc_ptr] <= issue_addr;
    end
    if (result_valid && result_kind != KIND_WAIT) begin
      from_buffer[result_slot] <= result_kind == KIND_BUFFER;
      tracker_state_q[result_slot] <= result_state;
      tracker_fwd_q[result_slot] <= result_fwd;
    end
    if (bank_valid) begin
      bank_state_q[bank_slot] <= bank_state;
      bank_fwd_q[bank_slot] <= bank_fwd;
      bank_poison_q[bank_slot] <= bank_fwd && bank_status == ENG_UNCORRECTABLE;
    end
  end

  // merged answer, in order of arrival
  assign head_complete = slot_valid[head_ptr] && bank_done[head_ptr] && tracker_done[head_ptr]
                      && (!from_buffer[head_ptr] || !tracker_fwd_q[head_ptr] || buffer_data_done[head_ptr]);
  assign head_valid = head_complete && !head_inflight;
  assign head_addr = addr_q[head_ptr];
  assign head_uqid = uqid_q[head_ptr];
  assign head_state = from_buffer[head_ptr] ? tracker_state_q[head_ptr] : bank_state_q[head_ptr];
  assign head_fwd = from_buffer[head_ptr] ? tracker_fwd_q[head_ptr] : bank_fwd_q[head_ptr];
  assign head_poison = !from_buffer[head_ptr] && bank_poison_q[head_ptr];
  assign head_data = data_q[head_ptr];

endmodule
