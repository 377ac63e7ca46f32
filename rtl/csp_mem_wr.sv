module csp_mem_wr
  import csp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         line_valid,
  input  logic         line_decline,
  input  logic [4:0]   line_entry,
  input  logic [43:6]  line_addr,
  input  logic [511:0] line_data,
  output logic         line_ready,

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

  output logic         done_valid,
  output logic [4:0]   done_id,
  output logic         write_error,

  input  logic [43:6]  snoop_addr,
  output logic         snoop_inflight,
  input  logic [43:6]  request_addr,
  output logic         request_inflight
);

  localparam int SLOTS = MEM_DECLINE_SLOTS;

  // in-flight table: a decline in slot k uses id 32+k, a refused install keeps its entry as id
  logic [SLOTS-1:0] slot_valid;
  logic [43:6]      slot_addr [SLOTS];
  logic [5:0]       slot_id [SLOTS];
  logic [SLOTS-1:0] slot_take;
  logic [SLOTS-1:0] slot_free;
  logic [3:0]       take_index;
  logic [5:0]       take_id;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] line_older;
  logic             snoop_match;

  logic             b_valid;
  logic [5:0]       b_id;
  logic [1:0]       b_resp;

  always_comb begin
    slot_take = '0;
    take_index = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!slot_valid[k]) begin
        take_index = 4'(k);
      end
    end
    if (line_valid) begin
      slot_take[take_index] = 1'b1;
    end
  end

  assign take_id = line_decline ? (MEM_ID_DECLINE_BASE | 6'(take_index)) : {1'b0, line_entry};

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_free[k] = b_valid && slot_valid[k] && slot_id[k] == b_id;
    end
  end

  assign valid_next = (slot_valid & ~slot_free) | slot_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_take[k]) begin
        slot_addr[k] <= line_addr;
        slot_id[k] <= take_id;
      end
    end
  end

  // a line waits for the B of every older write of the same line
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      line_older[k] = slot_valid[k] && !slot_free[k] && slot_addr[k] == line_addr;
    end
  end

  always_comb begin
    snoop_match = 1'b0;
    request_inflight = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      snoop_match = snoop_match || (slot_valid[k] && slot_addr[k] == snoop_addr);
      request_inflight = request_inflight || (slot_valid[k] && slot_addr[k] == request_addr);
    end
  end

  // The snoop check is registered to keep it off the response arbitration path. A line entering
  // the table in the same cycle may be the snoop's, so it counts as a match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_inflight <= 1'b1;
    end else begin
      snoop_inflight <= snoop_match || line_valid;
    end
  end

  // two-line buffer: line 0 drives the channels, line 1 waits
  logic             aw_pending;
  logic             w_pending;
  logic [5:0]       out_id;
  logic [43:6]      out_addr;
  logic [SLOTS-1:0] out_older;
  logic             out_blocked;
  logic             wait_valid;
  logic [5:0]       wait_id;
  logic [43:6]      wait_addr;
  logic [SLOTS-1:0] wait_older;
  logic [511:0]     wait_data;
  logic [511:0]     wdata_inverted;
  logic             aw_fire;
  logic             w_fire;
  logic             out_free;
  logic             load_from_wait;
  logic             load_from_line;
  logic             wait_load;
  logic             wait_valid_next;

  assign out_blocked = out_older != '0;
  assign aw_fire = mem_awvalid && mem_awready;
  assign w_fire = mem_wvalid && mem_wready;
  assign out_free = (!aw_pending || aw_fire) && (!w_pending || w_fire);
  assign load_from_wait = out_free && wait_valid;
  assign load_from_line = out_free && !wait_valid && line_valid;
  assign wait_load = line_valid && !load_from_line;
  assign wait_valid_next = wait_load || (wait_valid && !load_from_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      wait_valid <= 1'b0;
      line_ready <= 1'b0;
    end else begin
      if (load_from_wait || load_from_line) begin
        aw_pending <= 1'b1;
        w_pending <= 1'b1;
      end else begin
        aw_pending <= aw_pending && !aw_fire;
        w_pending <= w_pending && !w_fire;
      end
      wait_valid <= wait_valid_next;
      line_ready <= !wait_valid_next && valid_next != '1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_wait) begin
      out_id <= wait_id;
      out_addr <= wait_addr;
      wdata_inverted <= ~wait_data;
    end else if (load_from_line) begin
      out_id <= take_id;
      out_addr <= line_addr;
      wdata_inverted <= ~line_data;
    end
    if (wait_load) begin
      wait_id <= take_id;
      wait_addr <= line_addr;
      wait_data <= line_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_wait) begin
      out_older <= wait_older & ~slot_free;
    end else if (load_from_line) begin
      out_older <= line_older;
    end else begin
      out_older <= out_older & ~slot_free;
    end
    if (wait_load) begin
      wait_older <= line_older;
    end else begin
      wait_older <= wait_older & ~slot_free;
    end
  end

  assign mem_awvalid = aw_pending && !out_blocked;
  assign mem_awid = out_id;
  assign mem_awaddr = {out_addr, 6'd0};
  assign mem_awlen = 8'd0;
  assign mem_awsize = 3'd6;
  assign mem_awburst = 2'd1;
  assign mem_wvalid = w_pending && !out_blocked;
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

  assign done_valid = b_valid && !b_id[5];
  assign done_id = b_id[4:0];
  assign write_error = b_valid && b_resp != 2'd0;

endmodule
