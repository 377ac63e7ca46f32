module csp_mem_port
  import csp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      line_valid,
  input  logic [5:0]                line_id,
  input  logic [43:6]               line_addr,
  input  logic [511:0]              line_data,
  output logic                      line_room,
  output logic                      line_room_two,
  output logic [MEM_WAIT_LINES-1:0] line_place,
  input  logic [MEM_WAIT_LINES-1:0] wait_clear,

  output logic                      mem_awvalid,
  input  logic                      mem_awready,
  output logic [5:0]                mem_awid,
  output logic [43:0]               mem_awaddr,
  output logic [7:0]                mem_awlen,
  output logic [2:0]                mem_awsize,
  output logic [1:0]                mem_awburst,
  output logic                      mem_wvalid,
  input  logic                      mem_wready,
  output logic [511:0]              mem_wdata,
  output logic [63:0]               mem_wstrb,
  output logic                      mem_wlast,
  input  logic                      mem_bvalid,
  output logic                      mem_bready,
  input  logic [5:0]                mem_bid,
  input  logic [1:0]                mem_bresp,

  output logic                      b_valid,
  output logic [5:0]                b_id,
  output logic [1:0]                b_resp
);

  localparam int PLACES = MEM_WAIT_LINES;

  // waiting lines in arrival order, and the line on the channels
  logic [PLACES-1:0] wait_valid;
  logic [PLACES-1:0] wait_head;
  logic [PLACES-1:0] wait_tail;
  logic [5:0]        wait_id [PLACES];
  logic [43:6]       wait_addr [PLACES];
  logic [511:0]      wait_data [PLACES];
  logic [PLACES-1:0] valid_next;
  logic              aw_pending;
  logic              w_pending;
  logic [5:0]        head_id;
  logic [43:6]       head_addr;
  logic [511:0]      head_data;
  logic [5:0]        out_id;
  logic [43:6]       out_addr;
  logic [511:0]      wdata_inverted;
  logic              move;
  logic [$clog2(PLACES+1)-1:0] count_next;

  // The head moves on in any cycle in which both channels are empty or hand their line over, so a
  // line can leave in every cycle. The room flags reach the router through a register, so with the
  // channels stalled three places are filled: the head, the line on the bus and the one granted then.
  assign move = (wait_head & wait_valid & wait_clear) != '0
                && (!aw_pending || mem_awready) && (!w_pending || mem_wready);
  assign valid_next = (wait_valid & ~(wait_head & {PLACES{move}})) | (wait_tail & {PLACES{line_valid}});
  assign line_place = wait_tail;

  always_comb begin
    count_next = '0;
    for (int p = 0; p < PLACES; p++) begin
      count_next = count_next + $bits(count_next)'(valid_next[p]);
    end
  end

  assign line_room = count_next < $bits(count_next)'(PLACES);
  assign line_room_two = count_next < $bits(count_next)'(PLACES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= '0;
      wait_head <= PLACES'(1);
      wait_tail <= PLACES'(1);
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
    end else begin
      wait_valid <= valid_next;
      if (move) begin
        wait_head <= {wait_head[PLACES-2:0], wait_head[PLACES-1]};
      end
      if (line_valid) begin
        wait_tail <= {wait_tail[PLACES-2:0], wait_tail[PLACES-1]};
      end
      aw_pending <= move || (aw_pending && !mem_awready);
      w_pending <= move || (w_pending && !mem_wready);
    end
  end

  for (genvar p = 0; p < PLACES; p++) begin : g_wait
    always_ff @(posedge clk) begin
      if (line_valid && wait_tail[p]) begin
        wait_id[p] <= line_id;
        wait_addr[p] <= line_addr;
        wait_data[p] <= line_data;
      end
    end
  end

  always_comb begin
    head_id = '0;
    head_addr = '0;
    head_data = '0;
    for (int p = 0; p < PLACES; p++) begin
      head_id = head_id | ({6{wait_head[p]}} & wait_id[p]);
      head_addr = head_addr | ({38{wait_head[p]}} & wait_addr[p]);
      head_data = head_data | ({512{wait_head[p]}} & wait_data[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_id <= head_id;
      out_addr <= head_addr;
      wdata_inverted <= ~head_data;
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
