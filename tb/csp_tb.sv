`timescale 1ns / 1ps

module csp_tb;
  import csp_tb_pkg::*;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_MASK = 12'h008;
  localparam logic [11:0] REG_INJECT = 12'h00c;
  localparam logic [11:0] REG_CNT_CORR = 12'h010;
  localparam logic [11:0] REG_CNT_UNCORR = 12'h014;
  localparam logic [11:0] REG_CNT_PARITY = 12'h018;
  localparam logic [11:0] REG_TRK_LIVE = 12'h01c;
  localparam logic [11:0] REG_READY = 12'h020;
  localparam int TRACKER_MIN = 24;
  localparam int TRACKER_MAX = 32;
  localparam int SWEEP_CYCLES = 128;
  localparam int RESET_CYCLES = 16;

  real period_ns;
  string test_name;
  int seed;

  logic clk;
  logic lite_clk;
  logic clk_div_phase;
  logic sample;
  logic rst_n;
  logic cfg_rst_n;

  int engine_ready_percent;
  int tracker_entries;
  int memory_latency_min;
  int memory_latency_max;

  // host link
  logic         host_h2d_req_valid;
  logic [2:0]   host_h2d_req_opcode;
  logic [43:6]  host_h2d_req_addr;
  logic [11:0]  host_h2d_req_uqid;
  logic         host_h2d_req_crd;
  logic         host_h2d_data_valid;
  logic [11:0]  host_h2d_data_id;
  logic         host_h2d_data_dirty;
  logic [511:0] host_h2d_data_data;
  logic         host_h2d_data_crd;
  logic         host_h2d_rsp_valid;
  logic [1:0]   host_h2d_rsp_state;
  logic [11:0]  host_h2d_rsp_cqid;
  logic         host_h2d_rsp_crd;
  logic         host_d2h_req_valid;
  logic [1:0]   host_d2h_req_opcode;
  logic [43:6]  host_d2h_req_addr;
  logic [11:0]  host_d2h_req_cqid;
  logic         host_d2h_req_crd;
  logic         host_d2h_rsp_valid;
  logic [1:0]   host_d2h_rsp_opcode;
  logic [1:0]   host_d2h_rsp_state;
  logic         host_d2h_rsp_fwd;
  logic [11:0]  host_d2h_rsp_uqid;
  logic         host_d2h_rsp_crd;
  logic         host_d2h_data_valid;
  logic [511:0] host_d2h_data_data;
  logic [11:0]  host_d2h_data_uqid;
  logic         host_d2h_data_poison;
  logic         host_d2h_data_crd;

  // engine port
  logic         eng_req_valid;
  logic         eng_req_ready;
  logic         eng_req_write;
  logic [43:6]  eng_req_addr;
  logic [7:0]   eng_req_tag;
  logic [511:0] eng_req_data;
  logic         eng_rsp_valid;
  logic         eng_rsp_ready;
  logic [7:0]   eng_rsp_tag;
  logic [1:0]   eng_rsp_status;
  logic [511:0] eng_rsp_data;

  // memory write port
  logic         mem_awvalid;
  logic         mem_awready;
  logic [5:0]   mem_awid;
  logic [43:0]  mem_awaddr;
  logic [7:0]   mem_awlen;
  logic [2:0]   mem_awsize;
  logic [1:0]   mem_awburst;
  logic         mem_wvalid;
  logic         mem_wready;
  logic [511:0] mem_wdata;
  logic [63:0]  mem_wstrb;
  logic         mem_wlast;
  logic         mem_bvalid;
  logic         mem_bready;
  logic [5:0]   mem_bid;
  logic [1:0]   mem_bresp;

  // configuration port
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_irq;

  logic [47:0]  scan_out;

  csp_top dut (
    .clk                  (clk),
    .clk_div_phase        (clk_div_phase),
    .rst_n                (rst_n),
    .cfg_rst_n            (cfg_rst_n),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              (48'd0),
    .scan_out             (scan_out),
    .host_h2d_req_valid   (host_h2d_req_valid),
    .host_h2d_req_opcode  (host_h2d_req_opcode),
    .host_h2d_req_addr    (host_h2d_req_addr),
    .host_h2d_req_uqid    (host_h2d_req_uqid),
    .host_h2d_req_crd     (host_h2d_req_crd),
    .host_h2d_data_valid  (host_h2d_data_valid),
    .host_h2d_data_id     (host_h2d_data_id),
    .host_h2d_data_dirty  (host_h2d_data_dirty),
    .host_h2d_data_data   (host_h2d_data_data),
    .host_h2d_data_crd    (host_h2d_data_crd),
    .host_h2d_rsp_valid   (host_h2d_rsp_valid),
    .host_h2d_rsp_state   (host_h2d_rsp_state),
    .host_h2d_rsp_cqid    (host_h2d_rsp_cqid),
    .host_h2d_rsp_crd     (host_h2d_rsp_crd),
    .host_d2h_req_valid   (host_d2h_req_valid),
    .host_d2h_req_opcode  (host_d2h_req_opcode),
    .host_d2h_req_addr    (host_d2h_req_addr),
    .host_d2h_req_cqid    (host_d2h_req_cqid),
    .host_d2h_req_crd     (host_d2h_req_crd),
    .host_d2h_rsp_valid   (host_d2h_rsp_valid),
    .host_d2h_rsp_opcode  (host_d2h_rsp_opcode),
    .host_d2h_rsp_state   (host_d2h_rsp_state),
    .host_d2h_rsp_fwd     (host_d2h_rsp_fwd),
    .host_d2h_rsp_uqid    (host_d2h_rsp_uqid),
    .host_d2h_rsp_crd     (host_d2h_rsp_crd),
    .host_d2h_data_valid  (host_d2h_data_valid),
    .host_d2h_data_data   (host_d2h_data_data),
    .host_d2h_data_uqid   (host_d2h_data_uqid),
    .host_d2h_data_poison (host_d2h_data_poison),
    .host_d2h_data_crd    (host_d2h_data_crd),
    .eng_req_valid        (eng_req_valid),
    .eng_req_ready        (eng_req_ready),
    .eng_req_write        (eng_req_write),
    .eng_req_addr         (eng_req_addr),
    .eng_req_tag          (eng_req_tag),
    .eng_req_data         (eng_req_data),
    .eng_rsp_valid        (eng_rsp_valid),
    .eng_rsp_ready        (eng_rsp_ready),
    .eng_rsp_tag          (eng_rsp_tag),
    .eng_rsp_status       (eng_rsp_status),
    .eng_rsp_data         (eng_rsp_data),
    .mem_awvalid          (mem_awvalid),
    .mem_awready          (mem_awready),
    .mem_awid             (mem_awid),
    .mem_awaddr           (mem_awaddr),
    .mem_awlen            (mem_awlen),
    .mem_awsize           (mem_awsize),
    .mem_awburst          (mem_awburst),
    .mem_wvalid           (mem_wvalid),
    .mem_wready           (mem_wready),
    .mem_wdata            (mem_wdata),
    .mem_wstrb            (mem_wstrb),
    .mem_wlast            (mem_wlast),
    .mem_bvalid           (mem_bvalid),
    .mem_bready           (mem_bready),
    .mem_bid              (mem_bid),
    .mem_bresp            (mem_bresp),
    .cfg_awvalid          (cfg_awvalid),
    .cfg_awready          (cfg_awready),
    .cfg_awaddr           (cfg_awaddr),
    .cfg_wvalid           (cfg_wvalid),
    .cfg_wready           (cfg_wready),
    .cfg_wdata            (cfg_wdata),
    .cfg_wstrb            (cfg_wstrb),
    .cfg_bvalid           (cfg_bvalid),
    .cfg_bready           (cfg_bready),
    .cfg_bresp            (cfg_bresp),
    .cfg_arvalid          (cfg_arvalid),
    .cfg_arready          (cfg_arready),
    .cfg_araddr           (cfg_araddr),
    .cfg_rvalid           (cfg_rvalid),
    .cfg_rready           (cfg_rready),
    .cfg_rdata            (cfg_rdata),
    .cfg_rresp            (cfg_rresp),
    .cfg_irq              (cfg_irq)
  );

  csp_tb_host host (
    .clk             (clk),
    .sample          (sample),
    .link_rst_n      (rst_n),
    .h2d_req_valid   (host_h2d_req_valid),
    .h2d_req_opcode  (host_h2d_req_opcode),
    .h2d_req_addr    (host_h2d_req_addr),
    .h2d_req_uqid    (host_h2d_req_uqid),
    .h2d_req_crd     (host_h2d_req_crd),
    .h2d_data_valid  (host_h2d_data_valid),
    .h2d_data_id     (host_h2d_data_id),
    .h2d_data_dirty  (host_h2d_data_dirty),
    .h2d_data_data   (host_h2d_data_data),
    .h2d_data_crd    (host_h2d_data_crd),
    .h2d_rsp_valid   (host_h2d_rsp_valid),
    .h2d_rsp_state   (host_h2d_rsp_state),
    .h2d_rsp_cqid    (host_h2d_rsp_cqid),
    .h2d_rsp_crd     (host_h2d_rsp_crd),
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
    .d2h_data_crd    (host_d2h_data_crd)
  );

  csp_tb_engine engine (
    .clk           (clk),
    .sample        (sample),
    .block_rst_n   (rst_n),
    .ready_percent (engine_ready_percent),
    .req_valid     (eng_req_valid),
    .req_ready     (eng_req_ready),
    .req_write     (eng_req_write),
    .req_addr      (eng_req_addr),
    .req_tag       (eng_req_tag),
    .req_data      (eng_req_data),
    .rsp_valid     (eng_rsp_valid),
    .rsp_ready     (eng_rsp_ready),
    .rsp_tag       (eng_rsp_tag),
    .rsp_status    (eng_rsp_status),
    .rsp_data      (eng_rsp_data)
  );

  csp_tb_memory memory (
    .clk         (clk),
    .sample      (sample),
    .block_rst_n (rst_n),
    .latency_min (memory_latency_min),
    .latency_max (memory_latency_max),
    .awvalid     (mem_awvalid),
    .awready     (mem_awready),
    .awid        (mem_awid),
    .awaddr      (mem_awaddr),
    .awlen       (mem_awlen),
    .awsize      (mem_awsize),
    .awburst     (mem_awburst),
    .wvalid      (mem_wvalid),
    .wready      (mem_wready),
    .wdata       (mem_wdata),
    .wstrb       (mem_wstrb),
    .wlast       (mem_wlast),
    .bvalid      (mem_bvalid),
    .bready      (mem_bready),
    .bid         (mem_bid),
    .bresp       (mem_bresp)
  );

  csp_tb_lite lite (
    .clk        (clk),
    .lite_clk   (lite_clk),
    .sample     (sample),
    .lite_rst_n (cfg_rst_n),
    .awvalid    (cfg_awvalid),
    .awready    (cfg_awready),
    .awaddr     (cfg_awaddr),
    .wvalid     (cfg_wvalid),
    .wready     (cfg_wready),
    .wdata      (cfg_wdata),
    .wstrb      (cfg_wstrb),
    .bvalid     (cfg_bvalid),
    .bready     (cfg_bready),
    .bresp      (cfg_bresp),
    .arvalid    (cfg_arvalid),
    .arready    (cfg_arready),
    .araddr     (cfg_araddr),
    .rvalid     (cfg_rvalid),
    .rready     (cfg_rready),
    .rdata      (cfg_rdata),
    .rresp      (cfg_rresp),
    .irq        (cfg_irq)
  );

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    clk = 0;
    lite_clk = 0;
    clk_div_phase = 0;
    sample = 0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // the master's divided clock rises with every second core edge
  always @(posedge clk) begin
    cycle++;
    lite_clk = ~lite_clk;
  end

  always @(negedge clk) begin
    clk_div_phase <= lite_clk;
    sample <= 0;
    #(period_ns / 4.0);
    sample <= 1;
  end

  // watchdog
  longint cycle_limit;
  longint last_progress;
  longint progress_mark;

  always @(posedge clk) begin
    longint progress;
    progress = stash_responses + snoop_responses + engine_responses + d2h_requests + memory_writes + stash_sent;
    if (progress != progress_mark) begin
      progress_mark = progress;
      last_progress = cycle;
    end
    if (cycle > cycle_limit) fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
    if (cycle - last_progress > 5000 && (host_outstanding() > 0 || engine_outstanding() > 0))
      fail("watchdog: no progress for 5000 cycles with requests outstanding");
  end

  // port rules
  always @(posedge sample) begin
    if (rst_n === 1'b1 && !$isunknown(host_d2h_rsp_valid)) begin
      if (host_d2h_req_valid && host_d2h_req_opcode == 2'd1) fail("read-own issued");
      if (mem_awvalid && $isunknown({mem_awid, mem_awaddr})) fail("memory write address unknown");
    end
    if (rst_n === 1'b1 && cycle > 4) begin
      if ($isunknown({host_h2d_req_crd, host_h2d_data_crd, host_h2d_rsp_crd, host_d2h_req_valid,
                      host_d2h_rsp_valid, host_d2h_data_valid, eng_req_ready, eng_rsp_valid,
                      mem_awvalid, mem_wvalid, mem_bready}))
        fail("control output unknown after reset");
    end
  end

  // reset checks
  longint core_reset_cycle;
  longint cfg_reset_cycle;
  longint core_release_cycle;
  longint first_credit_cycle;

  always @(posedge sample) begin
    if (!rst_n && cycle > core_reset_cycle + 2) begin
      if (eng_req_ready) fail("eng_req_ready high in reset");
      if (eng_rsp_valid) fail("eng_rsp_valid high in reset");
      if (mem_awvalid || mem_wvalid || mem_bready) fail("memory write port active in reset");
      if (host_h2d_req_crd || host_h2d_data_crd || host_h2d_rsp_crd) fail("h2d credit returned in reset");
      if (host_d2h_req_valid || host_d2h_rsp_valid || host_d2h_data_valid) fail("d2h flit in reset");
    end
    if (!cfg_rst_n && cycle > cfg_reset_cycle + 6) begin
      if (cfg_awready || cfg_wready || cfg_arready) fail("AXI4-Lite ready high in cfg reset");
      if (cfg_bvalid || cfg_rvalid) fail("AXI4-Lite response in cfg reset");
      if (cfg_irq) fail("cfg_irq high in cfg reset");
    end
    if (rst_n && first_credit_cycle < 0 && (host_h2d_req_crd || host_h2d_data_crd || host_h2d_rsp_crd)) begin
      first_credit_cycle = cycle + 1;
      if (first_credit_cycle - core_release_cycle < SWEEP_CYCLES)
        fail($sformatf("first credit %0d cycles after reset, before the tag sweep", first_credit_cycle - core_release_cycle));
      if (first_credit_cycle - core_release_cycle > SWEEP_CYCLES + 12)
        fail($sformatf("first credit %0d cycles after reset", first_credit_cycle - core_release_cycle));
    end
    if (rst_n && cycle + 1 - core_release_cycle < SWEEP_CYCLES && eng_req_ready)
      fail("eng_req_ready high during the tag sweep");
  end

  // stimulus helpers
  task automatic step(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_phase(int phase);
    @(negedge clk);
    while (int'(clk_div_phase) != phase) @(negedge clk);
  endtask

  task automatic wait_ready(int limit = 600);
    int n;
    n = 0;
    while (!(block_req_credits == BLOCK_REQ_CREDITS && block_data_credits == BLOCK_DATA_CREDITS
             && block_rsp_credits == BLOCK_RSP_CREDITS)) begin
      step();
      n++;
      if (n > limit) fail($sformatf("block not ready %0d cycles after reset (credits %0d %0d %0d)",
                                    limit, block_req_credits, block_data_credits, block_rsp_credits));
    end
  endtask

  task automatic apply_reset(bit core, bit cfg, int phase, int length);
    wait_phase(phase);
    if (core) begin
      rst_n = 0;
      core_reset_cycle = cycle;
    end
    if (cfg) begin
      cfg_rst_n = 0;
      cfg_reset_cycle = cycle;
    end
    step(2);
    if (core) reset_reference();
    step(length - 2);
    if (core) begin
      rst_n = 1;
      core_release_cycle = cycle + 1;
      first_credit_cycle = -1;
    end
    if (cfg) cfg_rst_n = 1;
  endtask

  task automatic start_block();
    rst_n = 0;
    cfg_rst_n = 0;
    core_reset_cycle = 0;
    cfg_reset_cycle = 0;
    step(RESET_CYCLES + 4);
    apply_reset(1, 1, 0, RESET_CYCLES);
    wait_ready();
  endtask

  task automatic retire();
    int gone[$];
    foreach (host_pending[u]) begin
      if (host_pending[u].done && (host_pending[u].rsp_cycle < cycle - 300 || host_pending[u].op == OP_PREFETCH))
        gone.push_back(u);
    end
    foreach (gone[i]) host_pending.delete(gone[i]);
    gone.delete();
    foreach (engine_pending[t]) begin
      if (engine_pending[t].done && engine_pending[t].rsp_cycle < cycle - 300) gone.push_back(t);
    end
    foreach (gone[i]) engine_pending.delete(gone[i]);
  endtask

  task automatic wait_idle(int limit = 20000);
    int n;
    n = 0;
    while (host_outstanding() > 0 || engine_outstanding() > 0 || grant_queue.size() > 0
           || cqid_line.size() > 0 || memory_outstanding > 0 || writes_expected() > 0) begin
      step();
      n++;
      if (n > limit) fail($sformatf("not idle after %0d cycles: host %0d engine %0d grants %0d memory %0d declined %0d",
                                    limit, host_outstanding(), engine_outstanding(), grant_queue.size(),
                                    memory_outstanding, writes_expected()));
    end
    step(40);
    foreach (declined_data[a]) if (declined_data[a].size() > 0) fail($sformatf("declined %s never written", hex_line(a)));
    foreach (decline_commits[a]) if (decline_commits[a].size() > 0) fail($sformatf("memory write of %s without a decline", hex_line(a)));
  endtask

  task automatic check_credits();
    if (block_req_credits != BLOCK_REQ_CREDITS || block_data_credits != BLOCK_DATA_CREDITS
        || block_rsp_credits != BLOCK_RSP_CREDITS)
      fail($sformatf("credit balance %0d %0d %0d at idle", block_req_credits, block_data_credits, block_rsp_credits));
  endtask

  task automatic wait_host(logic [11:0] u, int limit = 3000);
    int n;
    n = 0;
    while (!host_pending[int'(u)].done) begin
      step();
      n++;
      if (n > limit) fail($sformatf("host request uqid %0d op %0d unanswered after %0d cycles", u, host_pending[int'(u)].op, limit));
    end
  endtask

  task automatic wait_engine(logic [7:0] t, int limit = 3000);
    int n;
    n = 0;
    while (!engine_pending[int'(t)].done) begin
      step();
      n++;
      if (n > limit) fail($sformatf("engine request tag %0d unanswered after %0d cycles", t, limit));
    end
  endtask

  task automatic wait_upgrade(line_t a, int limit = 3000);
    int n;
    n = 0;
    while (lines[a].upgrades == 0) begin
      step();
      n++;
      if (n > limit) fail($sformatf("no d2h request for %s", hex_line(a)));
    end
    while (lines[a].upgrades > 0) begin
      step();
      n++;
      if (n > limit) fail($sformatf("grant of %s not sent", hex_line(a)));
    end
  endtask

  function automatic logic [11:0] stash(line_t a, logic dirty, line_data_t data);
    return host_send(OP_STASH, a, dirty, data);
  endfunction

  function automatic logic [11:0] snoop(logic [2:0] op, line_t a);
    return host_send(op, a, 0, '0);
  endfunction

  task automatic expect_stash(logic [11:0] u, logic [1:0] opcode);
    wait_host(u);
    if (host_pending[int'(u)].rsp_opcode != opcode)
      fail($sformatf("stash uqid %0d answered %0d, expected %0d", u, host_pending[int'(u)].rsp_opcode, opcode));
  endtask

  task automatic expect_snoop(logic [11:0] u, logic [1:0] state, line_data_t data);
    wait_host(u);
    if (host_pending[int'(u)].rsp_state != state)
      fail($sformatf("snoop uqid %0d to %s answered state %0d, expected %0d", u,
                     hex_line(host_pending[int'(u)].addr), host_pending[int'(u)].rsp_state, state));
    if (state == 2'd3 && host_pending[int'(u)].fwd_data != data)
      fail($sformatf("snoop uqid %0d forwarded wrong data", u));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit ok;
    lite.read(addr, data, ok);
    if (!ok) fail($sformatf("AXI4-Lite read of %h abandoned", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit ok;
    lite.write(addr, data, ok);
    if (!ok) fail($sformatf("AXI4-Lite write of %h abandoned", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic expect_irq(logic value, string what);
    step(8);
    if (cfg_irq !== value) fail($sformatf("%s: cfg_irq %b, expected %b", what, cfg_irq, value));
  endtask

  int fresh_tag = 1000;

  function automatic line_t fresh_line(int bank, int set);
    fresh_tag++;
    return make_line(bank, set, fresh_tag);
  endfunction

  function automatic line_t fresh_any();
    return fresh_line(int'($urandom_range(3)), int'($urandom_range(127)));
  endfunction

  // random traffic
  bit traffic_stop;
  int pool_sets = 4;
  int pool_tags = 6;
  int traffic_percent = 60;

  function automatic line_t pool_line();
    return make_line(int'($urandom_range(3)), int'($urandom_range(pool_sets - 1)) * 7,
                     int'($urandom_range(pool_tags - 1)) + 1);
  endfunction

  task automatic random_traffic(int cycles);
    for (int c = 0; c < cycles && !traffic_stop && !failed; c++) begin
      step();
      if (c % 64 == 0) retire();
      if (int'($urandom_range(99)) >= traffic_percent) continue;
      begin
        line_t a;
        int pick;
        a = pool_line();
        if (!line_idle(a)) continue;
        pick = int'($urandom_range(99));
        if (pick < 50) begin
          if (host_queue.size() >= 6) continue;
          if (pick < 16) void'(stash(a, 0, random_data()));
          else if (pick < 32) void'(stash(a, 1, random_data()));
          else if (pick < 38) void'(host_send(OP_PREFETCH, a, 0, '0));
          else if (pick < 42) void'(snoop(OP_SNP_INV, a));
          else if (pick < 47) void'(snoop(OP_SNP_DATA, a));
          else void'(snoop(OP_SNP_CUR, a));
        end else begin
          if (engine_outstanding() >= 40) continue;
          if (pick < 78) void'(engine_send(0, a, '0));
          else void'(engine_send(1, a, random_data()));
        end
      end
    end
  endtask

  // final look at every line the run touched
  task automatic sweep_lines(int most = 100000);
    line_t all[$];
    foreach (lines[a]) all.push_back(a);
    all.shuffle();
    if (all.size() > most) all = all[0:most - 1];
    foreach (all[i]) begin
      while (host_queue.size() >= 6) step();
      if (line_idle(all[i])) void'(snoop(($urandom_range(1) == 1) ? OP_SNP_DATA : OP_SNP_INV, all[i]));
      if (i % 64 == 0) retire();
    end
    wait_idle();
  endtask

  // tests
  task automatic test_workload();
    line_t recent[$];
    longint window_start;
    longint window_cycles;
    longint stash_start;
    longint stashes;
    longint sent_before;
    int reads;
    int read_interval;
    window_cycles = 4000;
    if (!$value$plusargs("read_interval=%d", read_interval)) read_interval = 16;
    start_block();
    sent_before = stash_sent;
    reads = 0;
    for (int c = 0; c < 600 + window_cycles; c++) begin
      step();
      if (c == 600) begin
        window_start = cycle;
        stash_start = stash_sent;
      end
      if (c % 128 == 0) retire();
      while (host_queue.size() < 4) begin
        line_t a;
        a = make_line(int'($urandom_range(3)), int'($urandom_range(127)), int'($urandom_range(7)));
        if (!line_idle(a)) continue;
        void'(stash(a, 0, random_data()));
        recent.push_back(a);
        if (recent.size() > 96) void'(recent.pop_front());
      end
      if (c % read_interval == 0 && recent.size() > 48 && engine_outstanding() < 4) begin
        line_t a;
        a = recent[$urandom_range(40)];
        if (lines[a].states == MASK_E && line_idle(a)) begin
          void'(engine_send(0, a, '0));
          reads++;
        end
      end
    end
    step(2);
    stashes = 0;
    foreach (stash_times[i]) if (stash_times[i] > window_start && stash_times[i] <= window_start + window_cycles) stashes++;
    $display("FIGURE stash_lines_per_kcycle %0d", stashes * 1000 / window_cycles);
    $display("FIGURE workload_engine_reads %0d", reads);
    if (stashes * 1000 / window_cycles < 1000)
      fail($sformatf("stash rate %0d per kcycle in the steady window", stashes * 1000 / window_cycles));
    wait_idle();
    check_credits();

    // snoops after the window
    for (int i = 0; i < 300; i++) begin
      line_t a;
      a = recent[$urandom_range(recent.size() - 1)];
      while (host_queue.size() >= 4) step();
      if (line_idle(a)) void'(snoop(3'd2 + 3'($urandom_range(2)), a));
      step();
      if (i % 64 == 0) retire();
    end
    wait_idle();
    check_credits();
    $display("FIGURE workload_stashes %0d", stash_sent - sent_before);
  endtask

  task automatic test_upgrades();
    longint start;
    longint requests;
    int window;
    line_t writes[$];
    longint occupancy;
    window = 3000;
    occupancy = 0;
    host_go_delay_min = 64;
    host_go_delay_max = 64;
    host_fill_delay = 0;
    host_grant_state_rd = 2;
    start_block();
    for (int c = 0; c < 500 + window; c++) begin
      step();
      if (c == 500) start = d2h_requests;
      if (c >= 500) occupancy += cqid_line.size();
      if (c % 128 == 0) retire();

      // written lines go back to the host so that sets keep clean ways
      if (writes.size() > 0 && line_idle(writes[0]) && host_queue.size() < 3) begin
        line_t a;
        a = writes.pop_front();
        void'(snoop(OP_SNP_INV, a));
      end else if (host_queue.size() < 3 && $urandom_range(1) == 1) begin
        void'(host_send(OP_PREFETCH, fresh_any(), 0, '0));
      end
      if (engine_outstanding() < 40 && engine_queue.size() < 2) begin
        line_t a;
        a = fresh_any();
        void'(engine_send(1, a, random_data()));
        writes.push_back(a);
      end
    end
    requests = d2h_requests - start;
    $display("FIGURE upgrades_per_kcycle %0d", requests * 1000 / window);
    $display("FIGURE upgrades_at_host %0d", occupancy / window);
    if (issue_count > 0) $display("FIGURE engine_write_to_upgrade_cycles %0d", issue_cycles / issue_count);
    if (finish_count > 0) $display("FIGURE go_to_engine_response_cycles %0d", finish_cycles / finish_count);
    wait_idle();
    check_credits();
    sweep_lines(600);
    check_credits();
  endtask

  task automatic test_latency();
    longint stash_worst;
    longint snoop_worst;
    stash_worst = 0;
    snoop_worst = 0;
    start_block();
    for (int bank = 0; bank < 4; bank++) begin
      line_t a;
      line_t b;
      line_t c;
      line_t d;
      logic [11:0] u;
      line_data_t v;
      a = make_line(bank, 10, 1);
      b = make_line(bank, 11, 1);
      c = make_line(bank, 11, 2);
      d = make_line(bank, 11, 3);
      u = stash(a, 0, random_data());
      expect_stash(u, 2'd0);
      stash_worst = (host_pending[u].rsp_cycle - host_pending[u].sent > stash_worst) ? host_pending[u].rsp_cycle - host_pending[u].sent : stash_worst;
      step(20);
      u = snoop(OP_SNP_CUR, a);
      expect_snoop(u, 2'd2, '0);
      snoop_worst = (host_pending[u].rsp_cycle - host_pending[u].sent > snoop_worst) ? host_pending[u].rsp_cycle - host_pending[u].sent : snoop_worst;
      step(20);
      v = random_data();
      u = stash(b, 1, v);
      expect_stash(u, 2'd0);
      step(20);
      u = stash(c, 1, random_data());
      expect_stash(u, 2'd0);
      step(20);
      u = stash(d, 1, random_data());
      expect_stash(u, 2'd1);
      stash_worst = (host_pending[u].rsp_cycle - host_pending[u].sent > stash_worst) ? host_pending[u].rsp_cycle - host_pending[u].sent : stash_worst;
      wait_idle();
      u = snoop(OP_SNP_DATA, b);
      expect_snoop(u, 2'd3, v);
      snoop_worst = (host_pending[u].rsp_cycle - host_pending[u].sent > snoop_worst) ? host_pending[u].rsp_cycle - host_pending[u].sent : snoop_worst;
      step(20);
      u = snoop(OP_SNP_INV, make_line(bank, 12, 5));
      expect_snoop(u, 2'd0, '0);
      snoop_worst = (host_pending[u].rsp_cycle - host_pending[u].sent > snoop_worst) ? host_pending[u].rsp_cycle - host_pending[u].sent : snoop_worst;
      step(20);
    end
    $display("FIGURE stash_response_cycles %0d", stash_worst);
    $display("FIGURE snoop_response_cycles %0d", snoop_worst);
    if (stash_worst > 8) fail($sformatf("stash answered after %0d cycles", stash_worst));
    if (snoop_worst > 9) fail($sformatf("snoop answered after %0d cycles", snoop_worst));
    wait_idle();
    check_credits();
  endtask

  // back-to-back requests to one set, and to one line
  task automatic hazard_same_set();
    line_t a;
    line_t b;
    line_t c;
    line_t d;
    line_t e;
    line_t f;
    line_data_t va;
    line_data_t vb;
    line_data_t vd;
    line_data_t ve;
    line_data_t vf;
    logic [11:0] ua;
    logic [11:0] ub;
    logic [11:0] uc;
    logic [11:0] ud;
    logic [11:0] ue;
    logic [11:0] uf;
    logic [11:0] s1;
    logic [11:0] s2;
    a = make_line(1, 5, 1);
    b = make_line(1, 5, 2);
    c = make_line(1, 5, 3);
    d = make_line(1, 5, 4);
    e = make_line(1, 5, 5);
    f = make_line(1, 5, 6);
    va = random_data();
    vb = random_data();
    ua = stash(a, 1, va);
    ub = stash(b, 1, vb);
    uc = stash(c, 1, random_data());
    expect_stash(ua, 2'd0);
    expect_stash(ub, 2'd0);
    expect_stash(uc, 2'd1);
    wait_idle();
    s1 = snoop(OP_SNP_DATA, a);
    s2 = snoop(OP_SNP_DATA, b);
    expect_snoop(s1, 2'd3, va);
    expect_snoop(s2, 2'd3, vb);
    vd = random_data();
    ud = stash(d, 0, vd);
    s1 = snoop(OP_SNP_CUR, d);
    expect_stash(ud, 2'd0);
    expect_snoop(s1, 2'd2, '0);
    ve = random_data();
    ue = stash(e, 1, ve);
    s2 = snoop(OP_SNP_INV, e);
    expect_stash(ue, 2'd0);
    expect_snoop(s2, 2'd3, ve);
    vf = random_data();
    uf = stash(f, 1, random_data());
    ua = stash(f, 1, vf);
    s1 = snoop(OP_SNP_DATA, f);
    expect_stash(uf, 2'd0);
    expect_stash(ua, 2'd0);
    expect_snoop(s1, 2'd3, vf);
    wait_idle();
  endtask

  // installs into a set whose two ways are dirty
  task automatic hazard_dirty_set();
    line_t x;
    line_t y;
    line_t p;
    line_t w;
    line_data_t vx;
    line_data_t vy;
    line_data_t vw;
    logic [11:0] u;
    logic [7:0] t;
    longint writes;
    x = make_line(2, 9, 1);
    y = make_line(2, 9, 2);
    p = make_line(2, 9, 3);
    w = make_line(2, 9, 4);
    vx = random_data();
    vy = random_data();
    vw = random_data();
    u = stash(x, 1, vx);
    expect_stash(u, 2'd0);
    u = stash(y, 1, vy);
    expect_stash(u, 2'd0);
    void'(host_send(OP_PREFETCH, p, 0, '0));
    wait_upgrade(p);
    writes = memory_writes;
    t = engine_send(1, w, vw);
    wait_engine(t);
    if (memory_writes == writes || lines[w].memory != vw)
      fail("engine write into a dirty set completed without its memory write");
    wait_idle();
    u = snoop(OP_SNP_DATA, x);
    expect_snoop(u, 2'd3, vx);
    u = snoop(OP_SNP_DATA, y);
    expect_snoop(u, 2'd3, vy);
    u = snoop(OP_SNP_CUR, p);
    expect_snoop(u, 2'd0, '0);
    u = snoop(OP_SNP_CUR, w);
    expect_snoop(u, 2'd0, '0);
    t = engine_send(0, w, '0);
    wait_engine(t);
    if (engine_pending[t].rsp_data != vw) fail("engine read after a refused install returned stale data");
    wait_idle();
  endtask

  // a snoop behind its stash in a full bank queue, and behind an install
  task automatic hazard_snoop_order();
    line_t x;
    line_t q;
    line_data_t vx;
    logic [11:0] u;
    logic [11:0] s;
    for (int i = 0; i < 14; i++) void'(stash(make_line(3, 20 + i, 1), 0, random_data()));
    x = make_line(3, 40, 1);
    vx = random_data();
    u = stash(x, 1, vx);
    s = snoop(OP_SNP_INV, x);
    expect_stash(u, 2'd0);
    expect_snoop(s, 2'd3, vx);
    wait_idle();
    host_grant_state_rd = 2;
    q = make_line(3, 41, 1);
    void'(host_send(OP_PREFETCH, q, 0, '0));
    wait_upgrade(q);
    s = snoop(OP_SNP_DATA, q);
    expect_snoop(s, 2'd2, '0);
    wait_idle();
  endtask

  // tracker full with grants withheld
  task automatic hazard_withheld();
    logic [11:0] stashes[$];
    logic [31:0] live;
    longint requests_start;
    host_hold_grants = 1;
    requests_start = d2h_requests;
    for (int i = 0; i < TRACKER_MAX + 8; i++) void'(engine_send(1, fresh_any(), random_data()));
    for (int i = 0; i < 8; i++) void'(engine_send(0, fresh_any(), '0));
    for (int i = 0; i < 40; i++) stashes.push_back(stash(fresh_any(), i % 2, random_data()));
    foreach (stashes[i]) wait_host(stashes[i], 1500);
    step(200);
    tracker_entries = int'(d2h_requests - requests_start);
    $display("FIGURE tracker_entries %0d", tracker_entries);
    if (tracker_entries < TRACKER_MIN || tracker_entries > TRACKER_MAX)
      fail($sformatf("%0d d2h requests with grants withheld, outside %0d to %0d entries", tracker_entries, TRACKER_MIN, TRACKER_MAX));
    reg_expect(REG_TRK_LIVE, tracker_entries, "tracker full");
    host_hold_grants = 0;
    wait_idle(4000);
    reg_expect(REG_TRK_LIVE, 0, "tracker drained");
  endtask

  // snoops to lines whose grant was just sent
  task automatic hazard_pending_fill();
    line_t wanted[$];
    bit is_write[$];
    line_data_t value[$];
    bit snooped[$];
    bit seen[$];
    logic [11:0] uq[$];
    int left;
    host_go_delay_min = 64;
    host_go_delay_max = 64;
    host_fill_delay = 0;
    host_grant_state_rd = 2;
    for (int i = 0; i < 32; i++) begin
      line_t a;
      a = fresh_any();
      wanted.push_back(a);
      is_write.push_back(i % 2 == 0);
      value.push_back(random_data());
      snooped.push_back(0);
      seen.push_back(0);
      uq.push_back(0);
      if (i % 2 == 0) void'(engine_send(1, a, value[i]));
      else void'(host_send(OP_PREFETCH, a, 0, '0));
    end
    left = 32;
    for (int c = 0; c < 3000 && left > 0; c++) begin
      step();
      foreach (wanted[i]) begin
        if (!seen[i] && lines[wanted[i]].upgrades > 0) seen[i] = 1;
        if (seen[i] && !snooped[i] && lines[wanted[i]].upgrades == 0) begin
          snooped[i] = 1;
          uq[i] = snoop(OP_SNP_DATA, wanted[i]);
          left--;
        end
      end
    end
    if (left > 0) fail($sformatf("%0d upgrades never granted", left));
    foreach (wanted[i]) expect_snoop(uq[i], is_write[i] ? 2'd3 : 2'd2, value[i]);
    wait_idle();
    host_go_delay_min = 8;
    host_fill_delay = -1;
  endtask

  task automatic test_hazards();
    start_block();
    host_grant_state_rd = 2;
    hazard_same_set();
    hazard_dirty_set();
    hazard_snoop_order();
    hazard_withheld();
    hazard_pending_fill();
    check_credits();
  endtask

  // second engine request to a line in flight, and prefetch against stash
  task automatic coherence_second_miss();
    line_t x;
    line_t y;
    line_t z;
    line_data_t vx;
    line_data_t vy;
    line_data_t vz;
    logic [7:0] t1;
    logic [7:0] t2;
    logic [7:0] t3;
    logic [11:0] u;
    x = fresh_line(0, 30);
    vx = random_data();
    host_go_delay_min = 40;
    host_go_delay_max = 40;
    t1 = engine_send(0, x, '0);
    t2 = engine_send(0, x, '0);
    t3 = engine_send(1, x, vx);
    wait_engine(t1);
    wait_engine(t2);
    wait_engine(t3);
    wait_idle();
    if (request_count[x] != 1) fail($sformatf("%0d d2h requests for one line read twice and written", request_count[x]));
    u = snoop(OP_SNP_DATA, x);
    expect_snoop(u, 2'd3, vx);

    y = fresh_line(1, 30);
    vy = random_data();
    void'(host_send(OP_PREFETCH, y, 0, '0));
    wait_upgrade(y);
    u = stash(y, 1, vy);
    expect_stash(u, 2'd0);
    wait_idle();
    u = snoop(OP_SNP_DATA, y);
    expect_snoop(u, 2'd3, vy);

    z = fresh_line(2, 30);
    vz = random_data();
    void'(host_send(OP_PREFETCH, z, 0, '0));
    t1 = engine_send(1, z, vz);
    wait_engine(t1);
    wait_idle();
    u = snoop(OP_SNP_DATA, z);
    expect_snoop(u, 2'd3, vz);
    host_go_delay_min = 8;
    host_go_delay_max = 64;
  endtask

  // a declined line stays visible until its write response
  task automatic coherence_declined();
    line_t m1;
    line_t m2;
    line_t z;
    line_data_t vz;
    logic [11:0] u;
    logic [11:0] s;
    logic [7:0] t;
    memory_latency_min = 80;
    memory_latency_max = 80;
    m1 = make_line(0, 20, 1);
    m2 = make_line(0, 20, 2);
    z = make_line(0, 20, 3);
    vz = random_data();
    u = stash(m1, 1, random_data());
    expect_stash(u, 2'd0);
    u = stash(m2, 1, random_data());
    expect_stash(u, 2'd0);
    u = stash(z, 1, vz);
    s = snoop(OP_SNP_CUR, z);
    expect_stash(u, 2'd1);
    expect_snoop(s, 2'd0, '0);
    if (!commit_cycle.exists(z) || host_pending[s].rsp_cycle <= commit_cycle[z])
      fail("snoop to a declined line answered before its memory write completed");
    wait_idle();
    z = make_line(0, 20, 4);
    vz = random_data();
    u = stash(z, 1, vz);
    expect_stash(u, 2'd1);
    t = engine_send(0, z, '0);
    wait_engine(t);
    if (engine_pending[t].rsp_data != vz) fail("engine read of a declined line returned stale data");
    wait_idle();
    memory_latency_min = 40;
    memory_latency_max = 80;
  endtask

  // prefetch with the tracker full
  task automatic coherence_prefetch_full();
    line_t p;
    logic [11:0] s;
    longint requests_start;
    host_hold_grants = 1;
    requests_start = d2h_requests;
    for (int i = 0; i < TRACKER_MAX; i++) void'(engine_send(1, fresh_any(), random_data()));
    step(400);
    tracker_entries = int'(d2h_requests - requests_start);
    if (tracker_entries < TRACKER_MIN || tracker_entries > TRACKER_MAX) fail("tracker did not fill");
    reg_expect(REG_TRK_LIVE, tracker_entries, "tracker full");
    p = fresh_any();
    void'(host_send(OP_PREFETCH, p, 0, '0));
    s = snoop(OP_SNP_CUR, p);
    wait_host(s, 200);
    if (host_pending[s].rsp_state != 2'd0) fail("snoop behind a dropped prefetch answered a state");
    step(100);
    if (block_req_credits != BLOCK_REQ_CREDITS) fail("credit of a dropped prefetch not returned");
    host_hold_grants = 0;
    wait_idle();
    if (request_count.exists(p)) fail("prefetch with the tracker full reached the host");
  endtask

  // snoop answers by the progress of an upgrade
  task automatic coherence_progress();
    line_t x;
    line_t y;
    line_data_t vy;
    logic [7:0] t;
    logic [11:0] s1;
    logic [11:0] s2;
    logic [11:0] s3;
    longint fill_cycle;
    host_go_delay_min = 60;
    host_go_delay_max = 60;
    host_fill_delay = 30;
    host_grant_state_rd = 2;
    x = fresh_line(1, 50);
    t = engine_send(0, x, '0);
    while (lines[x].upgrades == 0) step();
    step(5);
    s1 = snoop(OP_SNP_CUR, x);
    wait_host(s1);
    if (host_pending[s1].rsp_state != 2'd0) fail("snoop before GO not answered by the bank");
    while (lines[x].last_grant < 0) step();
    step(3);
    s2 = snoop(OP_SNP_CUR, x);
    wait_host(s2);
    fill_cycle = fill_sent_cycle;
    if (host_pending[s2].rsp_cycle <= fill_cycle || lines[x].upgrades != 0)
      fail("snoop after GO answered before the fill");
    if (host_pending[s2].rsp_state != 2'd2) fail("snoop after GO and fill did not see the granted state");
    wait_engine(t);
    step(40);
    s3 = snoop(OP_SNP_CUR, x);
    expect_snoop(s3, 2'd2, '0);

    y = fresh_line(2, 50);
    vy = random_data();
    t = engine_send(1, y, vy);
    while (lines[y].upgrades == 0) step();
    step(5);
    s1 = snoop(OP_SNP_CUR, y);
    expect_snoop(s1, 2'd0, '0);
    while (lines[y].upgrades > 0) step();
    step(1);
    s2 = snoop(OP_SNP_DATA, y);
    expect_snoop(s2, 2'd3, vy);
    wait_engine(t);
    wait_idle();
    host_fill_delay = -1;
    host_go_delay_min = 8;
    host_go_delay_max = 64;
  endtask

  // engine responses stalled while fills keep arriving
  task automatic coherence_stalled_engine();
    logic [7:0] tags[$];
    logic [11:0] u[$];
    engine_ready_percent = 0;
    host_go_delay_min = 20;
    host_go_delay_max = 30;
    for (int i = 0; i < 12; i++) tags.push_back(engine_send(0, fresh_any(), '0));
    step(300);
    for (int i = 0; i < 8; i++) u.push_back(stash(fresh_any(), 0, random_data()));
    foreach (u[i]) wait_host(u[i], 300);
    step(20);
    if (block_data_credits != BLOCK_DATA_CREDITS) fail("fill credits held while engine responses stall");
    engine_ready_percent = 100;
    foreach (tags[i]) wait_engine(tags[i]);
    wait_idle();
    host_go_delay_min = 8;
    host_go_delay_max = 64;
  endtask

  task automatic test_coherence();
    start_block();
    coherence_second_miss();
    coherence_declined();
    coherence_prefetch_full();
    coherence_progress();
    coherence_stalled_engine();
    check_credits();
  endtask

  // resets
  bit lite_busy;
  logic [31:0] mask_kept;

  task automatic reset_case(bit core, bit cfg, int phase);
    logic [31:0] data;
    logic [7:0] t;
    bit ok;
    traffic_stop = 0;
    fork
      random_traffic(100 + int'($urandom_range(300)));
    join_none
    step(40 + int'($urandom_range(200)));

    // a register write in flight when the reset comes
    lite_busy = 1;
    fork
      begin
        bit done;
        lite.write(REG_IRQ_MASK, 32'h1f, done);
        if (!cfg && !done) fail("AXI4-Lite write abandoned by a core reset");
        lite_busy = 0;
      end
    join_none
    step(1);
    traffic_stop = 1;
    wait_phase(phase);
    if (core) begin
      rst_n = 0;
      core_reset_cycle = cycle;
    end
    if (cfg) begin
      cfg_rst_n = 0;
      cfg_reset_cycle = cycle;
    end
    step(2);
    if (core) reset_reference();
    step(RESET_CYCLES - 3);

    // requests waiting in the first cycle after the reset
    if (core) begin
      t = engine_send(0, fresh_any(), '0);
      void'(stash(fresh_any(), 0, random_data()));
    end
    step(1);
    if (core) begin
      rst_n = 1;
      core_release_cycle = cycle + 1;
      first_credit_cycle = -1;
    end
    if (cfg) cfg_rst_n = 1;
    while (lite_busy) step();

    if (cfg) begin
      lite.read(REG_ID, data, ok);
      if (!ok || data != 32'h4353_5001) fail($sformatf("ID read after cfg reset gave %h", data));
      reg_expect(REG_IRQ_MASK, 0, "IRQ_MASK after cfg reset");
      reg_expect(REG_INJECT, 0, "INJECT after cfg reset");
    end
    if (core) begin
      if (!cfg) reg_expect(REG_IRQ_MASK, 32'h1f, "IRQ_MASK kept across core reset");
      reg_expect(REG_READY, 0, "READY during the sweep");
      wait_ready();
      wait_engine(t);
      if (engine_pending[t].sent < core_release_cycle + SWEEP_CYCLES) fail("engine request accepted before the sweep ended");
      reg_expect(REG_READY, 1, "READY after the sweep");
      reg_expect(REG_STATUS, 0, "STATUS after core reset");
      reg_expect(REG_TRK_LIVE, 0, "TRK_LIVE after core reset");
    end else begin
      reg_expect(REG_STATUS, 32'h10, "STATUS kept across cfg reset");
    end
    wait_idle();
    check_credits();
    reg_write(REG_IRQ_MASK, 32'h10);
    if (core) begin
      void'(host_send(3'd5, fresh_any(), 0, '0));
      step(20);
    end
    expect_irq(1, "protocol error after reset");
    traffic_stop = 0;
    random_traffic(200);
    wait_idle();
    check_credits();
  endtask

  task automatic test_resets();
    start_block();
    reg_write(REG_IRQ_MASK, 32'h10);
    void'(host_send(3'd5, fresh_any(), 0, '0));
    step(20);
    reg_expect(REG_STATUS, 32'h10, "protocol error status");
    for (int i = 0; i < 6; i++) begin
      bit core;
      bit cfg;
      core = (i % 3) != 1;
      cfg = (i % 3) != 0;
      reset_case(core, cfg, i / 3);
    end

    // both resets at once, released in either cycle of a cfg period
    for (int phase = 0; phase < 2; phase++) begin
      apply_reset(1, 1, phase, RESET_CYCLES + phase);
      reg_expect(REG_READY, 0, "READY during the sweep");
      reg_expect(REG_IRQ_MASK, 0, "IRQ_MASK after both resets");
      wait_ready();
      check_credits();
    end
    sweep_lines();
    check_credits();
  endtask

  // errors and status
  task automatic error_read(line_t a, int phase, logic [1:0] status);
    logic [7:0] t;
    wait_phase(phase);
    t = engine_send(0, a, '0);
    wait_engine(t);
    if (engine_pending[t].status != status)
      fail($sformatf("engine read of %s status %0d, expected %0d", hex_line(a), engine_pending[t].status, status));
    if (status == 2'd1 && engine_pending[t].rsp_data != lines[a].value) fail("corrected read returned wrong data");
    step(6);
  endtask

  task automatic test_errors();
    line_t a;
    line_t b;
    line_t c;
    line_t z;
    line_data_t va;
    logic [11:0] u;
    logic [31:0] data;
    int corrected;
    start_block();
    checks_relaxed = 1;
    reg_expect(REG_ID, 32'h4353_5001, "ID");
    reg_expect(REG_READY, 1, "READY");
    reg_expect(REG_STATUS, 0, "STATUS after reset");
    reg_expect(REG_CNT_CORR, 0, "CNT_CORR after reset");
    reg_expect(REG_CNT_UNCORR, 0, "CNT_UNCORR after reset");
    reg_expect(REG_CNT_PARITY, 0, "CNT_PARITY after reset");
    reg_expect(REG_TRK_LIVE, 0, "TRK_LIVE at idle");
    reg_expect(12'h100, 0, "unmapped register");
    reg_write(REG_ID, 32'hffff_ffff);
    reg_expect(REG_ID, 32'h4353_5001, "ID after write");
    reg_write(REG_IRQ_MASK, 32'h1f);
    reg_expect(REG_IRQ_MASK, 32'h1f, "IRQ_MASK");
    expect_irq(0, "no error yet");

    // single-bit errors
    a = make_line(0, 1, 1);
    va = random_data();
    reg_write(REG_INJECT, 1);
    reg_expect(REG_INJECT, 1, "INJECT");
    u = stash(a, 0, va);
    expect_stash(u, 2'd0);
    reg_write(REG_INJECT, 0);
    corrected = 0;
    for (int i = 0; i < 4; i++) begin
      error_read(a, i % 2, 2'd1);
      corrected++;
      reg_expect(REG_STATUS, 32'h1, "STATUS after corrected error");
      reg_expect(REG_CNT_CORR, corrected, "CNT_CORR");
      expect_irq(1, "corrected error");
      reg_write(REG_STATUS, 32'h1);
      reg_expect(REG_STATUS, 0, "STATUS after W1C");
      expect_irq(0, "after W1C");
    end

    // a forwarded line is corrected
    b = make_line(1, 2, 5);
    va = random_data();
    reg_write(REG_INJECT, 1);
    u = stash(b, 1, va);
    expect_stash(u, 2'd0);
    reg_write(REG_INJECT, 0);
    u = snoop(OP_SNP_DATA, b);
    expect_snoop(u, 2'd3, va);
    if (host_pending[u].poison) fail("corrected forwarded line poisoned");
    corrected++;
    reg_expect(REG_CNT_CORR, corrected, "CNT_CORR after a forwarded line");
    reg_write(REG_STATUS, 32'h1);

    // double-bit errors
    b = make_line(1, 2, 1);
    reg_write(REG_INJECT, 2);
    u = stash(b, 1, random_data());
    expect_stash(u, 2'd0);
    reg_write(REG_INJECT, 0);
    error_read(b, 1, 2'd2);
    reg_expect(REG_STATUS, 32'h2, "STATUS after uncorrectable error");
    reg_expect(REG_CNT_UNCORR, 1, "CNT_UNCORR");
    expect_irq(1, "uncorrectable error");
    u = snoop(OP_SNP_DATA, b);
    wait_host(u);
    if (host_pending[u].rsp_state != 2'd3 || !host_pending[u].poison) fail("snoop of a double-error line not poisoned");
    reg_expect(REG_CNT_UNCORR, 2, "CNT_UNCORR after snoop");
    reg_write(REG_STATUS, 32'h2);
    expect_irq(0, "after W1C");
    u = snoop(OP_SNP_INV, b);
    wait_host(u);

    // tag parity
    c = make_line(2, 3, 1);
    reg_write(REG_INJECT, 3);
    u = stash(c, 0, random_data());
    expect_stash(u, 2'd0);
    reg_write(REG_INJECT, 0);
    u = snoop(OP_SNP_CUR, c);
    expect_snoop(u, 2'd0, '0);
    reg_expect(REG_STATUS, 32'h4, "STATUS after parity error");
    reg_expect(REG_CNT_PARITY, 1, "CNT_PARITY");
    reg_write(REG_STATUS, 32'h4);

    // memory write error
    z = make_line(3, 4, 3);
    error_lines[z] = 1;
    u = stash(make_line(3, 4, 1), 1, random_data());
    expect_stash(u, 2'd0);
    u = stash(make_line(3, 4, 2), 1, random_data());
    expect_stash(u, 2'd0);
    u = stash(z, 1, random_data());
    expect_stash(u, 2'd1);
    wait_idle();
    reg_expect(REG_STATUS, 32'h8, "STATUS after memory write error");
    reg_write(REG_STATUS, 32'h8);

    // protocol errors
    reg_write(REG_IRQ_MASK, 32'h10);
    void'(host_send(3'd5, fresh_any(), 0, '0));
    step(20);
    check_credits();
    reg_expect(REG_STATUS, 32'h10, "STATUS after reserved opcode");
    expect_irq(1, "protocol error");
    reg_write(REG_STATUS, 32'h10);
    reg_expect(REG_STATUS, 0, "STATUS after W1C");
    expect_irq(0, "protocol error cleared");
    begin
      host_grant_t g;
      g.due = cycle;
      g.is_go = 1;
      g.cqid = 12'd7;
      g.state = 2'd2;
      g.addr = '0;
      grant_queue.push_back(g);
      step(20);
      reg_expect(REG_STATUS, 32'h10, "STATUS after GO for a free entry");
      reg_write(REG_STATUS, 32'h10);
      g.due = cycle;
      g.is_go = 0;
      g.cqid = 12'd9;
      grant_queue.push_back(g);
      step(20);
      reg_expect(REG_STATUS, 32'h10, "STATUS after fill for a free entry");
      reg_write(REG_STATUS, 32'h10);
    end
    step(20);
    check_credits();

    // errors in both phases with the interrupt masked off and on
    reg_write(REG_IRQ_MASK, 32'h0);
    for (int i = 0; i < 2; i++) begin
      error_read(a, i, 2'd1);
      corrected++;
      expect_irq(0, "masked error");
    end
    reg_expect(REG_CNT_CORR, corrected, "CNT_CORR in both phases");
    reg_write(REG_IRQ_MASK, 32'h1);
    expect_irq(1, "unmasked error");
    reg_write(REG_STATUS, 32'h1f);
    expect_irq(0, "all cleared");
    checks_relaxed = 0;
    wait_idle();
    check_credits();
  endtask

  task automatic test_random();
    int random_cycles;
    if (!$value$plusargs("cycles=%d", random_cycles)) random_cycles = 40000;
    start_block();
    host_grant_state_rd = 0;
    host_go_delay_min = 8;
    host_go_delay_max = 80;
    engine_ready_percent = 70;
    if (seed % 2 == 0) begin
      pool_sets = 16;
      pool_tags = 4;
      traffic_percent = 80;
    end
    random_traffic(random_cycles);
    wait_idle();
    check_credits();
    engine_ready_percent = 100;
    sweep_lines();
    check_credits();
  endtask

  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    engine_ready_percent = 100;
    memory_latency_min = 40;
    memory_latency_max = 80;
    cycle_limit = 200000;
    last_progress = 0;
    first_credit_cycle = -1;
    core_release_cycle = 0;
    uqid_next = 0;
    tag_next = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "upgrades": test_upgrades();
      "latency": test_latency();
      "hazards": test_hazards();
      "coherence": test_coherence();
      "resets": test_resets();
      "errors": test_errors();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d snoop responses, %0d stash responses, %0d engine responses, %0d d2h requests, %0d memory writes",
             snoop_responses, stash_responses, engine_responses, d2h_requests, memory_writes);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
