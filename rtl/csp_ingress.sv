module csp_ingress
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         flit_valid,
  input  logic [2:0]   flit_op,
  input  logic [43:6]  flit_addr,
  input  logic [3:0]   flit_bank,
  input  logic         flit_stash,
  input  logic         flit_prefetch,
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
  output logic         match_issue,

  output logic         req_freed,
  output logic         data_freed
);

  localparam int DEPTH = 6;

  logic [2:0]       op_q [DEPTH];
  logic [43:6]      addr_q [DEPTH];
  logic [11:0]      uqid_q [DEPTH];
  logic [DEPTH-1:0] dirty_q;
  logic [3:0]       bank_q [DEPTH];
  logic [DEPTH-1:0] stash_q;
  logic [DEPTH-1:0] prefetch_q;
  logic [511:0]     data_q [DEPTH];
  logic [DEPTH-1:0] write_sel;
  logic [DEPTH-1:0] read_sel;
  logic             empty;
  logic [DEPTH-1:0] read_sel_next;
  logic             empty_next;
  logic [DEPTH-1:0] read_sel_high;
  logic             empty_high;
  logic [2:0]       count;
  logic [2:0]       count_next;

  logic         head_valid;
  logic [2:0]   head_op;
  logic [43:6]  head_addr;
  logic [11:0]  head_uqid;
  logic         head_dirty;
  logic [3:0]   head_bank;
  logic         head_stash;
  logic         head_prefetch;
  logic         is_stash;
  logic         is_prefetch;
  logic         is_snoop;
  logic         prefetch_drop;
  logic         offer;
  logic         pop;
  logic         bypass;
  logic         push;

  // head, bypassed when empty
  // Positions are one-hot and read_sel is zero while the queue is empty, so the head is an AND-OR
  // over the entries and the flit. The upper half of the line takes its select from a copy of the
  // position, so that neither copy drives more than a few hundred loads.
  always_comb begin
    head_op = {3{empty}} & flit_op;
    head_addr = {38{empty}} & flit_addr;
    head_uqid = {12{empty}} & flit_uqid;
    head_dirty = empty && flit_dirty;
    head_bank = {4{empty}} & flit_bank;
    head_stash = empty && flit_stash;
    head_prefetch = empty && flit_prefetch;
    bank_data[255:0] = {256{empty}} & flit_data[255:0];
    bank_data[511:256] = {256{empty_high}} & flit_data[511:256];
    for (int k = 0; k < DEPTH; k++) begin
      head_op = head_op | ({3{read_sel[k]}} & op_q[k]);
      head_addr = head_addr | ({38{read_sel[k]}} & addr_q[k]);
      head_uqid = head_uqid | ({12{read_sel[k]}} & uqid_q[k]);
      head_dirty = head_dirty | (read_sel[k] & dirty_q[k]);
      head_bank = head_bank | ({4{read_sel[k]}} & bank_q[k]);
      head_stash = head_stash | (read_sel[k] & stash_q[k]);
      head_prefetch = head_prefetch | (read_sel[k] & prefetch_q[k]);
      bank_data[255:0] = bank_data[255:0] | ({256{read_sel[k]}} & data_q[k][255:0]);
      bank_data[511:256] = bank_data[511:256] | ({256{read_sel_high[k]}} & data_q[k][511:256]);
    end
  end

  assign head_valid = !empty || flit_valid;

  assign is_stash = head_stash;
  assign is_prefetch = head_prefetch;
  assign is_snoop = !is_stash && !is_prefetch;

  // a prefetch with no tracker entry on offer is dropped
  assign prefetch_drop = head_valid && is_prefetch && !pf_alloc_avail;
  assign offer = head_valid && (is_stash || (is_prefetch && pf_alloc_avail) || (is_snoop && snoop_ready));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = offer && head_bank[b];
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

  // the tracker compares snoops and stashes at their grant
  assign match_issue = bank_grant && !is_prefetch;

  assign pop = bank_grant || prefetch_drop;
  assign req_freed = pop;
  assign data_freed = pop && is_stash;

  // queue
  assign bypass = empty && pop;
  assign push = flit_valid && !bypass;
  assign count_next = count + 3'(push) - 3'(pop && !empty);

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (flit_valid && write_sel[k]) begin
        op_q[k] <= flit_op;
        addr_q[k] <= flit_addr;
        uqid_q[k] <= flit_uqid;
        dirty_q[k] <= flit_dirty;
        bank_q[k] <= flit_bank;
        stash_q[k] <= flit_stash;
        prefetch_q[k] <= flit_prefetch;
        data_q[k] <= flit_data;
      end
    end
  end

  always_comb begin
    read_sel_next = read_sel;
    if (empty) begin
      read_sel_next = push ? write_sel : '0;
    end else if (pop) begin
      read_sel_next = count == 3'd1 && !push ? '0 : {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
    end
  end

  assign empty_next = count_next == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_sel <= {write_sel[DEPTH-2:0], write_sel[DEPTH-1]};
      end
      count <= count_next;
    end
  end

  // position and its copy, kept apart in synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sel <= '0;
      empty <= 1'b1;
    end else begin
      read_sel <= read_sel_next;
      empty <= empty_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sel_high <= '0;
      empty_high <= 1'b1;
    end else begin
      read_sel_high <= read_sel_next;
      empty_high <= empty_next;
    end
  end

endmodule
