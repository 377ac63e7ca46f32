module csp_mem_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         line_valid,
  input  logic [5:0]   line_id,
  input  logic [43:6]  line_addr,
  input  logic [511:0] line_data,
  output logic         line_room,
  input  logic         wait_clear,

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

  output logic         b_valid,
  output logic [5:0]   b_id,
  output logic [1:0]   b_resp
);

  // two-line buffer beside the ports: the waiting line and the line on the channels
  logic         wait_valid;
  logic [5:0]   wait_id;
  logic [43:6]  wait_addr;
  logic [511:0] wait_data;
  logic         aw_pending;
  logic         w_pending;
  logic [5:0]   out_id;
  logic [43:6]  out_addr;
  logic [511:0] wdata_inverted;
  logic         move;
  logic         wait_valid_next;

  // The waiting line moves on only from a channel pair that was already idle, so mem_awready and
  // mem_wready reach just the two pending flags and never the line enables.
  assign move = wait_valid && wait_clear && !aw_pending && !w_pending;
  assign wait_valid_next = line_valid || (wait_valid && !move);
  assign line_room = !wait_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
    end else begin
      wait_valid <= wait_valid_next;
      aw_pending <= move || (aw_pending && !mem_awready);
      w_pending <= move || (w_pending && !mem_wready);
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      wait_id <= line_id;
      wait_addr <= line_addr;
      wait_data <= line_data;
    end
    if (move) begin
      out_id <= wait_id;
      out_addr <= wait_addr;
      wdata_inverted <= ~wait_data;
    end
  end

  assign mem_awvalid = aw_pending;
  assign mem_awid = out_id;
  assign mem_awaddr = {out_addr, 6'd0};
  assign mem_awlen = 8'd0;
  assign mem_awsize = 3'd6;
  assign mem_awburst = 2'd1;
  assign mem_wvalid = w_pending;
  // the write line is held inverted, so the QN-only flops drive the pins without an inverter per bit
  assign mem_wdata = ~wdata_inverted;
  assign mem_wstrb = '1;
  assign mem_wlast = 1'b1;

  // write responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_bready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      mem_bready <= 1'b1;
      b_valid <= mem_bvalid && mem_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= mem_bid;
    b_resp <= mem_bresp;
  end

endmodule
