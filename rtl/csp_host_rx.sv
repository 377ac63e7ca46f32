module csp_host_rx
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sweep_done,

  input  logic         h2d_req_valid,
  input  logic [2:0]   h2d_req_opcode,
  input  logic [43:6]  h2d_req_addr,
  input  logic [11:0]  h2d_req_uqid,
  output logic         h2d_req_crd,
  input  logic         h2d_data_valid,
  input  logic [11:0]  h2d_data_id,
  input  logic         h2d_data_dirty,
  input  logic [511:0] h2d_data_data,
  output logic         h2d_data_crd,
  input  logic         h2d_rsp_valid,
  input  logic [1:0]   h2d_rsp_state,
  input  logic [11:0]  h2d_rsp_cqid,
  output logic         h2d_rsp_crd,

  output logic         flit_valid,
  output logic [2:0]   flit_op,
  output logic [43:6]  flit_addr,
  output logic [3:0]   flit_bank,
  output logic         flit_stash,
  output logic         flit_prefetch,
  output logic [11:0]  flit_uqid,
  output logic         flit_dirty,
  output logic [511:0] flit_data,
  input  logic         req_freed,
  input  logic         data_freed,

  output logic         fill_valid,
  output logic [4:0]   fill_cqid,
  output logic         go_valid,
  output logic [1:0]   go_state,
  output logic [4:0]   go_cqid,

  output logic         protocol_error
);

  logic         req_valid_q;
  logic [2:0]   req_op_q;
  logic [43:6]  req_addr_q;
  logic [11:0]  req_uqid_q;
  logic         req_known_q;
  logic         req_stash_q;
  logic         req_prefetch_q;
  logic [3:0]   req_bank_q;
  logic         data_valid_q;
  logic         fill_q;
  logic         fill_bad_q;
  logic [11:0]  data_id_q;
  logic         data_dirty_q;
  logic [511:0] data_q;
  logic         rsp_valid_q;
  logic [1:0]   rsp_state_q;
  logic [11:0]  rsp_cqid_q;

  logic         started;
  logic [3:0]   req_owed;
  logic [3:0]   data_owed;
  logic [3:0]   rsp_owed;
  logic         start;
  logic         known_op;
  logic         stash_req;
  logic         req_drop;
  logic         fill;
  logic         fill_bad;
  logic         go_bad;
  logic [3:0]   req_owed_next;
  logic [3:0]   data_owed_next;
  logic [3:0]   rsp_owed_next;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      fill_q <= 1'b0;
    end else begin
      req_valid_q <= h2d_req_valid;
      data_valid_q <= h2d_data_valid;
      rsp_valid_q <= h2d_rsp_valid;
      fill_q <= h2d_data_valid && !(h2d_req_valid && h2d_req_opcode == H2D_STASH);
    end
  end

  always_ff @(posedge clk) begin
    req_op_q <= h2d_req_opcode;
    req_addr_q <= h2d_req_addr;
    req_uqid_q <= h2d_req_uqid;
    req_known_q <= h2d_req_opcode <= H2D_SNP_CUR;
    req_stash_q <= h2d_req_opcode == H2D_STASH;
    req_prefetch_q <= h2d_req_opcode == H2D_PREFETCH;
    req_bank_q <= 4'd1 << h2d_req_addr[7:6];
    data_id_q <= h2d_data_id;
    fill_bad_q <= h2d_data_id[11:5] != '0;
    data_dirty_q <= h2d_data_dirty;
    data_q <= h2d_data_data;
    rsp_state_q <= h2d_rsp_state;
    rsp_cqid_q <= h2d_rsp_cqid;
  end

  // channel split
  // The opcode class and the bank are decoded ahead of the input registers, since the ingress
  // offers a flit to its bank's arbiter in the cycle that it leaves them.
  assign known_op = req_known_q;
  assign stash_req = req_valid_q && req_stash_q;
  assign flit_valid = req_valid_q && known_op && (!stash_req || data_valid_q);
  assign req_drop = req_valid_q && !flit_valid;
  assign flit_op = req_op_q;
  assign flit_addr = req_addr_q;
  assign flit_bank = req_bank_q;
  assign flit_stash = req_stash_q;
  assign flit_prefetch = req_prefetch_q;
  assign flit_uqid = req_uqid_q;
  assign flit_dirty = data_dirty_q;
  assign flit_data = data_q;

  // A fill is told apart from a stash's line ahead of the input registers, since the response router
  // takes fill_valid into its tracker grant.
  assign fill = fill_q;
  assign fill_bad = fill && fill_bad_q;
  assign fill_valid = fill && !fill_bad_q;
  assign fill_cqid = data_id_q[4:0];

  assign go_bad = rsp_valid_q && rsp_cqid_q[11:5] != '0;
  assign go_valid = rsp_valid_q && !go_bad;
  assign go_state = rsp_state_q;
  assign go_cqid = rsp_cqid_q[4:0];

  assign protocol_error = req_drop || fill_bad || go_bad;

  // credit return, one pulse per cycle and channel
  assign start = sweep_done && !started;
  assign req_owed_next = req_owed + 4'(req_freed) + 4'(req_drop) + (start ? 4'(H2D_REQ_CREDITS) : 4'd0);
  assign data_owed_next = data_owed + 4'(data_freed) + 4'(fill) + (start ? 4'(H2D_DATA_CREDITS) : 4'd0);
  assign rsp_owed_next = rsp_owed + 4'(rsp_valid_q) + (start ? 4'(H2D_RSP_CREDITS) : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      req_owed <= '0;
      data_owed <= '0;
      rsp_owed <= '0;
      h2d_req_crd <= 1'b0;
      h2d_data_crd <= 1'b0;
      h2d_rsp_crd <= 1'b0;
    end else begin
      started <= started || sweep_done;
      h2d_req_crd <= req_owed_next != '0;
      h2d_data_crd <= data_owed_next != '0;
      h2d_rsp_crd <= rsp_owed_next != '0;
      req_owed <= req_owed_next - 4'(req_owed_next != '0);
      data_owed <= data_owed_next - 4'(data_owed_next != '0);
      rsp_owed <= rsp_owed_next - 4'(rsp_owed_next != '0);
    end
  end

endmodule
