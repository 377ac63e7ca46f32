module csp_bank
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [1:0]   inject_mode,

  input  logic         req_valid,
  input  logic [2:0]   req_op,
  input  logic [6:0]   req_set,
  input  logic [28:0]  req_tag,
  input  logic [11:0]  req_id,
  input  logic [1:0]   req_attr,
  input  logic [511:0] req_data,
  output logic         req_room,
  output logic         req_room_install,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [3:0]   rsp_type,
  output logic [11:0]  rsp_id,
  output logic [1:0]   rsp_state,
  output logic         rsp_fwd,
  output logic [1:0]   rsp_status,
  output logic [6:0]   rsp_set,
  output logic [28:0]  rsp_tag,
  output logic [511:0] rsp_data,

  output logic         init_done,
  output logic         err_corr,
  output logic         err_uncorr,
  output logic         err_parity
);

  logic [1:0]   inject;
  logic         advance;
  logic         room;
  logic         rsp_load;
  logic         rsp_take;

  logic         lookup_valid;
  logic         lookup_fire;
  logic         lookup_updates;
  logic [2:0]   lookup_op;
  logic [6:0]   lookup_set;
  logic [28:0]  lookup_tag;
  logic [11:0]  lookup_id;
  logic [1:0]   lookup_attr;
  logic [7:0]   entry_write;
  logic [7:0]   issue_select;
  logic         lookup_load;
  logic         lookup_port;
  logic         line_busy;
  logic         sweep;
  logic         read_issue;

  logic         tag_enable;
  logic         tag_write;
  logic [6:0]   tag_addr;
  logic [63:0]  tag_wdata;
  logic [63:0]  tag_rdata;
  logic         data_enable;
  logic         data_write;
  logic [7:0]   data_addr;
  logic [511:0] data_wdata;
  logic [511:0] data_rdata;
  // Synthesis names a register after the alphabetically first name of its output net. This one sorts
  // after u_slice_*, so the check registers keep their half's prefix, which the placement regions read.
  logic [63:0]  write_check;
  logic [63:0]  check_rdata;

  logic [3:0]   decided_type;
  logic [1:0]   present_state;
  logic         forward;
  logic         read_line;
  logic         return_line;
  logic         parity_error;

  logic         stage_valid;
  logic [3:0]   stage_type;
  logic [11:0]  stage_id;
  logic [6:0]   stage_set;
  logic [28:0]  stage_tag;
  logic [1:0]   stage_state;
  logic         stage_fwd;
  logic         stage_line;
  logic [1:0]   status;

  logic [3:0]   skid_type;
  logic [11:0]  skid_id;
  logic [1:0]   skid_state;
  logic         skid_fwd;
  logic [1:0]   skid_status;
  logic [6:0]   skid_set;
  logic [28:0]  skid_tag;

  logic [1:0]   corrected;
  logic [1:0]   uncorrectable;
  logic         line_corrected;
  logic         line_uncorrectable;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // error injection level from the configuration clock
  always_ff @(posedge clk) begin
    inject <= inject_mode;
  end

  // pipeline flow
  // The stall decision comes from flops only. A response moves on whenever the skid register is
  // empty (room) and lands there if the output is held, so rsp_ready reaches no macro or queue control.
  assign rsp_load = stage_valid && room;
  assign rsp_take = !rsp_valid || rsp_ready;
  assign advance = !stage_valid || (room && !stage_line);
  assign line_busy = stage_valid && stage_line && !room;

  csp_bank_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .sweep            (sweep),
    .init_done        (init_done),
    .req_valid        (req_valid),
    .req_op           (req_op),
    .req_set          (req_set),
    .req_tag          (req_tag),
    .req_id           (req_id),
    .req_attr         (req_attr),
    .req_room         (req_room),
    .req_room_install (req_room_install),
    .stage_valid      (stage_valid),
    .line_busy        (line_busy),
    .advance          (advance),
    .retire           (rsp_load),
    .lookup_valid     (lookup_valid),
    .lookup_fire      (lookup_fire),
    .lookup_updates   (lookup_updates),
    .lookup_op        (lookup_op),
    .lookup_set       (lookup_set),
    .lookup_tag       (lookup_tag),
    .lookup_id        (lookup_id),
    .lookup_attr      (lookup_attr),
    .entry_write      (entry_write),
    .issue_select     (issue_select),
    .lookup_load      (lookup_load),
    .lookup_port      (lookup_port),
    .read_issue       (read_issue),
    .tag_addr         (tag_addr)
  );

  csp_bank_lookup u_lookup (
    .clk            (clk),
    .rst_n          (rst_n),
    .inject_parity  (inject == 2'd3),
    .sweep          (sweep),
    .lookup_valid   (lookup_valid),
    .lookup_fire    (lookup_fire),
    .lookup_updates (lookup_updates),
    .op             (lookup_op),
    .set            (lookup_set),
    .tag            (lookup_tag),
    .attr           (lookup_attr),
    .read_issue     (read_issue),
    .tag_enable     (tag_enable),
    .tag_write      (tag_write),
    .tag_wdata      (tag_wdata),
    .tag_rdata      (tag_rdata),
    .data_enable    (data_enable),
    .data_write     (data_write),
    .data_addr      (data_addr),
    .rsp_type       (decided_type),
    .present_state  (present_state),
    .forward        (forward),
    .read_line      (read_line),
    .return_line    (return_line),
    .parity_error   (parity_error)
  );

  // macros
  csp_sram_tag u_sram_tag (
    .clk    (clk),
    .enable (tag_enable),
    .write  (tag_write),
    .addr   (tag_addr),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata)
  );

  for (genvar d = 0; d < 4; d++) begin : g_data
    csp_sram_data u_sram_data (
      .clk    (clk),
      .enable (data_enable),
      .write  (data_write),
      .addr   (data_addr),
      .wdata  (data_wdata[128*d +: 128]),
      .rdata  (data_rdata[128*d +: 128])
    );
  end

  csp_sram_check u_sram_check (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_addr),
    .wdata  (write_check),
    .rdata  (check_rdata)
  );

  // data halves
  csp_bank_slice u_slice_low (
    .clk            (clk),
    .req_data       (req_data[255:0]),
    .entry_write    (entry_write),
    .issue_select   (issue_select),
    .lookup_load    (lookup_load),
    .lookup_port    (lookup_port),
    .flip           ({inject == 2'd2, inject == 2'd1 || inject == 2'd2}),
    .macro_wdata    (data_wdata[255:0]),
    .check_wdata    (write_check[31:0]),
    .macro_rdata    (data_rdata[255:0]),
    .check_rdata    (check_rdata[31:0]),
    .stage_load     (lookup_fire),
    .read_line      (read_line),
    .corrected      (corrected[0]),
    .uncorrectable  (uncorrectable[0]),
    .rsp_take       (rsp_take),
    .room           (room),
    .rsp_data       (rsp_data[255:0])
  );

  csp_bank_slice u_slice_high (
    .clk            (clk),
    .req_data       (req_data[511:256]),
    .entry_write    (entry_write),
    .issue_select   (issue_select),
    .lookup_load    (lookup_load),
    .lookup_port    (lookup_port),
    .flip           (2'b00),
    .macro_wdata    (data_wdata[511:256]),
    .check_wdata    (write_check[63:32]),
    .macro_rdata    (data_rdata[511:256]),
    .check_rdata    (check_rdata[63:32]),
    .stage_load     (lookup_fire),
    .read_line      (read_line),
    .corrected      (corrected[1]),
    .uncorrectable  (uncorrectable[1]),
    .rsp_take       (rsp_take),
    .room           (room),
    .rsp_data       (rsp_data[511:256])
  );

  assign line_uncorrectable = |uncorrectable;
  assign line_corrected = (|corrected) && !line_uncorrectable;
  assign status = {line_uncorrectable, line_corrected};

  // decision stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= lookup_fire || (stage_valid && !room);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_fire) begin
      stage_type <= decided_type;
      stage_id <= lookup_id;
      stage_set <= lookup_set;
      stage_tag <= lookup_tag;
      stage_state <= present_state;
      stage_fwd <= forward;
      stage_line <= return_line;
    end
  end

  // response and skid registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      room <= 1'b1;
      err_corr <= 1'b0;
      err_uncorr <= 1'b0;
      err_parity <= 1'b0;
    end else begin
      rsp_valid <= !room || rsp_load || !rsp_take;
      room <= room ? (!rsp_load || rsp_take) : rsp_ready;
      err_corr <= rsp_load && line_corrected;
      err_uncorr <= rsp_load && line_uncorrectable;
      err_parity <= parity_error;
    end
  end

  always_ff @(posedge clk) begin
    if (room) begin
      skid_type <= stage_type;
      skid_id <= stage_id;
      skid_state <= stage_state;
      skid_fwd <= stage_fwd;
      skid_status <= status;
      skid_set <= stage_set;
      skid_tag <= stage_tag;
    end
    if (rsp_take) begin
      rsp_type <= room ? stage_type : skid_type;
      rsp_id <= room ? stage_id : skid_id;
      rsp_state <= room ? stage_state : skid_state;
      rsp_fwd <= room ? stage_fwd : skid_fwd;
      rsp_status <= room ? status : skid_status;
      rsp_set <= room ? stage_set : skid_set;
      rsp_tag <= room ? stage_tag : skid_tag;
    end
  end

endmodule
