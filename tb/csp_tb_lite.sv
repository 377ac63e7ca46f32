module csp_tb_lite
  import csp_tb_pkg::*;
(
  input  logic        clk,
  input  logic        lite_clk,
  input  logic        sample,
  input  logic        lite_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        irq
);

  logic [41:0] outputs_now;
  logic [41:0] outputs_then;
  bit after_rise;
  longint rises;
  bit reset_seen;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
  end

  // the block's divided clock must keep the master's phase
  always @(posedge lite_clk) begin
    after_rise = 1;
    rises++;
  end

  always @(posedge sample) begin
    outputs_now = {awready, wready, bvalid, bresp, arready, rvalid, rdata, rresp, irq};
    if (!after_rise && rises > 4 && !$isunknown(outputs_then) && outputs_now !== outputs_then)
      fail("AXI4-Lite outputs changed on a core edge without a divided clock edge");
    outputs_then = outputs_now;
    after_rise = 0;
    reset_seen = !lite_rst_n;
  end

  // master cycle: the core cycle that ends with a divided clock edge
  task automatic turn();
    @(posedge lite_clk);
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit ok, input logic [3:0] strobe = 4'hf);
    bit address_done;
    bit data_done;
    ok = 0;
    turn();
    if (reset_seen) return;
    awvalid = 1;
    awaddr = addr;
    wvalid = 1;
    wdata = data;
    wstrb = strobe;
    bready = 1;
    address_done = 0;
    data_done = 0;
    forever begin
      @(posedge sample);
      if (!lite_rst_n) break;
      if (awvalid && awready) address_done = 1;
      if (wvalid && wready) data_done = 1;
      if (bvalid && bready) begin
        if (!address_done || !data_done) fail("AXI4-Lite write response before its address and data");
        if (bresp != 2'b00) fail($sformatf("AXI4-Lite write to %h answered %0d", addr, bresp));
        ok = 1;
        break;
      end
      turn();
      if (reset_seen) break;
      if (address_done) awvalid = 0;
      if (data_done) wvalid = 0;
    end
    @(negedge clk);
    awvalid = 0;
    wvalid = 0;
    bready = 0;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    bit address_done;
    ok = 0;
    data = 'x;
    turn();
    if (reset_seen) return;
    arvalid = 1;
    araddr = addr;
    rready = 1;
    address_done = 0;
    forever begin
      @(posedge sample);
      if (!lite_rst_n) break;
      if (arvalid && arready) address_done = 1;
      if (rvalid && rready) begin
        if (!address_done) fail("AXI4-Lite read data before its address");
        if (rresp != 2'b00) fail($sformatf("AXI4-Lite read of %h answered %0d", addr, rresp));
        data = rdata;
        ok = 1;
        break;
      end
      turn();
      if (reset_seen) break;
      if (address_done) arvalid = 0;
    end
    @(negedge clk);
    arvalid = 0;
    rready = 0;
  endtask

  // cfg reset abandons a transfer in progress
  // The reset pin is read at the sample point, because the test process changes it on the falling edge.
  always @(posedge sample) begin
    if (!lite_rst_n) begin
      awvalid <= 0;
      wvalid <= 0;
      arvalid <= 0;
      bready <= 0;
      rready <= 0;
    end
  end

endmodule
