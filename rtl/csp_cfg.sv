module csp_cfg
  import csp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_phase,

  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  output logic [1:0]  cfg_bresp,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  input  logic [11:0] cfg_araddr,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_irq,

  input  logic [3:0]  err_corr,
  input  logic [3:0]  err_uncorr,
  input  logic [3:0]  err_parity,
  input  logic        write_error,
  input  logic        protocol_error,
  input  logic [5:0]  live_count,
  input  logic        sweep_done,
  output logic [1:0]  inject_mode
);

  localparam logic [31:0] BLOCK_ID = 32'h4353_5001;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_MASK = 12'h008;
  localparam logic [11:0] REG_INJECT = 12'h00c;
  localparam logic [11:0] REG_CNT_CORR = 12'h010;
  localparam logic [11:0] REG_CNT_UNCORR = 12'h014;
  localparam logic [11:0] REG_CNT_PARITY = 12'h018;
  localparam logic [11:0] REG_TRK_LIVE = 12'h01c;
  localparam logic [11:0] REG_READY = 12'h020;

  // core domain: error strobes become sticky bits and counters
  logic [3:0]  corr_q;
  logic [3:0]  uncorr_q;
  logic [3:0]  parity_q;
  logic        write_error_q;
  logic        protocol_error_q;
  logic [4:0]  status;
  logic [15:0] count_corr;
  logic [15:0] count_uncorr;
  logic [15:0] count_parity;
  logic [4:0]  status_clear;
  logic [4:0]  status_set;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] strobes);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(strobes[0]) + 17'(strobes[1]) + 17'(strobes[2]) + 17'(strobes[3]);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_q <= '0;
      uncorr_q <= '0;
      parity_q <= '0;
      write_error_q <= 1'b0;
      protocol_error_q <= 1'b0;
    end else begin
      corr_q <= err_corr;
      uncorr_q <= err_uncorr;
      parity_q <= err_parity;
      write_error_q <= write_error;
      protocol_error_q <= protocol_error;
    end
  end

  assign status_set = {protocol_error_q, write_error_q, parity_q != '0, uncorr_q != '0, corr_q != '0};

  // a clear from the cfg_clk side lasts two core cycles, so it acts only in the phase cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
      count_corr <= '0;
      count_uncorr <= '0;
      count_parity <= '0;
    end else begin
      status <= (status & ~(status_clear & {5{cfg_phase}})) | status_set;
      count_corr <= saturating_add(count_corr, corr_q);
      count_uncorr <= saturating_add(count_uncorr, uncorr_q);
      count_parity <= saturating_add(count_parity, parity_q);
    end
  end

  // cfg_clk domain: AXI4-Lite slave
  logic        aw_held;
  logic [11:0] aw_offset;
  logic        w_held;
  logic [4:0]  w_data;
  logic        w_strb;
  logic        unused_write_bits;
  logic        commit;
  logic [4:0]  irq_mask;
  logic [31:0] read_value;

  assign cfg_awready = cfg_rst_n && !aw_held;
  assign cfg_wready = cfg_rst_n && !w_held;
  assign cfg_arready = cfg_rst_n && !cfg_rvalid;
  assign cfg_bresp = 2'd0;
  assign cfg_rresp = 2'd0;
  assign commit = aw_held && w_held && !cfg_bvalid;

  // every writable field sits in the low byte
  assign unused_write_bits = ^{cfg_wdata[31:5], cfg_wstrb[3:1]};

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
      status_clear <= '0;
      irq_mask <= '0;
      inject_mode <= '0;
      cfg_irq <= 1'b0;
    end else begin
      if (cfg_awvalid && cfg_awready) begin
        aw_held <= 1'b1;
      end else if (commit) begin
        aw_held <= 1'b0;
      end
      if (cfg_wvalid && cfg_wready) begin
        w_held <= 1'b1;
      end else if (commit) begin
        w_held <= 1'b0;
      end
      if (commit) begin
        cfg_bvalid <= 1'b1;
      end else if (cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
      status_clear <= (commit && aw_offset == REG_STATUS && w_strb) ? w_data[4:0] : 5'd0;
      if (commit && aw_offset == REG_IRQ_MASK && w_strb) begin
        irq_mask <= w_data[4:0];
      end
      if (commit && aw_offset == REG_INJECT && w_strb) begin
        inject_mode <= w_data[1:0];
      end
      if (cfg_arvalid && cfg_arready) begin
        cfg_rvalid <= 1'b1;
      end else if (cfg_rready) begin
        cfg_rvalid <= 1'b0;
      end
      cfg_irq <= (status & irq_mask) != '0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_awvalid && cfg_awready) begin
      aw_offset <= cfg_awaddr;
    end
    if (cfg_wvalid && cfg_wready) begin
      w_data <= cfg_wdata[4:0];
      w_strb <= cfg_wstrb[0];
    end
    if (cfg_arvalid && cfg_arready) begin
      cfg_rdata <= read_value;
    end
  end

  // register read
  always_comb begin
    case (cfg_araddr)
      REG_ID:         read_value = BLOCK_ID;
      REG_STATUS:     read_value = {27'd0, status};
      REG_IRQ_MASK:   read_value = {27'd0, irq_mask};
      REG_INJECT:     read_value = {30'd0, inject_mode};
      REG_CNT_CORR:   read_value = {16'd0, count_corr};
      REG_CNT_UNCORR: read_value = {16'd0, count_uncorr};
      REG_CNT_PARITY: read_value = {16'd0, count_parity};
      REG_TRK_LIVE:   read_value = {26'd0, live_count};
      REG_READY:      read_value = {31'd0, sweep_done};
      default:        read_value = '0;
    endcase
  end

endmodule
