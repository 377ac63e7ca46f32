module csp_ingress
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         flit_valid,
  input  logic [2:0]   flit_op,
  input  logic [43:6]  flit_addr,
  input  logic [11:0]  flit_uqid,
  input  logic         flit_dirty,
  input  logic [511:0] flit_data,

  output logic [3:0]   bank_valid,
  output logic [2:0]   bank_op,
  output logic [6:0]   bank_set,
  output logic [28:0]  bank_tag,
  output logic [11:0]  bank_id,
  output logic [1:0]   bank_attr,
  output logic [511:0] bank_data,
  input  logic         bank_grant,

  input  logic         pf_alloc_avail,
  input  logic [4:0]   pf_alloc_id,
  output logic         pf_alloc_valid,
  output logic [43:6]  pf_alloc_addr,

  input  logic         snoop_ready,
  input  logic [1:0]   snoop_slot,
  output logic         snoop_issue,
  output logic [2:0]   snoop_op,
  output logic [43:6]  snoop_addr,
  output logic [11:0]  snoop_uqid,

  output logic         req_freed,
  output logic         data_freed
);

  localparam int DEPTH = 6;

  logic [2:0]   op_q [DEPTH];
  logic [43:6]  addr_q [DEPTH];
  logic [11:0]  uqid_q [DEPTH];
  logic         dirty_q [DEPTH];
  logic [511:0] data_q [DEPTH];
  logic [2:0]   write_ptr;
  logic [2:0]   read_ptr;
  logic [2:0]   count;

  logic         empty;
  logic         head_valid;
  logic [2:0]   head_op;
  logic [43:6]  head_addr;
  logic [11:0]  head_uqid;
  logic         head_dirty;
  logic         is_stash;
  logic         is_prefetch;
  logic         is_snoop;
  logic         prefetch_drop;
  logic         offer;
  logic         pop;
  logic         bypass;
  logic         push;

  // head, bypassed when empty
  assign empty = count == '0;
  assign head_valid = empty ? flit_valid : 1'b1;
  assign head_op = empty ? flit_op : op_q[read_ptr];
  assign head_addr = empty ? flit_addr : addr_q[read_ptr];
  assign head_uqid = empty ? flit_uqid : uqid_q[read_ptr];
  assign head_dirty = empty ? flit_dirty : dirty_q[read_ptr];
  assign bank_data = empty ? flit_data : data_q[read_ptr];

  assign is_stash = head_op == H2D_STASH;
  assign is_prefetch = head_op == H2D_PREFETCH;
  assign is_snoop = !is_stash && !is_prefetch;

  // a prefetch with no tracker entry on offer is dropped
  assign prefetch_drop = head_valid && is_prefetch && !pf_alloc_avail;
  assign offer = head_valid && (is_stash || (is_prefetch && pf_alloc_avail) || (is_snoop && snoop_ready));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = offer && head_addr[7:6] == 2'(b);
    end
  end

  assign bank_op = head_op;
  assign bank_set = head_addr[14:8];
  assign bank_tag = head_addr[43:15];
  assign bank_attr = {1'b0, is_stash && head_dirty};

  always_comb begin
    bank_id = head_uqid;
    if (is_prefetch) begin
      bank_id = {7'd0, pf_alloc_id};
    end else if (is_snoop) begin
      bank_id = {10'd0, snoop_slot};
    end
  end

  assign pf_alloc_valid = bank_grant && is_prefetch;
  assign pf_alloc_addr = head_addr;
  assign snoop_issue = bank_grant && is_snoop;
  assign snoop_op = head_op;
  assign snoop_addr = head_addr;
  assign snoop_uqid = head_uqid;

  assign pop = bank_grant || prefetch_drop;
  assign req_freed = pop;
  assign data_freed = pop && is_stash;

  // queue
  assign bypass = empty && pop;
  assign push = flit_valid && !bypass;

  always_ff @(posedge clk) begin
    if (flit_valid) begin
      op_q[write_ptr] <= flit_op;
      addr_q[write_ptr] <= flit_addr;
      uqid_q[write_ptr] <= flit_uqid;
      dirty_q[write_ptr] <= flit_dirty;
      data_q[write_ptr] <= flit_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == 3'(DEPTH - 1) ? '0 : write_ptr + 3'd1;
      end
      if (pop && !empty) begin
        read_ptr <= read_ptr == 3'(DEPTH - 1) ? '0 : read_ptr + 3'd1;
      end
      count <= count + 3'(push) - 3'(pop && !empty);
    end
  end

endmodule
