module csp_top
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         clk_div_phase,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out,

  input  logic         host_h2d_req_valid,
  input  logic [2:0]   host_h2d_req_opcode,
  input  logic [43:6]  host_h2d_req_addr,
  input  logic [11:0]  host_h2d_req_uqid,
  output logic         host_h2d_req_crd,
  input  logic         host_h2d_data_valid,
  input  logic [11:0]  host_h2d_data_id,
  input  logic         host_h2d_data_dirty,
  input  logic [511:0] host_h2d_data_data,
  output logic         host_h2d_data_crd,
  input  logic         host_h2d_rsp_valid,
  input  logic [1:0]   host_h2d_rsp_state,
  input  logic [11:0]  host_h2d_rsp_cqid,
  output logic         host_h2d_rsp_crd,
  output logic         host_d2h_req_valid,
  output logic [1:0]   host_d2h_req_opcode,
  output logic [43:6]  host_d2h_req_addr,
  output logic [11:0]  host_d2h_req_cqid,
  input  logic         host_d2h_req_crd,
  output logic         host_d2h_rsp_valid,
  output logic [1:0]   host_d2h_rsp_opcode,
  output logic [1:0]   host_d2h_rsp_state,
  output logic         host_d2h_rsp_fwd,
  output logic [11:0]  host_d2h_rsp_uqid,
  input  logic         host_d2h_rsp_crd,
  output logic         host_d2h_data_valid,
  output logic [511:0] host_d2h_data_data,
  output logic [11:0]  host_d2h_data_uqid,
  output logic         host_d2h_data_poison,
  input  logic         host_d2h_data_crd,

  input  logic         eng_req_valid,
  output logic         eng_req_ready,
  input  logic         eng_req_write,
  input  logic [43:6]  eng_req_addr,
  input  logic [7:0]   eng_req_tag,
  input  logic [511:0] eng_req_data,
  output logic         eng_rsp_valid,
  input  logic         eng_rsp_ready,
  output logic [7:0]   eng_rsp_tag,
  output logic [1:0]   eng_rsp_status,
  output logic [511:0] eng_rsp_data,

  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [5:0]   mem_awid,
  output logic [43:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic [2:0]   mem_awsize,
  output logic [1:0]   mem_awburst,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  output logic [511:0] mem_wdata,
  output logic [63:0]  mem_wstrb,
  output logic         mem_wlast,
  input  logic         mem_bvalid,
  output logic         mem_bready,
  input  logic [5:0]   mem_bid,
  input  logic [1:0]   mem_bresp,

  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_irq
);

  // clocks and resets
  // The core reset leaves the synchroniser through one register per partition and per region of the
  // top's own logic.
  localparam int RST_BANK0 = 0;
  localparam int RST_BANK1 = 1;
  localparam int RST_BANK2 = 2;
  localparam int RST_BANK3 = 3;
  localparam int RST_TRACKER = 4;
  localparam int RST_HOST = 5;
  localparam int RST_COLUMN = 6;
  localparam int RST_ENGINE = 7;
  localparam int RST_CENTRE = 8;
  localparam int REGIONS = 9;

  logic               cfg_clk;
  logic               cfg_phase;
  logic [REGIONS-1:0] region_rst_n;
  logic               cfg_rst_q_n;

  csp_clk_div u_clk_div (
    .clk           (clk),
    .clk_div_phase (clk_div_phase),
    .scan_mode     (scan_mode),
    .cfg_clk       (cfg_clk),
    .cfg_phase     (cfg_phase)
  );

  csp_rst_sync #(
    .REGIONS (REGIONS)
  ) u_rst_sync (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .scan_mode   (scan_mode),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .rst_q_n     (region_rst_n),
    .cfg_rst_q_n (cfg_rst_q_n)
  );

  // bank ports
  logic [3:0]          bank_req_valid;
  logic [3:0][2:0]     bank_req_op;
  logic [3:0][6:0]     bank_req_set;
  logic [3:0][28:0]    bank_req_tag;
  logic [3:0][11:0]    bank_req_id;
  logic [3:0][1:0]     bank_req_attr;
  logic [3:0][511:0]   bank_req_data;
  logic [3:0]          grant_req_valid;
  logic [3:0][2:0]     grant_req_op;
  logic [3:0][6:0]     grant_req_set;
  logic [3:0][28:0]    grant_req_tag;
  logic [3:0][11:0]    grant_req_id;
  logic [3:0][1:0]     grant_req_attr;
  logic [3:0][511:0]   grant_req_data;
  logic [3:0]          bank_req_room;
  logic [3:0]          bank_req_room_install;
  logic [3:0]          bank_rsp_valid;
  logic [3:0]          bank_rsp_ready;
  logic [3:0][3:0]     bank_rsp_type;
  logic [3:0][11:0]    bank_rsp_id;
  logic [3:0][1:0]     bank_rsp_state;
  logic [3:0]          bank_rsp_fwd;
  logic [3:0][1:0]     bank_rsp_status;
  logic [3:0][6:0]     bank_rsp_set;
  logic [3:0][28:0]    bank_rsp_tag;
  logic [3:0][511:0]   bank_rsp_data;
  logic [3:0]          bank_init_done;
  logic [3:0]          bank_err_corr;
  logic [3:0]          bank_err_uncorr;
  logic [3:0]          bank_err_parity;
  logic [1:0]          inject_mode;
  logic [3:0][1:0]     bank_inject_mode;

  // tracker ports
  logic         eng_alloc_avail;
  logic [4:0]   eng_alloc_id;
  logic         eng_alloc_valid;
  logic [43:6]  eng_alloc_addr;
  logic         eng_alloc_write;
  logic [7:0]   eng_alloc_tag;
  logic         pf_alloc_avail;
  logic [4:0]   pf_alloc_id;
  logic         pf_alloc_valid;
  logic [43:6]  pf_alloc_addr;
  logic [43:6]  eng_match_addr;
  logic         eng_match_hit;
  logic         snp_valid;
  logic         match_issue;
  logic [43:6]  snp_addr;
  logic [1:0]   snp_slot;
  logic [2:0]   snp_op;
  logic         snp_res_valid;
  logic [1:0]   snp_res_slot;
  logic [1:0]   snp_res_kind;
  logic [1:0]   snp_res_state;
  logic         snp_res_fwd;
  logic         snp_data_valid;
  logic [511:0] snp_data;
  logic         brsp_valid;
  logic         brsp_ready;
  logic         up_valid;
  logic [1:0]   up_opcode;
  logic [43:6]  up_addr;
  logic [4:0]   up_cqid;
  logic         up_ready;
  logic         go_valid;
  logic [1:0]   go_state;
  logic [4:0]   go_cqid;
  logic         fill_valid;
  logic [4:0]   fill_cqid;
  logic         eng_fill_valid;
  logic [7:0]   eng_fill_tag;
  logic [511:0] eng_fill_data;
  logic         ins_valid;
  logic [1:0]   ins_bank;
  logic [4:0]   ins_id;
  logic [6:0]   ins_set;
  logic [28:0]  ins_tag;
  logic [1:0]   ins_attr;
  logic [511:0] ins_data_south;
  logic         ins_ready;
  logic         memwr_done_valid;
  logic [4:0]   memwr_done_id;
  logic         eng_wr_done_valid;
  logic [7:0]   eng_wr_done_tag;
  logic [5:0]   live_count;
  logic         tracker_protocol_error;
  logic [1:0]   unused_snoop_data_slot;

  // shared response bus
  logic [3:0]   shared_type;
  logic [11:0]  shared_id;
  logic [1:0]   shared_state;
  logic         shared_fwd;
  logic [1:0]   shared_status;
  logic [43:6]  shared_addr;
  logic [511:0] shared_data;

  // top units
  logic         sweep_done;
  logic         flit_valid;
  logic [2:0]   flit_op;
  logic [43:6]  flit_addr;
  logic [3:0]   flit_bank;
  logic         flit_stash;
  logic         flit_prefetch;
  logic [11:0]  flit_uqid;
  logic         flit_dirty;
  logic [511:0] flit_data;
  logic         req_freed;
  logic         data_freed;
  logic         link_protocol_error;
  logic [3:0]   ingress_valid;
  logic [2:0]   ingress_op;
  logic [6:0]   ingress_set;
  logic [28:0]  ingress_tag;
  logic [11:0]  ingress_id;
  logic [1:0]   ingress_attr;
  logic [511:0] ingress_data;
  logic [3:0]   ingress_grant;
  logic         snoop_ready;
  logic [11:0]  snoop_issue_uqid;
  logic [3:0]   engine_valid;
  logic         engine_write;
  logic [6:0]   engine_set;
  logic [28:0]  engine_tag;
  logic [4:0]   engine_id;
  logic [511:0] engine_data;
  logic [3:0]   engine_grant;
  logic [3:0]   install_grant;
  logic [3:0]   accept_valid;
  logic [3:0]   accept_grant;
  logic [3:0][11:0] accept_uqid;
  logic         accept_arriving;
  logic         shared_ok;
  logic         host_pending;
  logic [3:0]   accept_taken;
  logic [3:0][2:0] accept_set;
  logic         pass_ok;
  logic [3:0]   snoop_open;
  logic         snoop_head_pass;
  logic         memwr_ready;
  logic         memwr_ready_two;
  logic         memwr_table_room;
  logic         memwr_table_room_two;
  logic         memwr_port_room;
  logic         memwr_port_room_two;
  logic [MEM_WAIT_LINES-1:0] memwr_line_place;
  logic         memwr_line_valid;
  logic [5:0]   memwr_line_id;
  logic [MEM_WAIT_LINES-1:0] memwr_wait_clear;
  logic         memwr_b_valid;
  logic [5:0]   memwr_b_id;
  logic [1:0]   memwr_b_resp;
  logic         snoop_bank_valid;
  logic         decline_valid;
  logic         engine_read_valid;
  logic         engine_write_done_valid;
  logic         write_error;
  logic         snoop_head_valid;
  logic [11:0]  snoop_head_uqid;
  logic [1:0]   snoop_head_state;
  logic         snoop_head_fwd;
  logic         snoop_head_stored_fwd;
  logic         snoop_head_poison;
  logic [511:0] snoop_head_data;
  logic         snoop_head_take;
  logic [43:6]  snoop_head_addr;
  logic         snoop_head_inflight;
  logic [43:6]  request_check_addr;
  logic         request_check_inflight;

  always_ff @(posedge clk) begin
    if (!region_rst_n[RST_CENTRE]) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= bank_init_done == '1;
    end
  end

  // inject mode, one copy beside each bank
  // The mode is quasi-static, and each bank takes it from a register of its own placed by its pins.
  // The copies are kept apart in synthesis.
  for (genvar b = 0; b < 4; b++) begin : g_inject
    (* keep *)
    always_ff @(posedge clk) begin
      bank_inject_mode[b] <= inject_mode;
    end
  end

  // partitions
  csp_bank u_bank0 (
    .clk              (clk),
    .rst_n            (region_rst_n[RST_BANK0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .inject_mode      (bank_inject_mode[0]),
    .req_valid        (bank_req_valid[0]),
    .req_op           (bank_req_op[0]),
    .req_set          (bank_req_set[0]),
    .req_tag          (bank_req_tag[0]),
    .req_id           (bank_req_id[0]),
    .req_attr         (bank_req_attr[0]),
    .req_data         (bank_req_data[0]),
    .req_room         (bank_req_room[0]),
    .req_room_install (bank_req_room_install[0]),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_ready        (bank_rsp_ready[0]),
    .rsp_type         (bank_rsp_type[0]),
    .rsp_id           (bank_rsp_id[0]),
    .rsp_state        (bank_rsp_state[0]),
    .rsp_fwd          (bank_rsp_fwd[0]),
    .rsp_status       (bank_rsp_status[0]),
    .rsp_set          (bank_rsp_set[0]),
    .rsp_tag          (bank_rsp_tag[0]),
    .rsp_data         (bank_rsp_data[0]),
    .init_done        (bank_init_done[0]),
    .err_corr         (bank_err_corr[0]),
    .err_uncorr       (bank_err_uncorr[0]),
    .err_parity       (bank_err_parity[0])
  );

  csp_bank u_bank1 (
    .clk              (clk),
    .rst_n            (region_rst_n[RST_BANK1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .inject_mode      (bank_inject_mode[1]),
    .req_valid        (bank_req_valid[1]),
    .req_op           (bank_req_op[1]),
    .req_set          (bank_req_set[1]),
    .req_tag          (bank_req_tag[1]),
    .req_id           (bank_req_id[1]),
    .req_attr         (bank_req_attr[1]),
    .req_data         (bank_req_data[1]),
    .req_room         (bank_req_room[1]),
    .req_room_install (bank_req_room_install[1]),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_ready        (bank_rsp_ready[1]),
    .rsp_type         (bank_rsp_type[1]),
    .rsp_id           (bank_rsp_id[1]),
    .rsp_state        (bank_rsp_state[1]),
    .rsp_fwd          (bank_rsp_fwd[1]),
    .rsp_status       (bank_rsp_status[1]),
    .rsp_set          (bank_rsp_set[1]),
    .rsp_tag          (bank_rsp_tag[1]),
    .rsp_data         (bank_rsp_data[1]),
    .init_done        (bank_init_done[1]),
    .err_corr         (bank_err_corr[1]),
    .err_uncorr       (bank_err_uncorr[1]),
    .err_parity       (bank_err_parity[1])
  );

  csp_bank u_bank2 (
    .clk              (clk),
    .rst_n            (region_rst_n[RST_BANK2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .inject_mode      (bank_inject_mode[2]),
    .req_valid        (bank_req_valid[2]),
    .req_op           (bank_req_op[2]),
    .req_set          (bank_req_set[2]),
    .req_tag          (bank_req_tag[2]),
    .req_id           (bank_req_id[2]),
    .req_attr         (bank_req_attr[2]),
    .req_data         (bank_req_data[2]),
    .req_room         (bank_req_room[2]),
    .req_room_install (bank_req_room_install[2]),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_ready        (bank_rsp_ready[2]),
    .rsp_type         (bank_rsp_type[2]),
    .rsp_id           (bank_rsp_id[2]),
    .rsp_state        (bank_rsp_state[2]),
    .rsp_fwd          (bank_rsp_fwd[2]),
    .rsp_status       (bank_rsp_status[2]),
    .rsp_set          (bank_rsp_set[2]),
    .rsp_tag          (bank_rsp_tag[2]),
    .rsp_data         (bank_rsp_data[2]),
    .init_done        (bank_init_done[2]),
    .err_corr         (bank_err_corr[2]),
    .err_uncorr       (bank_err_uncorr[2]),
    .err_parity       (bank_err_parity[2])
  );

  csp_bank u_bank3 (
    .clk              (clk),
    .rst_n            (region_rst_n[RST_BANK3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .inject_mode      (bank_inject_mode[3]),
    .req_valid        (bank_req_valid[3]),
    .req_op           (bank_req_op[3]),
    .req_set          (bank_req_set[3]),
    .req_tag          (bank_req_tag[3]),
    .req_id           (bank_req_id[3]),
    .req_attr         (bank_req_attr[3]),
    .req_data         (bank_req_data[3]),
    .req_room         (bank_req_room[3]),
    .req_room_install (bank_req_room_install[3]),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_ready        (bank_rsp_ready[3]),
    .rsp_type         (bank_rsp_type[3]),
    .rsp_id           (bank_rsp_id[3]),
    .rsp_state        (bank_rsp_state[3]),
    .rsp_fwd          (bank_rsp_fwd[3]),
    .rsp_status       (bank_rsp_status[3]),
    .rsp_set          (bank_rsp_set[3]),
    .rsp_tag          (bank_rsp_tag[3]),
    .rsp_data         (bank_rsp_data[3]),
    .init_done        (bank_init_done[3]),
    .err_corr         (bank_err_corr[3]),
    .err_uncorr       (bank_err_uncorr[3]),
    .err_parity       (bank_err_parity[3])
  );

  csp_tracker u_tracker (
    .clk               (clk),
    .rst_n             (region_rst_n[RST_TRACKER]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[39:32]),
    .scan_out          (scan_out[39:32]),
    .eng_alloc_avail   (eng_alloc_avail),
    .eng_alloc_id      (eng_alloc_id),
    .eng_alloc_valid   (eng_alloc_valid),
    .eng_alloc_addr    (eng_alloc_addr),
    .eng_alloc_write   (eng_alloc_write),
    .eng_alloc_tag     (eng_alloc_tag),
    .pf_alloc_avail    (pf_alloc_avail),
    .pf_alloc_id       (pf_alloc_id),
    .pf_alloc_valid    (pf_alloc_valid),
    .pf_alloc_addr     (pf_alloc_addr),
    .eng_match_addr    (eng_match_addr),
    .eng_match_hit     (eng_match_hit),
    .snp_valid         (match_issue),
    .snp_addr          (snp_addr),
    .snp_slot          (snp_slot),
    .snp_op            (snp_op),
    .snp_res_valid     (snp_res_valid),
    .snp_res_slot      (snp_res_slot),
    .snp_res_kind      (snp_res_kind),
    .snp_res_state     (snp_res_state),
    .snp_res_fwd       (snp_res_fwd),
    .snp_data_valid    (snp_data_valid),
    .snp_data_slot     (unused_snoop_data_slot),
    .snp_data          (snp_data),
    .brsp_valid        (brsp_valid),
    .brsp_type         (shared_type),
    .brsp_id           (shared_id[4:0]),
    .brsp_state        (shared_state),
    .brsp_data         (shared_data),
    .brsp_ready        (brsp_ready),
    .up_valid          (up_valid),
    .up_opcode         (up_opcode),
    .up_addr           (up_addr),
    .up_cqid           (up_cqid),
    .up_ready          (up_ready),
    .go_valid          (go_valid),
    .go_state          (go_state),
    .go_cqid           (go_cqid),
    .fill_valid        (fill_valid),
    .fill_cqid         (fill_cqid),
    .fill_data         (flit_data),
    .eng_fill_valid    (eng_fill_valid),
    .eng_fill_tag      (eng_fill_tag),
    .eng_fill_data     (eng_fill_data),
    .ins_valid         (ins_valid),
    .ins_bank          (ins_bank),
    .ins_id            (ins_id),
    .ins_set           (ins_set),
    .ins_tag           (ins_tag),
    .ins_attr          (ins_attr),
    .ins_data_south    (ins_data_south),
    .ins_ready         (ins_ready),
    .memwr_done_valid  (memwr_done_valid),
    .memwr_done_id     (memwr_done_id),
    .eng_wr_done_valid (eng_wr_done_valid),
    .eng_wr_done_tag   (eng_wr_done_tag),
    .live_count        (live_count),
    .proto_err         (tracker_protocol_error)
  );

  // own scan chains stay open until insertion
  logic unused_scan_in;

  assign scan_out[47:40] = '0;
  assign unused_scan_in = ^scan_in[47:40];

  // host inbound
  csp_host_rx u_host_rx (
    .clk            (clk),
    .rst_n          (region_rst_n[RST_HOST]),
    .sweep_done     (sweep_done),
    .h2d_req_valid  (host_h2d_req_valid),
    .h2d_req_opcode (host_h2d_req_opcode),
    .h2d_req_addr   (host_h2d_req_addr),
    .h2d_req_uqid   (host_h2d_req_uqid),
    .h2d_req_crd    (host_h2d_req_crd),
    .h2d_data_valid (host_h2d_data_valid),
    .h2d_data_id    (host_h2d_data_id),
    .h2d_data_dirty (host_h2d_data_dirty),
    .h2d_data_data  (host_h2d_data_data),
    .h2d_data_crd   (host_h2d_data_crd),
    .h2d_rsp_valid  (host_h2d_rsp_valid),
    .h2d_rsp_state  (host_h2d_rsp_state),
    .h2d_rsp_cqid   (host_h2d_rsp_cqid),
    .h2d_rsp_crd    (host_h2d_rsp_crd),
    .flit_valid     (flit_valid),
    .flit_op        (flit_op),
    .flit_addr      (flit_addr),
    .flit_bank      (flit_bank),
    .flit_stash     (flit_stash),
    .flit_prefetch  (flit_prefetch),
    .flit_uqid      (flit_uqid),
    .flit_dirty     (flit_dirty),
    .flit_data      (flit_data),
    .req_freed      (req_freed),
    .data_freed     (data_freed),
    .fill_valid     (fill_valid),
    .fill_cqid      (fill_cqid),
    .go_valid       (go_valid),
    .go_state       (go_state),
    .go_cqid        (go_cqid),
    .protocol_error (link_protocol_error)
  );

  csp_ingress u_ingress (
    .clk            (clk),
    .rst_n          (region_rst_n[RST_HOST]),
    .flit_valid     (flit_valid),
    .flit_op        (flit_op),
    .flit_addr      (flit_addr),
    .flit_bank      (flit_bank),
    .flit_stash     (flit_stash),
    .flit_prefetch  (flit_prefetch),
    .flit_uqid      (flit_uqid),
    .flit_dirty     (flit_dirty),
    .flit_data      (flit_data),
    .bank_valid     (ingress_valid),
    .bank_op        (ingress_op),
    .bank_set       (ingress_set),
    .bank_tag       (ingress_tag),
    .bank_id        (ingress_id),
    .bank_attr      (ingress_attr),
    .bank_data      (ingress_data),
    .bank_grant     (ingress_grant != '0),
    .pf_alloc_avail (pf_alloc_avail),
    .pf_alloc_id    (pf_alloc_id),
    .pf_alloc_valid (pf_alloc_valid),
    .pf_alloc_addr  (pf_alloc_addr),
    .snoop_ready    (snoop_ready),
    .snoop_slot     (snp_slot),
    .snoop_issue    (snp_valid),
    .snoop_op       (snp_op),
    .snoop_addr     (snp_addr),
    .snoop_uqid     (snoop_issue_uqid),
    .match_issue    (match_issue),
    .req_freed      (req_freed),
    .data_freed     (data_freed)
  );

  // bank request arbiters
  csp_bank_arb u_arb0 (
    .clk           (clk),
    .rst_n         (region_rst_n[RST_CENTRE]),
    .room          (bank_req_room[0]),
    .room_install  (bank_req_room_install[0]),
    .install_valid (ins_valid && ins_bank == 2'd0),
    .install_set   (ins_set),
    .install_tag   (ins_tag),
    .install_id    (ins_id),
    .install_attr  (ins_attr),
    .install_data  (ins_data_south),
    .install_grant (install_grant[0]),
    .ingress_valid (ingress_valid[0]),
    .ingress_op    (ingress_op),
    .ingress_set   (ingress_set),
    .ingress_tag   (ingress_tag),
    .ingress_id    (ingress_id),
    .ingress_attr  (ingress_attr),
    .ingress_data  (ingress_data),
    .ingress_grant (ingress_grant[0]),
    .engine_valid  (engine_valid[0]),
    .engine_write  (engine_write),
    .engine_set    (engine_set),
    .engine_tag    (engine_tag),
    .engine_id     (engine_id),
    .engine_data   (engine_data),
    .engine_grant  (engine_grant[0]),
    .req_valid     (grant_req_valid[0]),
    .req_op        (grant_req_op[0]),
    .req_set       (grant_req_set[0]),
    .req_tag       (grant_req_tag[0]),
    .req_id        (grant_req_id[0]),
    .req_attr      (grant_req_attr[0]),
    .req_data      (grant_req_data[0])
  );

  csp_bank_arb u_arb1 (
    .clk           (clk),
    .rst_n         (region_rst_n[RST_CENTRE]),
    .room          (bank_req_room[1]),
    .room_install  (bank_req_room_install[1]),
    .install_valid (ins_valid && ins_bank == 2'd1),
    .install_set   (ins_set),
    .install_tag   (ins_tag),
    .install_id    (ins_id),
    .install_attr  (ins_attr),
    .install_data  (ins_data_south),
    .install_grant (install_grant[1]),
    .ingress_valid (ingress_valid[1]),
    .ingress_op    (ingress_op),
    .ingress_set   (ingress_set),
    .ingress_tag   (ingress_tag),
    .ingress_id    (ingress_id),
    .ingress_attr  (ingress_attr),
    .ingress_data  (ingress_data),
    .ingress_grant (ingress_grant[1]),
    .engine_valid  (engine_valid[1]),
    .engine_write  (engine_write),
    .engine_set    (engine_set),
    .engine_tag    (engine_tag),
    .engine_id     (engine_id),
    .engine_data   (engine_data),
    .engine_grant  (engine_grant[1]),
    .req_valid     (grant_req_valid[1]),
    .req_op        (grant_req_op[1]),
    .req_set       (grant_req_set[1]),
    .req_tag       (grant_req_tag[1]),
    .req_id        (grant_req_id[1]),
    .req_attr      (grant_req_attr[1]),
    .req_data      (grant_req_data[1])
  );

  csp_bank_arb u_arb2 (
    .clk           (clk),
    .rst_n         (region_rst_n[RST_CENTRE]),
    .room          (bank_req_room[2]),
    .room_install  (bank_req_room_install[2]),
    .install_valid (ins_valid && ins_bank == 2'd2),
    .install_set   (ins_set),
    .install_tag   (ins_tag),
    .install_id    (ins_id),
    .install_attr  (ins_attr),
    .install_data  (ins_data_south),
    .install_grant (install_grant[2]),
    .ingress_valid (ingress_valid[2]),
    .ingress_op    (ingress_op),
    .ingress_set   (ingress_set),
    .ingress_tag   (ingress_tag),
    .ingress_id    (ingress_id),
    .ingress_attr  (ingress_attr),
    .ingress_data  (ingress_data),
    .ingress_grant (ingress_grant[2]),
    .engine_valid  (engine_valid[2]),
    .engine_write  (engine_write),
    .engine_set    (engine_set),
    .engine_tag    (engine_tag),
    .engine_id     (engine_id),
    .engine_data   (engine_data),
    .engine_grant  (engine_grant[2]),
    .req_valid     (grant_req_valid[2]),
    .req_op        (grant_req_op[2]),
    .req_set       (grant_req_set[2]),
    .req_tag       (grant_req_tag[2]),
    .req_id        (grant_req_id[2]),
    .req_attr      (grant_req_attr[2]),
    .req_data      (grant_req_data[2])
  );

  csp_bank_arb u_arb3 (
    .clk           (clk),
    .rst_n         (region_rst_n[RST_CENTRE]),
    .room          (bank_req_room[3]),
    .room_install  (bank_req_room_install[3]),
    .install_valid (ins_valid && ins_bank == 2'd3),
    .install_set   (ins_set),
    .install_tag   (ins_tag),
    .install_id    (ins_id),
    .install_attr  (ins_attr),
    .install_data  (ins_data_south),
    .install_grant (install_grant[3]),
    .ingress_valid (ingress_valid[3]),
    .ingress_op    (ingress_op),
    .ingress_set   (ingress_set),
    .ingress_tag   (ingress_tag),
    .ingress_id    (ingress_id),
    .ingress_attr  (ingress_attr),
    .ingress_data  (ingress_data),
    .ingress_grant (ingress_grant[3]),
    .engine_valid  (engine_valid[3]),
    .engine_write  (engine_write),
    .engine_set    (engine_set),
    .engine_tag    (engine_tag),
    .engine_id     (engine_id),
    .engine_data   (engine_data),
    .engine_grant  (engine_grant[3]),
    .req_valid     (grant_req_valid[3]),
    .req_op        (grant_req_op[3]),
    .req_set       (grant_req_set[3]),
    .req_tag       (grant_req_tag[3]),
    .req_id        (grant_req_id[3]),
    .req_attr      (grant_req_attr[3]),
    .req_data      (grant_req_data[3])
  );

  assign ins_ready = install_grant != '0;

  // bank request registers
  // The arbiters stay beside the ingress and each bank takes its request from a register of its own,
  // which the flow places by the bank's pins, so only wire crosses the die in the grant's cycle.
  for (genvar b = 0; b < 4; b++) begin : g_request
    always_ff @(posedge clk) begin
      if (!region_rst_n[RST_BANK0 + b]) begin
        bank_req_valid[b] <= 1'b0;
      end else begin
        bank_req_valid[b] <= grant_req_valid[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_req_op <= grant_req_op;
    bank_req_set <= grant_req_set;
    bank_req_tag <= grant_req_tag;
    bank_req_id <= grant_req_id;
    bank_req_attr <= grant_req_attr;
    bank_req_data <= grant_req_data;
  end

  // bank responses
  for (genvar b = 0; b < 4; b++) begin : g_accept_set
    assign accept_set[b] = bank_rsp_set[b][2:0];
  end

  csp_rsp_route u_rsp_route (
    .clk              (clk),
    .rst_n            (region_rst_n[RST_CENTRE]),
    .rsp_valid        (bank_rsp_valid),
    .rsp_type         (bank_rsp_type),
    .rsp_id           (bank_rsp_id),
    .rsp_state        (bank_rsp_state),
    .rsp_fwd          (bank_rsp_fwd),
    .rsp_status       (bank_rsp_status),
    .rsp_set          (bank_rsp_set),
    .rsp_tag          (bank_rsp_tag),
    .rsp_data         (bank_rsp_data),
    .rsp_ready        (bank_rsp_ready),
    .accept_valid     (accept_valid),
    .accept_uqid      (accept_uqid),
    .accept_arriving  (accept_arriving),
    .accept_grant     (accept_grant),
    .host_pending     (host_pending),
    .accept_taken     (accept_taken),
    .brsp_ready       (brsp_ready),
    .memwr_ready      (memwr_ready),
    .memwr_ready_two  (memwr_ready_two),
    .bank_push        (bank_req_valid),
    .shared_ok        (shared_ok),
    .snoop_open       (snoop_open),
    .fill_valid       (fill_valid),
    .install_taken    (ins_ready),
    .install_id       (ins_id),
    .install_attr     (ins_attr),
    .tracker_valid    (brsp_valid),
    .memory_valid     (memwr_line_valid),
    .decline_valid    (decline_valid),
    .snoop_valid      (snoop_bank_valid),
    .read_valid       (engine_read_valid),
    .write_done_valid (engine_write_done_valid),
    .shared_type      (shared_type),
    .shared_id        (shared_id),
    .shared_state     (shared_state),
    .shared_fwd       (shared_fwd),
    .shared_status    (shared_status),
    .shared_addr      (shared_addr),
    .shared_data      (shared_data)
  );

  // memory write room
  // The table and the line buffer stand in the west column, and the router's grant waits for the
  // banks' response types, so their room flags are registered here, where the placer keeps the
  // register beside the router.
  always_ff @(posedge clk) begin
    if (!region_rst_n[RST_COLUMN]) begin
      memwr_ready <= 1'b0;
      memwr_ready_two <= 1'b0;
    end else begin
      memwr_ready <= memwr_table_room && memwr_port_room;
      memwr_ready_two <= memwr_table_room_two && memwr_port_room_two;
    end
  end

  // owned installs before their result
  // The tracker frees an entry at its install's grant, so its prefetch match no longer sees the line,
  // and a refused owned install enters the memory write table only after its bank's lookup. Each
  // entry's owned install is therefore marked from its grant until its result is on the tracker's
  // response port, the cycle in which a refused line enters the table, and a read-shared of a line
  // with the same address bits [10:6] is held meanwhile.
  localparam int INSTALL_IDS = 24;

  logic [INSTALL_IDS-1:0]      install_open;
  logic [INSTALL_IDS-1:0][4:0] install_index;
  logic                        install_result;
  logic                        install_ahead;

  assign install_result = brsp_valid && shared_type >= RSP_INSTALL_DONE;

  for (genvar e = 0; e < INSTALL_IDS; e++) begin : g_install
    always_ff @(posedge clk) begin
      if (!region_rst_n[RST_CENTRE]) begin
        install_open[e] <= 1'b0;
      end else if (ins_ready && ins_id == 5'(e)) begin
        install_open[e] <= ins_attr[1] == ins_attr[0];
      end else if (install_result && shared_id[4:0] == 5'(e)) begin
        install_open[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (ins_ready && ins_id == 5'(e)) begin
        install_index[e] <= {ins_set[2:0], ins_bank};
      end
    end
  end

  always_comb begin
    install_ahead = 1'b0;
    for (int e = 0; e < INSTALL_IDS; e++) begin
      install_ahead = install_ahead || (install_open[e] && install_index[e] == request_check_addr[10:6]);
    end
  end

  // snoops
  csp_snoop u_snoop (
    .clk                (clk),
    .rst_n              (region_rst_n[RST_HOST]),
    .issue_ready        (snoop_ready),
    .issue_slot         (snp_slot),
    .issue_valid        (snp_valid),
    .issue_addr         (snp_addr),
    .issue_uqid         (snoop_issue_uqid),
    .result_valid       (snp_res_valid),
    .result_slot        (snp_res_slot),
    .result_kind        (snp_res_kind),
    .result_state       (snp_res_state),
    .result_fwd         (snp_res_fwd),
    .tracker_data_valid (snp_data_valid),
    .tracker_data       (snp_data),
    .bank_open          (snoop_open),
    .bank_valid         (snoop_bank_valid),
    .bank_slot          (shared_id[1:0]),
    .bank_state         (shared_state),
    .bank_fwd           (shared_fwd),
    .bank_status        (shared_status),
    .bank_data          (shared_data),
    .pass_ok            (pass_ok),
    .head_valid         (snoop_head_valid),
    .head_pass          (snoop_head_pass),
    .head_uqid          (snoop_head_uqid),
    .head_state         (snoop_head_state),
    .head_fwd           (snoop_head_fwd),
    .head_stored_fwd    (snoop_head_stored_fwd),
    .head_poison        (snoop_head_poison),
    .head_data          (snoop_head_data),
    .head_take          (snoop_head_take),
    .head_addr          (snoop_head_addr),
    .head_inflight      (snoop_head_inflight)
  );

  // host outbound
  csp_host_tx u_host_tx (
    .clk             (clk),
    .rst_n           (region_rst_n[RST_HOST]),
    .d2h_req_valid   (host_d2h_req_valid),
    .d2h_req_opcode  (host_d2h_req_opcode),
    .d2h_req_addr    (host_d2h_req_addr),
    .d2h_req_cqid    (host_d2h_req_cqid),
    .d2h_req_crd     (host_d2h_req_crd),
    .d2h_rsp_valid   (host_d2h_rsp_valid),
    .d2h_rsp_opcode  (host_d2h_rsp_opcode),
    .d2h_rsp_state   (host_d2h_rsp_state),
    .d2h_rsp_fwd     (host_d2h_rsp_fwd),
    .d2h_rsp_uqid    (host_d2h_rsp_uqid),
    .d2h_rsp_crd     (host_d2h_rsp_crd),
    .d2h_data_valid  (host_d2h_data_valid),
    .d2h_data_data   (host_d2h_data_data),
    .d2h_data_uqid   (host_d2h_data_uqid),
    .d2h_data_poison (host_d2h_data_poison),
    .d2h_data_crd    (host_d2h_data_crd),
    .accept_valid    (accept_valid),
    .accept_uqid     (accept_uqid),
    .accept_arriving (accept_arriving),
    .accept_grant    (accept_grant),
    .shared_ok       (shared_ok),
    .pass_ok         (pass_ok),
    .shared_pending  (host_pending),
    .decline_valid   (decline_valid),
    .decline_uqid    (shared_id),
    .decline_addr    (shared_addr[10:6]),
    .snoop_arriving  (snoop_bank_valid),
    .stash_valid     (flit_valid && flit_stash),
    .stash_addr      (flit_addr),
    .accept_taken    (accept_taken),
    .accept_set      (accept_set),
    .install_ahead   (install_ahead),
    .snoop_valid     (snoop_head_valid),
    .snoop_pass      (snoop_head_pass),
    .snoop_uqid      (snoop_head_uqid),
    .snoop_state     (snoop_head_state),
    .snoop_fwd       (snoop_head_fwd),
    .snoop_stored_fwd (snoop_head_stored_fwd),
    .snoop_poison    (snoop_head_poison),
    .snoop_data      (snoop_head_data),
    .snoop_take      (snoop_head_take),
    .up_valid        (up_valid),
    .up_opcode       (up_opcode),
    .up_addr         (up_addr),
    .up_cqid         (up_cqid),
    .up_ready        (up_ready),
    .check_addr      (request_check_addr),
    .check_inflight  (request_check_inflight),
    .memory_line_valid (memwr_line_valid)
  );

  // engine port
  csp_eng_if u_eng_if (
    .clk                      (clk),
    .rst_n                    (region_rst_n[RST_ENGINE]),
    .sweep_done               (sweep_done),
    .eng_req_valid            (eng_req_valid),
    .eng_req_ready            (eng_req_ready),
    .eng_req_write            (eng_req_write),
    .eng_req_addr             (eng_req_addr),
    .eng_req_tag              (eng_req_tag),
    .eng_req_data             (eng_req_data),
    .eng_rsp_valid            (eng_rsp_valid),
    .eng_rsp_ready            (eng_rsp_ready),
    .eng_rsp_tag              (eng_rsp_tag),
    .eng_rsp_status           (eng_rsp_status),
    .eng_rsp_data             (eng_rsp_data),
    .bank_valid               (engine_valid),
    .bank_write               (engine_write),
    .bank_set                 (engine_set),
    .bank_tag                 (engine_tag),
    .bank_id                  (engine_id),
    .bank_data                (engine_data),
    .bank_grant               (engine_grant != '0),
    .alloc_avail              (eng_alloc_avail),
    .alloc_id                 (eng_alloc_id),
    .alloc_valid              (eng_alloc_valid),
    .alloc_addr               (eng_alloc_addr),
    .alloc_write              (eng_alloc_write),
    .alloc_tag                (eng_alloc_tag),
    .match_addr               (eng_match_addr),
    .match_hit                (eng_match_hit),
    .fill_valid               (eng_fill_valid),
    .fill_tag                 (eng_fill_tag),
    .fill_data                (eng_fill_data),
    .tracker_write_done_valid (eng_wr_done_valid),
    .tracker_write_done_tag   (eng_wr_done_tag),
    .read_valid               (engine_read_valid),
    .write_done_valid         (engine_write_done_valid),
    .response_id              (shared_id[4:0]),
    .response_status          (shared_status),
    .response_data            (shared_data)
  );

  // memory writes
  csp_mem_wr u_mem_wr (
    .clk              (clk),
    .rst_n            (region_rst_n[RST_COLUMN]),
    .line_valid       (memwr_line_valid),
    .line_decline     (decline_valid),
    .line_entry       (shared_id[4:0]),
    .line_addr        (shared_addr),
    .line_room        (memwr_table_room),
    .line_room_two    (memwr_table_room_two),
    .line_id          (memwr_line_id),
    .line_place       (memwr_line_place),
    .wait_clear       (memwr_wait_clear),
    .b_valid          (memwr_b_valid),
    .b_id             (memwr_b_id),
    .b_resp           (memwr_b_resp),
    .done_valid       (memwr_done_valid),
    .done_id          (memwr_done_id),
    .write_error      (write_error),
    .snoop_addr       (snoop_head_addr),
    .snoop_inflight   (snoop_head_inflight),
    .request_addr     (request_check_addr),
    .request_inflight (request_check_inflight)
  );

  csp_mem_port u_mem_port (
    .clk           (clk),
    .rst_n         (region_rst_n[RST_COLUMN]),
    .line_valid    (memwr_line_valid),
    .line_id       (memwr_line_id),
    .line_addr     (shared_addr),
    .line_data     (shared_data),
    .line_room     (memwr_port_room),
    .line_room_two (memwr_port_room_two),
    .line_place    (memwr_line_place),
    .wait_clear    (memwr_wait_clear),
    .mem_awvalid   (mem_awvalid),
    .mem_awready   (mem_awready),
    .mem_awid      (mem_awid),
    .mem_awaddr    (mem_awaddr),
    .mem_awlen     (mem_awlen),
    .mem_awsize    (mem_awsize),
    .mem_awburst   (mem_awburst),
    .mem_wvalid    (mem_wvalid),
    .mem_wready    (mem_wready),
    .mem_wdata     (mem_wdata),
    .mem_wstrb     (mem_wstrb),
    .mem_wlast     (mem_wlast),
    .mem_bvalid    (mem_bvalid),
    .mem_bready    (mem_bready),
    .mem_bid       (mem_bid),
    .mem_bresp     (mem_bresp),
    .b_valid       (memwr_b_valid),
    .b_id          (memwr_b_id),
    .b_resp        (memwr_b_resp)
  );

  // configuration
  csp_cfg u_cfg (
    .clk            (clk),
    .rst_n          (region_rst_n[RST_COLUMN]),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_q_n),
    .cfg_phase      (cfg_phase),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq),
    .err_corr       (bank_err_corr),
    .err_uncorr     (bank_err_uncorr),
    .err_parity     (bank_err_parity),
    .write_error    (write_error),
    .protocol_error (link_protocol_error || tracker_protocol_error),
    .live_count     (live_count),
    .sweep_done     (sweep_done),
    .inject_mode    (inject_mode)
  );

endmodule
