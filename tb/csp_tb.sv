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
  logic drive;
  logic sample;
  logic rst_n;
  logic cfg_rst_n;
  logic scan_mode;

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
    .scan_mode            (scan_mode),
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
    .drive           (drive),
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
    .drive         (drive),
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
    .drive       (drive),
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
    drive = 0;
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

  // The test process acts on the falling edge, the models of the host, engines and memory drive an
  // eighth of a period later, and every monitor samples a quarter period after the edge. Each step has
  // a time of its own because Verilator runs the processes of one edge in an order that changes with
  // the optimisation level.
  always @(negedge clk) begin
    clk_div_phase <= lite_clk;
    drive <= 0;
    sample <= 0;
    #(period_ns / 8.0);
    drive <= 1;
    #(period_ns / 8.0);
    sample <= 1;
  end

  // The models share the reference cache, so their sample points run in one process. The block's own
  // flits of a cycle are taken before the memory responses that meet them at the same edge.
  always @(posedge sample) begin
    host.sample_point();
    engine.sample_point();
    memory.sample_point();
  end

  // watchdog
  longint cycle_limit;
  longint last_progress;
  longint progress_mark;

  always @(negedge clk) begin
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
  longint release_gap;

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
      release_gap = first_credit_cycle - core_release_cycle;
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

  // one process each runs the long waits and register transfers, so that their code is built once
  int idle_limit;
  event idle_start;
  event idle_done;
  logic [11:0] read_addr;
  logic [31:0] read_data;
  bit read_ok;
  event read_start;
  event read_done;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit write_ok;
  event write_start;
  event write_done;

  initial forever begin
    @(idle_start);
    settle(idle_limit);
    -> idle_done;
  end

  initial forever begin
    @(read_start);
    lite.read(read_addr, read_data, read_ok);
    -> read_done;
  end

  initial forever begin
    @(write_start);
    lite.write(write_addr, write_data, write_ok, write_strobe);
    -> write_done;
  end

  task automatic wait_idle(int limit = 20000);
    idle_limit = limit;
    -> idle_start;
    @(idle_done);
  endtask

  task automatic lite_read(logic [11:0] addr, output logic [31:0] data, output bit ok);
    read_addr = addr;
    -> read_start;
    @(read_done);
    data = read_data;
    ok = read_ok;
  endtask

  task automatic lite_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe, output bit ok);
    write_addr = addr;
    write_data = data;
    write_strobe = strobe;
    -> write_start;
    @(write_done);
    ok = write_ok;
  endtask

  task automatic settle(int limit);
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
    lite_read(addr, data, ok);
    if (!ok) fail($sformatf("AXI4-Lite read of %h abandoned", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit ok;
    lite_write(addr, data, 4'hf, ok);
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
    return fresh_line(draw_range(STREAM_TEST, 3), draw_range(STREAM_TEST, 127));
  endfunction

  // a line alone in its set, so that its install cannot be refused
  function automatic line_t fresh_empty();
    line_t a;
    a = fresh_any();
    while (set_lines.exists(set_key(a)) && set_lines[set_key(a)].size() > 0) a = fresh_any();
    touch(a);
    return a;
  endfunction

  // random traffic
  // The traffic process reads the stop request as the monitors saw it, because the test process sets it
  // on the same falling edge on which the traffic process wakes.
  bit traffic_stop;
  bit traffic_stopped;

  always @(posedge sample) traffic_stopped = traffic_stop;

  int pool_sets = 4;
  int pool_tags = 6;
  int traffic_percent = 60;

  function automatic line_t pool_line();
    return make_line(draw_range(STREAM_TRAFFIC, 3), draw_range(STREAM_TRAFFIC, pool_sets - 1) * 7,
                     draw_range(STREAM_TRAFFIC, pool_tags - 1) + 1);
  endfunction

  task automatic random_traffic(int cycles);
    for (int c = 0; c < cycles && !failed; c++) begin
      step();
      if (traffic_stopped) break;
      if (c % 64 == 0) retire();
      if (draw_range(STREAM_TRAFFIC, 99) >= traffic_percent) continue;
      begin
        line_t a;
        int pick;
        a = pool_line();
        if (!line_idle(a)) continue;
        pick = draw_range(STREAM_TRAFFIC, 99);
        if (pick < 50) begin
          if (host_queue.size() >= 6) continue;
          if (pick < 16) void'(stash(a, 0, random_data(STREAM_TRAFFIC)));
          else if (pick < 32) void'(stash(a, 1, random_data(STREAM_TRAFFIC)));
          else if (pick < 38) void'(host_send(OP_PREFETCH, a, 0, '0));
          else if (pick < 42) void'(snoop(OP_SNP_INV, a));
          else if (pick < 47) void'(snoop(OP_SNP_DATA, a));
          else void'(snoop(OP_SNP_CUR, a));
        end else begin
          if (engine_outstanding() >= 40) continue;
          if (pick < 78) void'(engine_send(0, a, '0));
          else void'(engine_send(1, a, random_data(STREAM_TRAFFIC)));
        end
      end
    end
  endtask

  // final look at every line the run touched
  task automatic sweep_lines(int most = 100000);
    line_t all[$];
    foreach (lines[a]) all.push_back(a);
    for (int i = all.size() - 1; i > 0; i--) begin
      line_t swap;
      int j;
      j = draw_range(STREAM_TEST, i);
      swap = all[i];
      all[i] = all[j];
      all[j] = swap;
    end
    if (all.size() > most) all = all[0:most - 1];
    foreach (all[i]) begin
      while (host_queue.size() >= 6) step();
      if (line_idle(all[i])) void'(snoop((draw_range(STREAM_TEST, 1) == 1) ? OP_SNP_DATA : OP_SNP_INV, all[i]));
      if (i % 64 == 0) retire();
    end
    wait_idle();
  endtask

  // tests
  // The simulator inlines every task call, so a bench of plain calls was one coroutine of every test,
  // which g++ took over an hour on. Each fork branch is built as a function of its own, so the tests and
  // their cases run in forks that join at once; the victim cases keep the calls eco/revb.patch expects.
  task automatic test_workload();
    line_t recent[$];
    longint window_start;
    longint window_cycles;
    longint stash_start;
    longint sent_before;
    longint requests_before;
    int reads;
    int read_interval;
    line_t pool[$];
    int dirty_window;
    int declines;
    int clean_rate;
    int pool_rate;
    int full_rate;
    int least;
    // the body forks here, since eco/revb.patch takes the test's dispatch line as context
    fork begin
      window_cycles = 4000;
      if (!$value$plusargs("read_interval=%d", read_interval)) read_interval = 16;
      if (!$value$plusargs("dirty_window=%d", dirty_window)) dirty_window = 4000;
      start_block();
      sent_before = stash_sent;
      requests_before = d2h_requests;
      reads = 0;
      for (int c = 0; c < 600 + window_cycles; c++) begin
        step();
        if (c == 600) begin
          window_start = cycle;
          stash_start = stash_sent;
        end
        if (c % 128 == 0) retire();
        // two tags per set fit the two ways, so no stash evicts and every engine read hits
        while (host_queue.size() < 4) begin
          line_t a;
          a = make_line(draw_range(STREAM_TEST, 3), draw_range(STREAM_TEST, 127), draw_range(STREAM_TEST, 1));
          if (!line_idle(a)) continue;
          void'(stash(a, 0, random_data()));
          recent.push_back(a);
          if (recent.size() > 96) void'(recent.pop_front());
        end
        if (c % read_interval == 0 && recent.size() > 48 && engine_outstanding() < 4) begin
          line_t a;
          a = recent[draw_range(STREAM_TEST, 40)];
          if (lines[a].states == MASK_E && line_idle(a)) begin
            void'(engine_send(0, a, '0));
            reads++;
          end
        end
      end
      step(2);
      clean_rate = stash_rate(window_start, window_cycles);
      $display("FIGURE workload_engine_reads %0d", reads);
      if (d2h_requests != requests_before) fail("engine read of a stashed line missed in the workload");
      wait_idle();
      check_credits();

      // snoops after the window
      for (int i = 0; i < 300; i++) begin
        line_t a;
        a = recent[draw_range(STREAM_TEST, recent.size() - 1)];
        while (host_queue.size() >= 4) step();
        if (line_idle(a)) void'(snoop(3'd2 + 3'(draw_range(STREAM_TEST, 2)), a));
        step();
        if (i % 64 == 0) retire();
      end
      wait_idle();
      check_credits();
      $display("FIGURE workload_stashes %0d", stash_sent - sent_before);

      // dirty stashes of uniform lines, which the sets may decline
      host_credit_delay_min = 0;
      host_credit_delay_max = 1;
      memory_ready_always = 1;
      memory_latency_min = 0;
      memory_latency_max = 0;
      apply_reset(1, 0, 0, RESET_CYCLES);
      wait_ready();
      for (int i = 0; i < 600; i++) pool.push_back(make_line(draw_range(STREAM_TEST, 3), draw_range(STREAM_TEST, 127),
                                                             100000 + draw_range(STREAM_TEST, 1000000)));
      dirty_stashes(pool, 2000, dirty_window, declines, pool_rate);
      $display("workload: 600-line pool, %0d stashes declined in the window", declines);
      wait_idle();

      // every set full of M lines, then new lines
      for (int set = 0; set < 128; set++)
        for (int bank = 0; bank < 4; bank++)
          for (int k = 0; k < 2; k++) begin
            while (host_queue.size() >= 4) step();
            void'(stash(fresh_line(bank, set), 1, random_data()));
          end
      wait_idle();
      retire();
      pool.delete();
      dirty_stashes(pool, 200, dirty_window, declines, full_rate);
      $display("workload: sets full of M lines, %0d stashes declined in the window", declines);
      wait_idle();
      check_credits();
      host_credit_delay_min = 2;
      host_credit_delay_max = 2;
      memory_ready_always = 0;
      memory_latency_min = 40;
      memory_latency_max = 80;

      // the locked goal reads the least of the three
      $display("FIGURE workload_clean_stash_lines_per_kcycle %0d", clean_rate);
      $display("FIGURE workload_pool_stash_lines_per_kcycle %0d", pool_rate);
      $display("FIGURE workload_full_stash_lines_per_kcycle %0d", full_rate);
      least = clean_rate;
      if (pool_rate < least) least = pool_rate;
      if (full_rate < least) least = full_rate;
      $display("FIGURE stash_lines_per_kcycle %0d", least);
      if (least < 1000)
        fail($sformatf("stash rate below 1000 per kcycle: %0d clean in two tags per set, %0d dirty from 600 lines, %0d dirty into full sets",
                       clean_rate, pool_rate, full_rate));
    end join
  endtask

  // stashes sent in the window, accepted or declined
  function automatic int stash_rate(longint start, longint length);
    longint stashes;
    stashes = 0;
    foreach (stash_times[i]) if (stash_times[i] > start && stash_times[i] <= start + length) stashes++;
    return int'(stashes * 1000 / length);
  endfunction

  // Dirty stashes as fast as credits allow, of lines drawn from the pool, or new lines when it is empty.
  task automatic dirty_stashes(line_t pool[$], int warmup, int window, output int declines, output int rate);
    longint start;
    longint declined_before;
    for (int c = 0; c < warmup + window; c++) begin
      if (c == warmup) begin
        start = cycle;
        declined_before = decline_count;
      end
      while (host_queue.size() < 4) begin
        line_t a;
        if (pool.size() > 0) a = pool[draw_range(STREAM_TEST, pool.size() - 1)];
        else a = fresh_any();
        if (!line_idle(a)) continue;
        void'(stash(a, 1, random_data()));
      end
      step();
      if (c % 128 == 0) retire();
    end
    step(2);
    declines = int'(decline_count - declined_before);
    rate = stash_rate(start, window);
  endtask

  // the upgrades run's window, which the loop record reads
  longint upgrade_window_start;
  longint upgrade_window_end;
  longint upgrade_window_requests;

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
      if (c == 500) begin
        start = d2h_requests;
        upgrade_window_start = cycle;
      end
      if (c >= 500) occupancy += cqid_line.size();
      if (c % 128 == 0) retire();

      // written lines go back to the host so that sets keep clean ways
      if (writes.size() > 0 && line_idle(writes[0]) && host_queue.size() < 3) begin
        line_t a;
        a = writes.pop_front();
        void'(snoop(OP_SNP_INV, a));
      end else if (host_queue.size() < 3 && draw_range(STREAM_TEST, 1) == 1) begin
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
    upgrade_window_requests = requests;
    upgrade_window_end = upgrade_window_start + window;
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
    latency_beside_waiting_forward();
    wait_idle();
    check_credits();
  endtask

  // A forwarded snoop answer that waits in its bank keeps asking for the d2h channel's turn, which
  // must still be given back to a stash accept of another, idle bank in time.
  task automatic latency_beside_waiting_forward();
    line_t a;
    line_t y;
    line_data_t value;
    logic [11:0] u;
    logic [11:0] s;
    int seen;
    a = model_line(1);
    hold_grants();
    host_stash_during_upgrade = 1;
    seen = requests_of(a);
    void'(host_send(OP_PREFETCH, a, 0, '0));
    wait_request(a, seen);
    value = random_data();
    u = stash(a, 1, value);
    expect_stash(u, 2'd0);
    release_grant(a, 1, 2'd0);
    step(30);
    s = snoop(OP_SNP_DATA, a);
    step(30);
    y = fresh_line(1, 9);
    u = stash(y, 0, random_data());
    expect_latency(u, 8, "stash beside a waiting forwarded snoop answer");
    release_grant(a, 0, 2'd0);
    expect_snoop(s, 2'd3, value);
    wait_idle();
    host_stash_during_upgrade = 0;
    free_grants();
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

  // every tracker entry answers a snoop of its line, for a line and for its complement
  task automatic hazard_snoop_every_entry();
    line_t base[$];
    int n;
    for (int k = 0; k < tracker_entries; k++) base.push_back(fresh_away());
    for (int round = 0; round < 2; round++) begin
      line_t wanted[$];
      line_data_t value[$];
      logic [7:0] tags[$];
      hold_grants();
      foreach (base[k]) begin
        wanted.push_back((round == 0) ? base[k] : ~base[k]);
        value.push_back(random_data());
        tags.push_back(engine_send(1, wanted[k], value[k]));
      end
      n = 0;
      while (cqid_line.size() < tracker_entries) begin
        step();
        n++;
        if (n > 600) fail($sformatf("%0d of %0d tracker entries reached the host", cqid_line.size(), tracker_entries));
      end
      foreach (wanted[k]) begin
        logic [11:0] s;
        release_grant(wanted[k], 1, 2'd3);
        step();
        s = snoop(OP_SNP_DATA, wanted[k]);
        expect_snoop(s, 2'd3, value[k]);
      end
      free_grants();
      foreach (tags[k]) wait_engine(tags[k]);
      wait_idle();
    end
  endtask

  // tracker full with grants withheld
  // a snoop at each offset from the grant, so that some meet the install on its way into the bank
  task automatic hazard_snoop_around_install();
    for (int offset = 0; offset < 10; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        line_t a;
        line_data_t v;
        logic [7:0] t;
        logic [11:0] s;
        int seen;

        // The line is alone in its set. In a set of two dirty lines the install is refused and
        // written to memory, and the snoop is then answered I after the B.
        a = fresh_empty();
        v = random_data();
        hold_grants();
        seen = requests_of(a);
        if (kind == 0) t = engine_send(1, a, v);
        else void'(host_send(OP_PREFETCH, a, 0, '0));
        wait_request(a, seen);
        if (kind == 0) begin
          release_grant(a, 1, 2'd3);
        end else begin
          release_grant(a, 1, 2'd2);
          release_grant(a, 0, 2'd0);
        end
        step(offset);
        s = snoop(OP_SNP_DATA, a);
        if (kind == 0) expect_snoop(s, 2'd3, v);
        else expect_snoop(s, 2'd2, '0);
        free_grants();
        if (kind == 0) wait_engine(t);
        wait_idle();
      end
    end
  endtask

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
      a = fresh_empty();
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

  // The ingress is offered the highest free entry other than the engine's and the one just taken, so a
  // prefetch hit taking another entry moves the offer to the entry under test.
  bit prefetch_offered;

  task automatic steer_prefetch(line_t present);
    if (prefetch_offered) return;
    void'(host_send(OP_PREFETCH, present, 0, '0));
    step(40);
    prefetch_offered = 1;
  endtask

  // a prefetch that misses while an engine write holds its line is dropped, on every entry it can take
  task automatic hazard_prefetch_every_entry();
    line_t b;
    line_t f;
    line_t present;
    logic [7:0] w;
    int seen;
    wait_idle();
    present = fresh_empty();
    dirty_line(present, random_data());

    // a prefetch that misses shows the entry on offer
    f = fresh_empty();
    seen = requests_of(f);
    void'(host_send(OP_PREFETCH, f, 0, '0));
    wait_request(f, seen);
    prefetch_offered = entry_of(f) != tracker_entries - 1;
    wait_idle();

    // a read hit moves the engine's offer to entry 0 or 1
    hold_grants();
    w = engine_send(0, present, '0);
    wait_engine(w);
    b = fresh_empty();
    seen = requests_of(b);
    w = engine_send(1, b, random_data());
    wait_request(b, seen);
    if (entry_of(b) > 1) fail($sformatf("engine write took entry %0d after a read hit with the tracker idle", entry_of(b)));
    for (int k = tracker_entries - 1; k >= 2; k--) begin
      retire();
      steer_prefetch(present);
      void'(host_send(OP_PREFETCH, b, 0, '0));
      prefetch_offered = 0;
      step(60);
      if (requests_of(b) != seen + 1)
        fail($sformatf("prefetch of %s in entry %0d sent a read-shared while an engine write held the line", hex_line(b), k));
      if (k > 2) begin
        int filler_seen;
        steer_prefetch(present);
        f = fresh_empty();
        filler_seen = requests_of(f);
        void'(host_send(OP_PREFETCH, f, 0, '0));
        wait_request(f, filler_seen);
        expect_entry(f, k);
      end
    end
    release_grant(b, 1, 2'd3);
    wait_engine(w);
    free_grants();
    wait_idle();
    reg_expect(REG_TRK_LIVE, 0, "tracker after prefetches on every entry");
  endtask

  // A forwarded line waits for the buffer port behind a stream of fills, and the entry it came from stays
  // live until the read, though a write waiting at the engine port would take the entry at once.
  task automatic hazard_forward_behind_fills();
    line_t fills[$];
    line_t w;
    line_t later;
    line_data_t vw;
    logic [7:0] tw;
    logic [7:0] tl;
    logic [7:0] t;
    logic [11:0] s;
    int last;
    int seen;
    wait_idle();
    hold_grants();
    last = tracker_entries - 1;
    for (int i = 0; i < last; i++) begin
      line_t a;
      a = fresh_empty();
      seen = requests_of(a);
      void'(host_send(OP_PREFETCH, a, 0, '0));
      wait_request(a, seen);
      fills.push_back(a);
    end
    w = fresh_away();
    seen = requests_of(w);
    t = engine_send(1, w, random_data());
    wait_request(w, seen);
    wait_live(tracker_entries, "tracker filled by prefetches and a write");

    // the last entry frees, and the next engine write takes it
    foreach (fills[i]) begin
      if (entry_of(fills[i]) == last) begin
        release_grant(fills[i], 1, 2'd2);
        release_grant(fills[i], 0, 2'd0);
        fills.delete(i);
        break;
      end
    end
    if (fills.size() != last - 1) fail($sformatf("no prefetch took entry %0d", last));
    wait_live(last, "tracker after one prefetch completed");
    w = fresh_empty();
    vw = random_data();
    seen = requests_of(w);
    tw = engine_send(1, w, vw);
    wait_request(w, seen);
    expect_entry(w, last);
    later = fresh_empty();
    tl = engine_send(1, later, random_data());

    // the GO of the write and the fills of every prefetch, then a snoop that the buffer answers
    release_grant(w, 1, 2'd3);
    foreach (fills[i]) release_grant(fills[i], 0, 2'd0);
    step(4);
    s = snoop(OP_SNP_INV, w);
    expect_snoop(s, 2'd3, vw);
    wait_engine(tw);
    free_grants();
    wait_engine(tl);
    wait_engine(t);
    wait_idle();
    reg_expect(REG_TRK_LIVE, 0, "tracker after a forward behind a stream of fills");
  endtask

  // directed cases of the protocol models, in bank 0 set 5
  localparam longint HELD = 64'd1000000;

  function automatic line_t model_line(int tag);
    return make_line(0, 5, tag);
  endfunction

  function automatic line_t fresh_away();
    return fresh_line(1 + draw_range(STREAM_TEST, 2), draw_range(STREAM_TEST, 127));
  endfunction

  function automatic int requests_of(line_t a);
    return request_count.exists(a) ? request_count[a] : 0;
  endfunction

  // grants wait until a test sends them
  task automatic hold_grants();
    host_go_delay_min = int'(HELD);
    host_go_delay_max = int'(HELD);
    host_fill_delay = -1;
  endtask

  task automatic free_grants();
    foreach (grant_queue[i]) if (grant_queue[i].due > cycle) grant_queue[i].due = cycle;
    host_go_delay_min = 8;
    host_go_delay_max = 64;
  endtask

  function automatic void release_grant(line_t a, bit is_go, logic [1:0] state, int delay = 0);
    foreach (grant_queue[i]) begin
      if (grant_queue[i].addr == a && grant_queue[i].is_go == is_go && grant_queue[i].due > cycle + HELD / 2) begin
        grant_queue[i].due = cycle + delay;
        if (is_go) grant_queue[i].state = state;
        return;
      end
    end
    fail($sformatf("bench holds no %s for %s", is_go ? "GO" : "fill", hex_line(a)));
  endfunction

  task automatic wait_request(line_t a, int seen, int limit = 400);
    int n;
    n = 0;
    while (requests_of(a) <= seen) begin
      step();
      n++;
      if (n > limit) fail($sformatf("no d2h request for %s within %0d cycles", hex_line(a), limit));
    end
  endtask

  function automatic int entry_of(line_t a);
    foreach (cqid_line[q]) if (cqid_line[q] == a) return q;
    return -1;
  endfunction

  task automatic expect_entry(line_t a, int k);
    if (entry_of(a) != k) fail($sformatf("request for %s took tracker entry %0d, expected %0d", hex_line(a), entry_of(a), k));
  endtask

  task automatic wait_live(int n, string what, int limit = 600);
    logic [31:0] live;
    longint start;
    start = cycle;
    reg_read(REG_TRK_LIVE, live);
    while (int'(live) != n) begin
      if (cycle - start > limit) fail($sformatf("%s: %0d tracker entries live, expected %0d", what, live, n));
      reg_read(REG_TRK_LIVE, live);
    end
  endtask

  task automatic wait_sent(logic [11:0] u, int limit = 400);
    int n;
    n = 0;
    while (host_pending[int'(u)].sent < 0) begin
      step();
      n++;
      if (n > limit) fail($sformatf("host request uqid %0d not sent within %0d cycles", u, limit));
    end
  endtask

  task automatic expect_latency(logic [11:0] u, int most, string what);
    longint took;
    wait_host(u, 200);
    took = host_pending[int'(u)].rsp_cycle - host_pending[int'(u)].sent;
    if (took > most) fail($sformatf("%s answered after %0d cycles, limit %0d", what, took, most));
  endtask

  task automatic dirty_line(line_t a, line_data_t v);
    logic [11:0] u;
    u = stash(a, 1, v);
    expect_stash(u, 2'd0);
  endtask

  task automatic clear_model_set();
    line_t members[$];
    wait_idle();
    members = set_lines[set_key(model_line(1))];
    foreach (members[i]) begin
      while (host_queue.size() >= 4) step();
      void'(snoop(OP_SNP_INV, members[i]));
    end
    wait_idle();
    retire();
  endtask

  // the block then holds no response credit
  task automatic drain_response_credits();
    logic [11:0] us[$];
    int n;
    host_hold_returns[1] = 1;
    n = host.given[1];
    for (int i = 0; i < n; i++) us.push_back(stash(fresh_line(3, 100 + i), 0, random_data()));
    foreach (us[i]) wait_host(us[i]);
    step(4);
    if (host.given[1] != 0) fail("bench left the block response credits");
  endtask

  // the block then holds no request credit, and the upgrades that spent them wait for their grants
  line_t drained_lines[$];
  logic [7:0] drained_tags[$];

  task automatic drain_request_credits();
    longint prior;
    int n;
    int waited;
    hold_grants();
    host_hold_returns[0] = 1;
    drained_lines.delete();
    drained_tags.delete();
    prior = d2h_requests;
    n = host.given[0];
    for (int i = 0; i < n; i++) begin
      line_t a;
      a = fresh_empty();
      drained_lines.push_back(a);
      drained_tags.push_back(engine_send(1, a, random_data()));
    end
    waited = 0;
    while (d2h_requests < prior + n) begin
      step();
      waited++;
      if (waited > 600) fail($sformatf("%0d of %0d upgrades sent while draining request credits", d2h_requests - prior, n));
    end
    step(4);
    if (host.given[0] != 0) fail("bench left the block request credits");
  endtask

  // one pulse for each call, and consecutive calls give pulses in consecutive cycles
  task automatic return_request_credit();
    host_hold_returns[0] = 0;
    step();
    host_hold_returns[0] = 1;
  endtask

  task automatic finish_drained();
    host_hold_returns[0] = 0;
    free_grants();
    foreach (drained_tags[i]) wait_engine(drained_tags[i]);
  endtask

  task automatic model_match_read_then_write();
    line_t a;
    line_data_t a1;
    logic [7:0] t;
    logic [7:0] w;
    int seen;
    a = model_line(1);
    dirty_line(model_line(4), random_data());
    hold_grants();
    seen = requests_of(a);
    t = engine_send(0, a, '0);
    wait_request(a, seen);
    release_grant(a, 0, 2'd0);
    wait_engine(t, 200);
    if (engine_pending[int'(t)].rsp_data != lines[a].memory) fail("engine read of A did not get its fill before the GO");
    a1 = random_data();
    w = engine_send(1, a, a1);
    step(120);
    if (requests_of(a) != seen + 1 || engine_pending[int'(w)].done)
      fail("engine write of A sent to its bank while the read's entry was live");
    release_grant(a, 1, 2'd1);
    wait_request(a, seen + 1);
    release_grant(a, 1, 2'd3);
    wait_engine(w);
    t = engine_send(0, a, '0);
    wait_engine(t);
    if (engine_pending[int'(t)].rsp_data != a1) fail("engine read after the write of A returned an older line");
    free_grants();
    expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, a1);
    clear_model_set();
  endtask

  task automatic model_decline_snoop_waits_for_b();
    line_t a;
    line_data_t a1;
    logic [11:0] u;
    logic [11:0] s;
    int n;
    a = model_line(1);
    dirty_line(model_line(4), random_data());
    dirty_line(model_line(2), random_data());
    memory_hold_b = 1;
    a1 = random_data();
    u = stash(a, 1, a1);
    expect_stash(u, 2'd1);
    n = 0;
    while (memory_outstanding == 0) begin
      step();
      n++;
      if (n > 200) fail("declined line never reached the memory write port");
    end
    s = snoop(OP_SNP_INV, a);
    step(150);
    if (host_pending[int'(s)].done) fail("snoop of a declined line answered before its write response");
    memory_hold_b = 0;
    expect_snoop(s, 2'd0, '0);
    if (!commit_cycle.exists(a) || host_pending[int'(s)].rsp_cycle <= commit_cycle[a])
      fail("snoop of a declined line answered before its write response");
    if (lines[a].memory != a1) fail("memory does not hold the declined line");
    clear_model_set();
  endtask

  task automatic model_prefetch_without_entry();
    line_t b;
    line_t c;
    logic [11:0] u;
    logic [31:0] live;
    longint prior;
    int seen;
    b = model_line(2);
    c = model_line(3);
    hold_grants();
    seen = requests_of(b);
    void'(host_send(OP_PREFETCH, b, 0, '0));
    wait_request(b, seen);
    for (int i = 0; i < TRACKER_MAX; i++) void'(engine_send(1, fresh_away(), random_data()));
    step(300);
    reg_read(REG_TRK_LIVE, live);
    if (int'(live) != tracker_entries || cqid_line.size() != tracker_entries)
      fail($sformatf("tracker holds %0d entries with %0d upgrades at the host, expected %0d", live, cqid_line.size(), tracker_entries));
    prior = d2h_requests;
    void'(host_send(OP_PREFETCH, c, 0, '0));
    u = stash(c, 0, random_data());
    expect_latency(u, 8, "stash behind a dropped prefetch");
    expect_stash(u, 2'd0);
    step(60);
    if (d2h_requests != prior) fail("prefetch with every tracker entry live reached the host");
    free_grants();
    wait_idle();
    reg_expect(REG_TRK_LIVE, 0, "tracker after the prefetch drop");
    expect_snoop(snoop(OP_SNP_DATA, c), 2'd2, '0);
    clear_model_set();
  endtask

  // a write waiting for an entry holds the port, and a read behind it is not taken
  task automatic model_engine_without_entry();
    line_t a;
    logic [7:0] t;
    logic [11:0] u;
    a = model_line(1);
    hold_grants();
    for (int i = 0; i < tracker_entries + 1; i++) void'(engine_send(1, fresh_away(), random_data()));
    step(300);
    if (engine_queue.size() != 0 || cqid_line.size() != tracker_entries)
      fail($sformatf("engine port left %0d writes waiting and %0d entries are live, expected 0 and %0d",
                     engine_queue.size(), cqid_line.size(), tracker_entries));
    t = engine_send(0, a, '0);
    for (int i = 0; i < 100; i++) begin
      step();
      if (eng_req_ready) fail("eng_req_ready high with every tracker entry live and a write held");
    end
    u = stash(model_line(2), 0, random_data());
    expect_stash(u, 2'd0);
    if (engine_pending[int'(t)].sent >= 0) fail("engine read accepted with every tracker entry live");
    free_grants();
    wait_engine(t);
    wait_idle();
    clear_model_set();
  endtask

  task automatic model_stalled_engine();
    line_t a;
    line_t d;
    line_data_t va;
    line_data_t vd;
    logic [7:0] tags[$];
    logic [11:0] u;
    logic [11:0] s;
    int accepted;
    a = model_line(1);
    d = model_line(4);
    va = random_data();
    vd = random_data();
    u = stash(a, 0, va);
    expect_stash(u, 2'd0);
    dirty_line(d, vd);
    engine_ready_percent = 0;
    step(2);
    for (int i = 0; i < 7; i++) tags.push_back(engine_send(0, a, '0));
    step(100);
    accepted = 0;
    foreach (tags[i]) if (engine_pending[int'(tags[i])].sent >= 0) accepted++;
    if (accepted != 6) fail($sformatf("%0d engine reads accepted with responses stalled, expected 4 in the block and 2 in the port", accepted));
    s = snoop(OP_SNP_DATA, d);
    expect_latency(s, 9, "snoop with engine responses stalled");
    expect_snoop(s, 2'd3, vd);
    engine_ready_percent = 100;
    foreach (tags[i]) wait_engine(tags[i]);
    clear_model_set();
  endtask

  task automatic model_snoop_before_go();
    line_t a;
    line_data_t a1;
    logic [7:0] w;
    logic [11:0] u;
    logic [11:0] s;
    int seen;
    a = model_line(1);
    dirty_line(model_line(4), random_data());
    hold_grants();
    host_stash_during_upgrade = 1;
    a1 = random_data();
    seen = requests_of(a);
    w = engine_send(1, a, a1);
    wait_request(a, seen);
    u = stash(a, 0, random_data());
    expect_stash(u, 2'd0);
    s = snoop(OP_SNP_INV, a);
    expect_snoop(s, 2'd2, '0);
    release_grant(a, 1, 2'd3);
    wait_engine(w);
    host_stash_during_upgrade = 0;
    free_grants();
    expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, a1);
    clear_model_set();
  endtask

  // the block counts no credit pulse from reset, and sends a flit only against one
  task automatic credit_held(int channel, logic [11:0] u, logic [11:0] v);
    step(100);
    if (!host_pending[int'(u)].done) fail($sformatf("first flit on d2h channel %0d not sent", channel));
    if (host_pending[int'(v)].done) fail($sformatf("d2h channel %0d used a credit pulsed in reset", channel));
    host_hold_returns[channel] = 0;
    host.initial_left[channel] += HOST_CREDITS - 1;
    wait_host(v);
  endtask

  task automatic model_credits_after_reset();
    line_t a;
    line_t b;
    line_t x;
    line_t y;
    line_data_t va;
    line_data_t vb;
    logic [11:0] u1;
    logic [11:0] u2;
    logic [7:0] t1;
    logic [7:0] t2;
    longint prior;
    a = model_line(1);
    b = model_line(2);
    va = random_data();
    vb = random_data();
    wait_idle();
    host_pulse_in_reset = 1;
    for (int c = 0; c < 3; c++) begin
      host_initial_credits[c] = 1;
      host_hold_returns[c] = 1;
    end
    wait_phase(0);
    rst_n = 0;
    core_reset_cycle = cycle;
    step(2);
    reset_reference();
    step(RESET_CYCLES - 2);
    u1 = stash(a, 1, va);
    rst_n = 1;
    core_release_cycle = cycle + 1;
    first_credit_cycle = -1;
    host_pulse_in_reset = 0;
    expect_latency(u1, 8, "first stash after reset");
    for (int c = 0; c < 3; c++) host_initial_credits[c] = HOST_CREDITS;

    // response channel
    u2 = stash(b, 1, vb);
    credit_held(1, u1, u2);

    // request channel
    x = fresh_line(1, 70);
    y = fresh_line(1, 71);
    prior = d2h_requests;
    t1 = engine_send(0, x, '0);
    t2 = engine_send(0, y, '0);
    step(100);
    if (d2h_requests != prior + 1) fail($sformatf("%0d d2h requests with one request credit", d2h_requests - prior));
    host_hold_returns[0] = 0;
    host.initial_left[0] += HOST_CREDITS - 1;
    wait_engine(t1);
    wait_engine(t2);

    // data channel
    u1 = snoop(OP_SNP_DATA, a);
    u2 = snoop(OP_SNP_DATA, b);
    credit_held(2, u1, u2);
    expect_snoop(u1, 2'd3, va);
    expect_snoop(u2, 2'd3, vb);
    wait_idle();
    check_credits();
    clear_model_set();
  endtask

  task automatic model_two_writes_of_one_line();
    line_t a;
    line_t b;
    line_t d;
    line_data_t va;
    line_data_t vb;
    line_data_t vd;
    logic [7:0] w;
    logic [7:0] t;
    logic [11:0] u;
    int seen;
    a = model_line(1);
    b = model_line(2);
    d = model_line(4);
    va = random_data();
    vb = random_data();
    vd = random_data();
    dirty_line(d, vd);
    dirty_line(a, va);
    hold_grants();
    host_stash_during_upgrade = 1;
    memory_latency_min = 10;
    memory_latency_max = 200;
    seen = requests_of(b);
    w = engine_send(1, b, vb);
    wait_request(b, seen);
    memory_hold_b = 1;
    u = stash(b, 0, random_data());
    expect_stash(u, 2'd1);
    release_grant(b, 1, 2'd3);
    step(150);
    if (memory_outstanding != 1) fail($sformatf("%0d memory writes outstanding for one line", memory_outstanding));
    if (engine_pending[int'(w)].done) fail("engine write of B answered before its refused install was written");
    memory_hold_b = 0;
    wait_engine(w);
    wait_idle();
    if (lines[b].memory != vb) fail("memory does not end with the engine's line of B");
    host_stash_during_upgrade = 0;
    memory_latency_min = 40;
    memory_latency_max = 80;
    free_grants();
    t = engine_send(0, b, '0);
    wait_engine(t);
    expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, va);
    expect_snoop(snoop(OP_SNP_DATA, d), 2'd3, vd);
    clear_model_set();
  endtask

  // An entry freed at the grant of its refused install is taken again by a write of Y while X's
  // memory write waits for its B. Y's install must wait for that B, since it reuses the id.
  task automatic hazard_reuse_during_memory_write();
    line_t x;
    line_t y;
    line_t present;
    line_data_t vx;
    line_data_t vy;
    logic [7:0] w;
    logic [7:0] wy;
    logic [7:0] r;
    logic [7:0] t;
    logic [11:0] s1;
    logic [11:0] s2;
    int seen;
    int k;
    int n;
    present = model_line(1);
    x = model_line(3);
    y = model_line(4);
    vx = random_data();
    vy = random_data();
    dirty_line(present, random_data());
    dirty_line(model_line(2), random_data());
    wait_idle();

    // X's install is refused and written to memory, and its B is held
    hold_grants();
    seen = requests_of(x);
    w = engine_send(1, x, vx);
    wait_request(x, seen);
    k = entry_of(x);
    memory_hold_b = 1;
    release_grant(x, 1, 2'd3);
    n = 0;
    while (memory_outstanding == 0) begin
      step();
      n++;
      if (n > 300) fail($sformatf("refused install of %s never reached the memory write port", hex_line(x)));
    end
    wait_live(0, "entry after the grant of its refused install");
    s1 = snoop(OP_SNP_INV, x);

    // a read hit takes the entry on offer, so the write of Y takes entry k
    t = engine_send(0, present, '0);
    wait_engine(t);
    seen = requests_of(y);
    wy = engine_send(1, y, vy);
    wait_request(y, seen);
    expect_entry(y, k);
    seen = requests_of(x);
    r = engine_send(0, x, '0);
    release_grant(y, 1, 2'd3);
    step(60);
    s2 = snoop(OP_SNP_CUR, y);
    step(60);
    if (memory_outstanding != 1) fail($sformatf("%0d memory writes outstanding while entry %0d waits for a B", memory_outstanding, k));
    if (host_pending[int'(s1)].done) fail($sformatf("snoop of %s answered before its refused install was written", hex_line(x)));
    if (engine_pending[int'(w)].done || engine_pending[int'(wy)].done) fail("engine write answered before its memory write");
    if (requests_of(x) != seen) fail($sformatf("read-shared of %s sent before the B of its memory write", hex_line(x)));

    // the B releases the snoop of X, the read of X and then Y's install
    free_grants();
    memory_hold_b = 0;
    expect_snoop(s1, 2'd0, '0);
    if (!commit_cycle.exists(x) || host_pending[int'(s1)].rsp_cycle <= commit_cycle[x])
      fail($sformatf("snoop of %s answered before its refused install was written", hex_line(x)));
    expect_snoop(s2, 2'd3, vy);
    wait_engine(w);
    wait_engine(wy);
    wait_engine(r);
    if (engine_pending[int'(r)].rsp_data != vx) fail($sformatf("engine read of %s during its memory write returned stale data", hex_line(x)));
    wait_idle();
    if (lines[y].memory != vy) fail($sformatf("memory does not hold the engine's line of %s", hex_line(y)));
    t = engine_send(0, y, '0);
    wait_engine(t);
    if (engine_pending[int'(t)].rsp_data != vy) fail($sformatf("engine read of %s returned stale data", hex_line(y)));
    clear_model_set();
  endtask

  // A snoop that waited for a read's fill is answered from the buffer, and fills to other entries then
  // hold the buffer port, so the read's install is granted while its forward still waits for the port.
  task automatic hazard_install_behind_forward();
    line_t x;
    line_t others[$];
    logic [7:0] r;
    logic [11:0] s;
    int seen;
    wait_idle();
    hold_grants();
    x = fresh_empty();
    seen = requests_of(x);
    r = engine_send(0, x, '0);
    wait_request(x, seen);
    for (int i = 0; i < 5; i++) begin
      line_t a;
      a = fresh_away();
      seen = requests_of(a);
      void'(host_send(OP_PREFETCH, a, 0, '0));
      wait_request(a, seen);
      release_grant(a, 1, 2'd2);
      others.push_back(a);
    end
    release_grant(x, 1, 2'd3);
    step(20);
    s = snoop(OP_SNP_CUR, x);
    step(20);
    if (host_pending[int'(s)].done) fail($sformatf("snoop of %s answered before its fill", hex_line(x)));
    release_grant(x, 0, 2'd0);
    foreach (others[i]) release_grant(others[i], 0, 2'd0, i + 1);
    expect_snoop(s, 2'd3, lines[x].memory);
    wait_engine(r);
    free_grants();
    wait_idle();
    reg_expect(REG_TRK_LIVE, 0, "tracker after an install granted ahead of its forward");
    expect_snoop(snoop(OP_SNP_DATA, x), 2'd3, lines[x].memory);
  endtask

  // prefetches that meet a live entry of their line
  task automatic model_prefetch_behind_write();
    line_t a;
    line_t b;
    line_t c;
    line_data_t vb;
    logic [7:0] w;
    logic [7:0] t;
    int seen;
    a = model_line(1);
    b = model_line(2);
    c = model_line(3);
    dirty_line(model_line(4), random_data());
    hold_grants();
    vb = random_data();
    seen = requests_of(b);
    w = engine_send(1, b, vb);
    wait_request(b, seen);
    void'(host_send(OP_PREFETCH, b, 0, '0));
    step(100);
    if (requests_of(b) != seen + 1) fail("prefetch of B sent a read-shared while the engine write's entry was live");
    release_grant(b, 1, 2'd3);
    wait_engine(w);
    t = engine_send(0, b, '0);
    wait_engine(t);
    if (engine_pending[int'(t)].rsp_data != vb) fail("engine read of B after the prefetch returned an older line");

    // behind a prefetch, and behind an engine read
    seen = requests_of(a);
    void'(host_send(OP_PREFETCH, a, 0, '0));
    wait_request(a, seen);
    void'(host_send(OP_PREFETCH, a, 0, '0));
    step(100);
    if (requests_of(a) != seen + 1) fail("prefetch of A sent a read-shared while another prefetch's entry was live");
    seen = requests_of(c);
    t = engine_send(0, c, '0);
    wait_request(c, seen);
    void'(host_send(OP_PREFETCH, c, 0, '0));
    step(100);
    if (requests_of(c) != seen + 1) fail("prefetch of C sent a read-shared while the engine read's entry was live");
    free_grants();
    wait_engine(t);
    wait_idle();
    clear_model_set();
  endtask

  task automatic model_read_shared_from_owner();
    line_t a;
    line_data_t a1;
    logic [11:0] u;
    int seen;
    a = model_line(1);
    dirty_line(model_line(4), random_data());
    hold_grants();
    host_stash_during_upgrade = 1;
    seen = requests_of(a);
    void'(host_send(OP_PREFETCH, a, 0, '0));
    wait_request(a, seen);
    a1 = random_data();
    u = stash(a, 1, a1);
    expect_stash(u, 2'd0);
    release_grant(a, 1, 2'd0);
    release_grant(a, 0, 2'd0);
    wait_idle();
    reg_expect(REG_TRK_LIVE, 0, "entry after GO-error");
    host_stash_during_upgrade = 0;
    free_grants();
    expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, a1);
    clear_model_set();
  endtask

  task automatic model_snoop_behind_go();
    line_t a;
    logic [11:0] s;
    int seen;
    a = model_line(1);
    hold_grants();
    seen = requests_of(a);
    void'(host_send(OP_PREFETCH, a, 0, '0));
    wait_request(a, seen);
    release_grant(a, 1, 2'd1);
    release_grant(a, 0, 2'd0, 4);
    s = snoop(OP_SNP_INV, a);
    wait_host(s);
    if (host_pending[int'(s)].sent != go_sent_cycle) fail("bench did not send the GO and the snoop in one cycle");
    if (fill_sent_cycle != go_sent_cycle + 4) fail("bench did not send the fill four cycles after the GO");
    if (host_pending[int'(s)].rsp_cycle <= fill_sent_cycle) fail("snoop behind a GO answered before the fill");
    expect_snoop(s, 2'd1, '0);
    wait_idle();
    free_grants();
    expect_snoop(snoop(OP_SNP_CUR, a), 2'd0, '0);
    clear_model_set();
  endtask

  // a snoop behind one that waits for its fill stays at the ingress head, and so does the stash behind it
  task automatic hazard_snoop_behind_waiting();
    line_t a;
    line_t b;
    line_t c;
    logic [11:0] first;
    logic [11:0] second;
    logic [11:0] u;
    int seen;
    a = model_line(1);
    b = fresh_line(2, 90);
    c = fresh_line(3, 90);
    hold_grants();
    seen = requests_of(a);
    void'(host_send(OP_PREFETCH, a, 0, '0));
    wait_request(a, seen);
    release_grant(a, 1, 2'd1);
    first = snoop(OP_SNP_CUR, a);
    second = snoop(OP_SNP_CUR, b);
    u = stash(c, 0, random_data());
    wait_sent(u);
    step(100);
    if (host_pending[int'(second)].done || host_pending[int'(u)].done)
      fail("requests behind a second snoop answered while the first waited for its fill");
    release_grant(a, 0, 2'd0);
    expect_snoop(first, 2'd1, '0);
    expect_snoop(second, 2'd0, '0);
    expect_stash(u, 2'd0);
    if (host_pending[int'(u)].rsp_cycle <= fill_sent_cycle)
      fail("stash behind a second snoop answered before the first snoop's fill");
    free_grants();
    wait_idle();
    clear_model_set();
  endtask

  // the snoop meets the entry at every step from its fill to its release
  task automatic model_merge_bank_and_buffer();
    line_t a;
    line_data_t a1;
    logic [11:0] u;
    int seen;
    a = model_line(1);
    dirty_line(model_line(4), random_data());
    host_stash_during_upgrade = 1;
    for (int offset = 0; offset < 4; offset++) begin
      hold_grants();
      seen = requests_of(a);
      void'(host_send(OP_PREFETCH, a, 0, '0));
      wait_request(a, seen);
      a1 = random_data();
      u = stash(a, 1, a1);
      expect_stash(u, 2'd0);
      release_grant(a, 1, 2'd0);
      release_grant(a, 0, 2'd0);
      step(offset);
      expect_snoop(snoop(OP_SNP_INV, a), 2'd3, a1);
      wait_idle();
    end
    host_stash_during_upgrade = 0;
    free_grants();
    clear_model_set();
  endtask

  task automatic model_stash_then_write_grant();
    line_t a;
    line_data_t vw;
    logic [11:0] blockers[$];
    logic [11:0] u;
    logic [7:0] w;
    logic [7:0] t;
    int seen;
    a = model_line(1);
    dirty_line(model_line(4), random_data());
    drain_response_credits();

    // bank 1 stalls at its response register and holds the ingress, so the stash of A waits there
    for (int i = 0; i < 12; i++) blockers.push_back(stash(fresh_line(1, 40 + i), 0, random_data()));
    u = stash(a, 0, random_data());
    wait_sent(u);
    step(10);
    hold_grants();
    vw = random_data();
    seen = requests_of(a);
    w = engine_send(1, a, vw);
    wait_request(a, seen, 300);
    release_grant(a, 1, 2'd3);
    step(60);
    if (engine_pending[int'(w)].done) fail("engine write of A completed before its GO");
    host_hold_returns[1] = 0;
    wait_host(u);
    foreach (blockers[i]) wait_host(blockers[i]);
    wait_engine(w);
    if (lines[a].write_granted <= host_pending[int'(u)].rsp_cycle) fail("bench sent GO-M before the stash response");
    t = engine_send(0, a, '0);
    wait_engine(t);
    if (engine_pending[int'(t)].rsp_data != vw) fail("engine read of A after its owned install returned the stash's line");
    free_grants();
    expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, vw);
    clear_model_set();
  endtask

  task automatic model_same_set_back_to_back();
    line_t a;
    line_t b;
    line_data_t va;
    line_data_t vb;
    logic [11:0] ua;
    logic [11:0] ub;
    logic [11:0] s;
    a = model_line(1);
    b = model_line(2);
    va = random_data();
    vb = random_data();
    ua = stash(a, 1, va);
    ub = stash(b, 1, vb);
    s = snoop(OP_SNP_DATA, a);
    expect_stash(ua, 2'd0);
    expect_stash(ub, 2'd0);
    expect_snoop(s, 2'd3, va);
    if (host_pending[int'(ub)].sent != host_pending[int'(ua)].sent + 1 || host_pending[int'(s)].sent != host_pending[int'(ua)].sent + 2)
      fail("bench did not send the two stashes and the snoop in consecutive cycles");
    expect_snoop(snoop(OP_SNP_DATA, b), 2'd3, vb);
    clear_model_set();
  endtask

  task automatic model_install_into_dirty_set();
    line_t a;
    line_t b;
    line_t c;
    line_data_t va;
    line_data_t vb;
    logic [7:0] t;
    int seen;
    a = model_line(1);
    b = model_line(2);
    c = model_line(3);
    va = random_data();
    vb = random_data();
    dirty_line(a, va);
    dirty_line(b, vb);
    hold_grants();
    seen = requests_of(c);
    t = engine_send(0, c, '0);
    wait_request(c, seen);
    release_grant(c, 1, 2'd1);
    release_grant(c, 0, 2'd0);
    wait_engine(t);
    if (engine_pending[int'(t)].rsp_data != lines[c].memory) fail("engine read of C did not get its fill");
    wait_idle();
    free_grants();
    expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, va);
    expect_snoop(snoop(OP_SNP_DATA, b), 2'd3, vb);
    expect_snoop(snoop(OP_SNP_CUR, c), 2'd0, '0);
    clear_model_set();
  endtask

  task automatic model_room_under_stall();
    line_t c;
    logic [11:0] us[$];
    logic [7:0] t;
    int seen;
    c = make_line(0, 6, 1);
    drain_response_credits();
    hold_grants();
    seen = requests_of(c);
    t = engine_send(0, c, '0);
    wait_request(c, seen);
    for (int i = 0; i < 16; i++) us.push_back(stash(fresh_line(0, 10 + i), 0, random_data()));
    step(100);
    release_grant(c, 1, 2'd1);
    release_grant(c, 0, 2'd0);
    wait_engine(t, 200);
    step(50);
    host_hold_returns[1] = 0;
    foreach (us[i]) wait_host(us[i]);
    free_grants();
    wait_idle();
    reg_expect(REG_TRK_LIVE, 0, "entry installed under a stalled bank");
    expect_snoop(snoop(OP_SNP_CUR, c), 2'd1, '0);
    clear_model_set();
  endtask

  // GO-error on a read and on an engine write
  task automatic go_error_cases();
    line_t a;
    line_t b;
    line_data_t vb;
    logic [7:0] t;
    longint writes;
    int seen;
    a = model_line(1);
    b = model_line(2);
    hold_grants();
    seen = requests_of(a);
    t = engine_send(0, a, '0);
    wait_request(a, seen);
    release_grant(a, 1, 2'd0);
    step(20);
    if (engine_pending[int'(t)].done) fail("engine read completed by a GO-error without its fill");
    release_grant(a, 0, 2'd0);
    wait_engine(t);
    if (engine_pending[int'(t)].status != 2'd0 || engine_pending[int'(t)].rsp_data != lines[a].memory)
      fail("engine read after a GO-error did not get its fill");
    wait_idle();
    expect_snoop(snoop(OP_SNP_CUR, a), 2'd0, '0);
    t = engine_send(0, a, '0);
    wait_request(a, seen + 1);
    free_grants();
    wait_engine(t);

    hold_grants();
    writes = memory_writes;
    vb = random_data();
    seen = requests_of(b);
    t = engine_send(1, b, vb);
    wait_request(b, seen);
    release_grant(b, 1, 2'd0);
    wait_engine(t, 200);
    if (engine_pending[int'(t)].status != 2'd0) fail("engine write after a GO-error answered with an error status");
    wait_idle();
    reg_expect(REG_TRK_LIVE, 0, "entries after GO-errors");
    if (memory_writes != writes) fail("engine write after a GO-error reached memory");
    expect_snoop(snoop(OP_SNP_CUR, b), 2'd0, '0);
    free_grants();
    t = engine_send(0, b, '0);
    wait_engine(t);
    if (engine_pending[int'(t)].rsp_data == vb) fail("line of an engine write refused by GO-error was kept");
    clear_model_set();
  endtask

  // an upgrade for a line on its way to memory waits for the write response
  task automatic collision_upgrade_behind_write();
    line_t a;
    line_data_t a1;
    logic [11:0] u;
    logic [7:0] t;
    logic [7:0] others[$];
    int seen;
    int n;
    a = model_line(1);
    dirty_line(model_line(4), random_data());
    dirty_line(model_line(2), random_data());
    memory_hold_b = 1;
    a1 = random_data();
    u = stash(a, 1, a1);
    expect_stash(u, 2'd1);
    n = 0;
    while (memory_outstanding == 0) begin
      step();
      n++;
      if (n > 200) fail("declined line never reached the memory write port");
    end
    seen = requests_of(a);
    t = engine_send(0, a, '0);
    step(40);

    // later upgrades queue behind the held one and must not disturb it
    for (int i = 0; i < 3; i++) others.push_back(engine_send(1, fresh_line(2, 80 + i), random_data()));
    step(110);
    if (requests_of(a) != seen) fail("read-shared sent while the line's declined write waited for its response");
    memory_hold_b = 0;
    wait_engine(t);
    foreach (others[i]) wait_engine(others[i]);
    if (engine_pending[int'(t)].rsp_data != a1) fail("engine read of a declined line returned an older line");
    clear_model_set();
  endtask

  // The read's upgrade enters the place behind the head of csp_host_tx's queue, whose upgrade waits for
  // a request credit. Two credits in consecutive cycles send the head and move the read's upgrade up,
  // where it still waits for the B of its line's write.
  task automatic collision_upgrade_moved_behind_write();
    line_t a;
    line_t y;
    line_data_t a1;
    logic [11:0] u;
    logic [7:0] t;
    logic [7:0] ty;
    int seen;
    int n;
    a = model_line(1);
    dirty_line(model_line(4), random_data());
    dirty_line(model_line(2), random_data());
    wait_idle();
    drain_request_credits();
    y = fresh_away();
    ty = engine_send(1, y, random_data());
    step(40);
    memory_hold_b = 1;
    a1 = random_data();
    u = stash(a, 1, a1);
    expect_stash(u, 2'd1);
    n = 0;
    while (memory_outstanding == 0) begin
      step();
      n++;
      if (n > 200) fail("declined line never reached the memory write port");
    end
    seen = requests_of(a);
    t = engine_send(0, a, '0);
    step(40);
    return_request_credit();
    return_request_credit();
    step(20);
    if (requests_of(y) != 1) fail($sformatf("head of the request queue, %s, not sent on a returned credit", hex_line(y)));
    host_hold_returns[0] = 0;
    step(110);
    if (requests_of(a) != seen) fail("read-shared sent from the head of the queue while the line's declined write waited for its response");
    memory_hold_b = 0;
    release_grant(y, 1, 2'd3);
    finish_drained();
    wait_engine(t);
    wait_engine(ty);
    if (engine_pending[int'(t)].rsp_data != a1) fail("engine read of a declined line returned an older line");
    clear_model_set();
  endtask

  // the bank arbiter orders an engine write and a snoop freely, and both answers agree
  task automatic collision_write_and_snoop();
    line_t a;
    line_data_t vw;
    logic [11:0] u;
    logic [11:0] s;
    logic [7:0] w;
    int seen;
    a = model_line(1);
    for (int offset = -4; offset <= 4; offset++) begin
      u = stash(a, 0, random_data());
      expect_stash(u, 2'd0);
      wait_idle();
      seen = requests_of(a);
      vw = random_data();
      if (offset < 0) begin
        s = snoop(OP_SNP_INV, a);
        step(-offset);
        w = engine_send(1, a, vw);
      end else begin
        w = engine_send(1, a, vw);
        step(offset);
        s = snoop(OP_SNP_INV, a);
      end
      wait_host(s);
      wait_engine(w);
      wait_idle();
      if (host_pending[int'(s)].rsp_state == 2'd3) begin
        if (requests_of(a) != seen) fail("engine write that the snoop saw as M still asked for ownership");
        expect_snoop(snoop(OP_SNP_CUR, a), 2'd0, '0);
      end else begin
        if (host_pending[int'(s)].rsp_state != 2'd2) fail("snoop racing an engine write answered neither E nor M");
        if (requests_of(a) != seen + 1) fail("engine write behind a snoop-invalidate did not ask for ownership");
        expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, vw);
      end
      clear_model_set();
    end
  endtask

  // a stash meets a pending fill of its line
  task automatic collision_stash_and_fill();
    line_t a;
    line_data_t a0;
    line_data_t a1;
    logic [11:0] u;
    logic [7:0] t;
    int seen;
    a = model_line(1);
    host_stash_during_upgrade = 1;

    // a fill granted M replaces the stash
    hold_grants();
    seen = requests_of(a);
    void'(host_send(OP_PREFETCH, a, 0, '0));
    wait_request(a, seen);
    a0 = lines[a].memory;
    a1 = random_data();
    u = stash(a, 1, a1);
    expect_stash(u, 2'd0);
    release_grant(a, 1, 2'd3);
    release_grant(a, 0, 2'd0);
    wait_idle();
    lines[a].value = a0;
    expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, a0);
    clear_model_set();

    // a waiting engine read gets the fill's line, and the stash stays
    checks_relaxed = 1;
    hold_grants();
    seen = requests_of(a);
    t = engine_send(0, a, '0);
    wait_request(a, seen);
    a0 = lines[a].memory;
    a1 = random_data();
    u = stash(a, 1, a1);
    expect_stash(u, 2'd0);
    release_grant(a, 1, 2'd0);
    release_grant(a, 0, 2'd0);
    wait_engine(t);
    if (engine_pending[int'(t)].rsp_data != a0) fail("engine read waiting for a fill did not get the fill's line");
    wait_idle();
    checks_relaxed = 0;
    expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, a1);
    host_stash_during_upgrade = 0;
    free_grants();
    clear_model_set();
  endtask

  // an install of a line and a stash of it close by, in either bank order
  task automatic collision_install_then_stash();
    line_t a;
    line_data_t vs;
    line_data_t vw;
    line_data_t seen_data;
    logic [11:0] u;
    logic [11:0] s;
    logic [7:0] w;
    int seen;
    int ahead;
    int behind;
    bit after_go;
    string kept;
    string wanted;
    host_stash_during_upgrade = 1;

    // a clean install never replaces the stash, whichever is granted first
    for (int offset = 0; offset < 7; offset++) begin
      a = fresh_empty();
      hold_grants();
      seen = requests_of(a);
      void'(host_send(OP_PREFETCH, a, 0, '0));
      wait_request(a, seen);
      release_grant(a, 1, (offset % 2 == 0) ? 2'd2 : 2'd1);
      release_grant(a, 0, 2'd0);
      step(offset);
      vs = random_data();
      u = stash(a, 1, vs);
      expect_stash(u, 2'd0);
      free_grants();
      wait_idle();
      reg_expect(REG_TRK_LIVE, 0, "entry after a clean install met a stash of its line");
      expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, vs);
    end

    // A stash sent ahead of the write's GO gives way to the engine's line, and one sent in the GO's cycle
    // or later keeps its own, since the entry installs nothing once the stash meets it after its GO.
    ahead = 0;
    behind = 0;
    for (int offset = -2; offset < 8; offset++) begin
      a = fresh_empty();
      hold_grants();
      vw = random_data();
      seen = requests_of(a);
      w = engine_send(1, a, vw);
      wait_request(a, seen);
      vs = random_data();
      if (offset < 0) begin
        u = stash(a, 1, vs);
        step(-offset);
        release_grant(a, 1, 2'd3);
      end else begin
        release_grant(a, 1, 2'd3);
        step(offset);
        u = stash(a, 1, vs);
      end
      expect_stash(u, 2'd0);
      wait_engine(w);
      free_grants();
      wait_idle();
      reg_expect(REG_TRK_LIVE, 0, "entry after an owned install met a stash of its line");
      after_go = lines[a].write_granted <= host_pending[int'(u)].sent;
      if (after_go) behind++;
      else ahead++;
      checks_relaxed = 1;
      s = snoop(OP_SNP_DATA, a);
      wait_host(s);
      checks_relaxed = 0;
      seen_data = host_pending[int'(s)].fwd_data;
      kept = "neither";
      if (seen_data == vs) kept = "the stash's";
      if (seen_data == vw) kept = "the engine's";
      wanted = "engine's";
      if (after_go) wanted = "stash's";
      if (host_pending[int'(s)].rsp_state != 2'd3 || host_pending[int'(s)].poison || seen_data != (after_go ? vs : vw))
        fail($sformatf("stash of %s sent %0d cycles after the GO-M of an engine write left state %0d and %s line, expected the %s",
                       hex_line(a), host_pending[int'(u)].sent - lines[a].write_granted, host_pending[int'(s)].rsp_state,
                       kept, wanted));
      lines[a].value = seen_data;
      expect_snoop(snoop(OP_SNP_CUR, a), 2'd1, '0);
    end
    if (ahead == 0 || behind == 0)
      fail($sformatf("stashes beside a GO-M met it on one side only (%0d ahead, %0d behind)", ahead, behind));
    host_stash_during_upgrade = 0;
  endtask

  // an engine write and a prefetch of one line sent close together, and two prefetches ahead of a write
  task automatic collision_racing_installs();
    line_t a;
    line_data_t vw;
    logic [7:0] w;
    host_go_delay_min = 16;
    host_go_delay_max = 24;
    for (int offset = -3; offset <= 4; offset++) begin
      a = fresh_empty();
      vw = random_data();
      host_grant_state_rd = 1 + (offset & 1);
      if (offset < 0) begin
        void'(host_send(OP_PREFETCH, a, 0, '0));
        step(-offset);
        w = engine_send(1, a, vw);
      end else if (offset < 4) begin
        w = engine_send(1, a, vw);
        step(offset);
        void'(host_send(OP_PREFETCH, a, 0, '0));
      end else begin
        void'(host_send(OP_PREFETCH, a, 0, '0));
        void'(host_send(OP_PREFETCH, a, 0, '0));
        w = engine_send(1, a, vw);
      end
      watch_upgrades(a);
      wait_engine(w);
      wait_idle();
      reg_expect(REG_TRK_LIVE, 0, "entries after a write and a prefetch of one line");
      expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, vw);
    end
    host_grant_state_rd = 2;
    host_go_delay_min = 8;
    host_go_delay_max = 64;
  endtask

  // one upgrade of a line at a time, until its requests have settled
  task automatic watch_upgrades(line_t a, int limit = 600);
    for (int n = 0; n < limit && (lines[a].busy > 0 || lines[a].upgrades > 0 || n < 40); n++) begin
      step();
      if (lines[a].upgrades > 1) fail($sformatf("two upgrades of %s live at once", hex_line(a)));
    end
  endtask

  // AXI4-Lite handshakes, for the write and read collision
  longint lite_aw_cycle;
  longint lite_w_cycle;
  longint lite_ar_cycle;
  longint lite_b_cycle;
  bit irq_must_hold;
  bit error_stream_on;

  always @(posedge sample) begin
    if (cfg_awvalid && cfg_awready) lite_aw_cycle = cycle;
    if (cfg_wvalid && cfg_wready) lite_w_cycle = cycle;
    if (cfg_arvalid && cfg_arready) lite_ar_cycle = cycle;
    if (cfg_bvalid && cfg_bready) lite_b_cycle = cycle;
    if (irq_must_hold && cfg_irq !== 1'b1) fail("cfg_irq fell while protocol errors kept setting STATUS");
  end

  task automatic reg_write_strobe(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe);
    bit ok;
    lite_write(addr, data, strobe, ok);
    if (!ok) fail($sformatf("AXI4-Lite write of %h abandoned", addr));
  endtask

  // writable fields take byte lane 0 and full offsets only
  task automatic errors_strobes();
    reg_write(REG_IRQ_MASK, 32'h0);
    reg_write_strobe(REG_IRQ_MASK, 32'h1f, 4'b1110);
    reg_expect(REG_IRQ_MASK, 32'h0, "IRQ_MASK after a write without byte 0");
    reg_write_strobe(REG_IRQ_MASK, 32'hffff_ff15, 4'b0001);
    reg_expect(REG_IRQ_MASK, 32'h15, "IRQ_MASK after a byte 0 write");
    reg_write(REG_IRQ_MASK + 12'h1, 32'h0);
    reg_write(REG_IRQ_MASK | 12'h800, 32'h0);
    reg_expect(REG_IRQ_MASK, 32'h15, "IRQ_MASK after writes to unmapped offsets");
    reg_expect(REG_IRQ_MASK + 12'h2, 32'h0, "unaligned offset");
    reg_expect(REG_ID | 12'h400, 32'h0, "ID offset with a high address bit");
    reg_write_strobe(REG_INJECT, 32'h3, 4'b1110);
    reg_expect(REG_INJECT, 32'h0, "INJECT after a write without byte 0");
    reg_write_strobe(REG_INJECT, 32'hffff_fffe, 4'b0001);
    reg_expect(REG_INJECT, 32'h2, "INJECT after a byte 0 write");
    reg_write(REG_INJECT, 32'h0);
    reg_expect(REG_INJECT, 32'h0, "INJECT off");
    void'(host_send(3'd5, fresh_any(), 0, '0));
    step(20);
    reg_write_strobe(REG_STATUS, 32'h1f, 4'b1110);
    reg_expect(REG_STATUS, 32'h10, "STATUS after a W1C without byte 0");
    reg_write_strobe(REG_STATUS, 32'h10, 4'b0001);
    reg_expect(REG_STATUS, 32'h0, "STATUS after a byte 0 W1C");
    reg_write(REG_IRQ_MASK, 32'h0);
  endtask

  // a read accepted with a write sees the old value, after its response the new one
  task automatic errors_write_and_read();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint accepted;
    int together;
    together = 0;
    for (int offset = 0; offset < 4; offset++) begin
      old_value = 32'(offset);
      new_value = 32'(offset + 16);
      reg_write(REG_IRQ_MASK, old_value);
      fork
        reg_write(REG_IRQ_MASK, new_value);
        begin
          step(2 * offset);
          reg_read(REG_IRQ_MASK, data);
        end
      join
      accepted = (lite_aw_cycle > lite_w_cycle) ? lite_aw_cycle : lite_w_cycle;
      if (lite_ar_cycle == accepted) together++;
      if (lite_ar_cycle == accepted && data != old_value)
        fail($sformatf("read accepted with a write returned %h, expected the old %h", data, old_value));
      if (lite_ar_cycle > lite_b_cycle && data != new_value)
        fail($sformatf("read accepted after a write response returned %h, expected the new %h", data, new_value));
      if (data != old_value && data != new_value) fail($sformatf("read racing a write returned %h", data));
    end
    if (together == 0) fail("bench never had a read accepted in the cycle of a write");
    reg_write(REG_IRQ_MASK, 32'h0);
  endtask

  // errors on every second core edge, in either phase, keep the bit set through a W1C
  task automatic errors_w1c_race();
    reg_write(REG_STATUS, 32'h1f);
    reg_write(REG_IRQ_MASK, 32'h10);
    for (int phase = 0; phase < 2; phase++) begin
      error_stream_on = 1;
      fork
        begin
          wait_phase(phase);
          for (int i = 0; i < 80; i++) begin
            void'(host_send(3'd5, fresh_any(), 0, '0));
            step(2);
          end
          error_stream_on = 0;
        end
      join_none
      while (cfg_irq !== 1'b1) step();
      irq_must_hold = 1;
      reg_write(REG_STATUS, 32'h10);
      reg_write(REG_STATUS, 32'h10);
      reg_write(REG_STATUS, 32'h10);
      if (!error_stream_on) fail("bench stream of protocol errors ended before the W1C writes");
      wait (!error_stream_on);
      step(20);
      irq_must_hold = 0;
      reg_write(REG_STATUS, 32'h10);
      expect_irq(0, "W1C after the error stream");
    end
    check_credits();
    reg_write(REG_IRQ_MASK, 32'h0);
  endtask

  // corrected errors from two banks in one cycle both count
  task automatic errors_two_banks();
    line_t x;
    line_t y;
    line_data_t vx;
    logic [31:0] prior;
    logic [31:0] later;
    logic [11:0] s;
    logic [7:0] t;
    int pairs;
    x = make_line(1, 60, 1);
    y = make_line(0, 60, 1);
    vx = random_data();
    reg_write(REG_INJECT, 1);
    dirty_line(x, vx);
    s = stash(y, 0, random_data());
    expect_stash(s, 2'd0);
    reg_write(REG_INJECT, 0);
    reg_read(REG_CNT_CORR, prior);
    pairs = 0;
    for (int offset = -8; offset <= 8; offset++) begin
      if (offset < 0) begin
        t = engine_send(0, y, '0);
        step(-offset);
        s = snoop(OP_SNP_CUR, x);
      end else begin
        s = snoop(OP_SNP_CUR, x);
        step(offset);
        t = engine_send(0, y, '0);
      end
      expect_snoop(s, 2'd3, vx);
      if (host_pending[int'(s)].poison) fail("corrected forwarded line poisoned");
      wait_engine(t);
      if (engine_pending[int'(t)].status != 2'd1) fail($sformatf("engine read of a corrected line status %0d", engine_pending[int'(t)].status));
      pairs++;
      step(4);
    end
    reg_read(REG_CNT_CORR, later);
    if (later - prior != 2 * pairs)
      fail($sformatf("CNT_CORR rose by %0d for %0d corrected reads", later - prior, 2 * pairs));
    reg_write(REG_STATUS, 32'h1f);
  endtask

  // a line whose way fails parity is gone, and memory holds its newest copy
  function automatic void lose_line(line_t a);
    lines[a].states = MASK_I;
    lines[a].value = lines[a].memory;
    lines[a].last_change = cycle;
  endfunction

  // injection on an engine write hit and on an install
  task automatic errors_write_paths();
    line_t d;
    line_t e;
    line_data_t vd;
    logic [31:0] prior;
    logic [7:0] t;
    d = make_line(1, 74, 1);
    e = make_line(0, 75, 1);
    dirty_line(d, random_data());
    reg_read(REG_CNT_CORR, prior);
    reg_write(REG_INJECT, 1);
    vd = random_data();
    t = engine_send(1, d, vd);
    wait_engine(t);
    if (engine_pending[t].status != 2'd0) fail($sformatf("engine write status %0d", engine_pending[t].status));
    t = engine_send(0, e, '0);
    wait_engine(t);
    if (engine_pending[t].status != 2'd0) fail($sformatf("engine read from a fill status %0d", engine_pending[t].status));
    wait_idle();
    reg_write(REG_INJECT, 0);
    reg_expect(REG_TRK_LIVE, 0, "TRK_LIVE after the install");
    reg_expect(REG_CNT_CORR, prior, "CNT_CORR before the lines are read");
    error_read(d, 0, 2'd1);
    error_read(e, 1, 2'd1);
    reg_expect(REG_CNT_CORR, prior + 2, "CNT_CORR after reads of an engine write and an install");
    reg_write(REG_STATUS, 32'h1);
  endtask

  // A way with bad parity counts as invalid, so a dirty line there no longer blocks its set. Way 0
  // and way 1 are each tried with the other way dirty, and a new dirty stash must take the bad way.
  task automatic errors_parity_ways();
    logic [31:0] prior;
    logic [11:0] u;
    reg_write(REG_IRQ_MASK, 32'h4);
    for (int bad = 0; bad < 2; bad++) begin
      line_t a;
      line_t b;
      line_t c;
      line_t lost;
      line_t kept;
      line_data_t kept_value;
      line_data_t vc;
      a = make_line(2, 70 + bad, 1);
      b = make_line(2, 70 + bad, 2);
      c = make_line(2, 70 + bad, 3);
      lost = (bad == 1) ? b : a;
      kept = (bad == 1) ? a : b;
      dirty_line(a, random_data());
      dirty_line(b, random_data());
      kept_value = lines[kept].value;
      reg_read(REG_CNT_PARITY, prior);
      reg_write(REG_INJECT, 3);
      dirty_line(lost, random_data());
      reg_write(REG_INJECT, 0);
      lose_line(lost);
      reg_expect(REG_CNT_PARITY, prior, "CNT_PARITY before the set is looked up");
      reg_expect(REG_STATUS, 0, "STATUS before the set is looked up");

      vc = random_data();
      u = stash(c, 1, vc);
      wait_host(u);
      if (host_pending[int'(u)].rsp_opcode != 2'd0)
        fail($sformatf("dirty stash declined with way %0d dirty and way %0d failing parity", 1 - bad, bad));
      reg_expect(REG_CNT_PARITY, prior + 1, "CNT_PARITY after one lookup of a set with a bad way");
      reg_expect(REG_STATUS, 32'h4, "STATUS after a parity error");
      expect_irq(1, "parity error");

      expect_snoop(snoop(OP_SNP_DATA, kept), 2'd3, kept_value);
      expect_snoop(snoop(OP_SNP_DATA, c), 2'd3, vc);
      expect_snoop(snoop(OP_SNP_CUR, lost), 2'd0, '0);
      reg_expect(REG_CNT_PARITY, prior + 1, "CNT_PARITY after the bad way was replaced");
      reg_write(REG_STATUS, 32'h4);
      expect_irq(0, "parity error cleared");
    end
    reg_write(REG_IRQ_MASK, 32'h0);
  endtask

  // a write of the set word for the other way clears the bad way with good parity
  task automatic errors_parity_rewrite();
    line_t a;
    line_t b;
    line_data_t va;
    logic [31:0] prior;
    logic [11:0] u;
    a = make_line(3, 72, 1);
    b = make_line(3, 72, 2);
    va = random_data();
    dirty_line(a, va);
    reg_write(REG_INJECT, 3);
    u = stash(b, 0, random_data());
    expect_stash(u, 2'd0);
    reg_write(REG_INJECT, 0);
    lose_line(b);
    reg_read(REG_CNT_PARITY, prior);
    expect_snoop(snoop(OP_SNP_DATA, a), 2'd3, va);
    reg_expect(REG_CNT_PARITY, prior + 1, "CNT_PARITY after the snoop that rewrites the set");
    expect_snoop(snoop(OP_SNP_CUR, a), 2'd1, '0);
    expect_snoop(snoop(OP_SNP_CUR, b), 2'd0, '0);
    reg_expect(REG_CNT_PARITY, prior + 1, "CNT_PARITY after lookups of the rewritten set");
    reg_write(REG_STATUS, 32'h1f);
  endtask

  // INJECT survives a core reset, and the tag sweep is written with good parity
  task automatic errors_sweep_parity();
    wait_idle();
    reg_write(REG_INJECT, 3);
    apply_reset(1, 0, 0, RESET_CYCLES);
    wait_ready();
    reg_expect(REG_INJECT, 3, "INJECT across a core reset");
    reg_write(REG_INJECT, 0);
    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 3; k++) expect_snoop(snoop(OP_SNP_CUR, fresh_line(bank, draw_range(STREAM_TEST, 127))), 2'd0, '0);
    end
    reg_expect(REG_CNT_PARITY, 0, "CNT_PARITY after lookups of swept sets");
    reg_expect(REG_STATUS, 0, "STATUS after lookups of swept sets");
  endtask

  // a counter stops at 0xFFFF
  task automatic errors_counter_saturates();
    line_t pool[$];
    logic [31:0] data;
    int sent;
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 4; set++) pool.push_back(make_line(bank, 110 + set, 1));
    end
    reg_write(REG_INJECT, 3);
    sent = 0;
    for (int c = 0; sent < 65600; c++) begin
      line_t a;
      a = pool[c % pool.size()];
      if (host_queue.size() < 4 && line_idle(a)) begin
        void'(stash(a, 0, random_data()));
        sent++;
      end
      step();
      if (c % 256 == 0) begin
        retire();
        stash_times.delete();
      end
    end
    wait_idle();
    reg_write(REG_INJECT, 0);
    reg_expect(REG_CNT_PARITY, 32'hffff, "CNT_PARITY after more than 65,535 parity errors");
    reg_read(REG_STATUS, data);
    if (!data[2]) fail("STATUS parity bit clear after parity errors");
    reg_write(REG_STATUS, 32'h1f);
  endtask

  // Upgrades queue in csp_host_tx while the block holds no request credit: two in its own places, two
  // in the tracker's output registers and the rest in their entries. A snoop of a waiting line and the
  // GOs of sent upgrades pass meanwhile. Credits then return one at a time, and each sends exactly one
  // upgrade.
  task automatic hazard_upgrades_without_credits();
    line_t waiting[$];
    logic [7:0] tags[$];
    logic [11:0] s;
    longint prior;
    int returned;
    int waited;
    wait_idle();
    drain_request_credits();
    prior = d2h_requests;
    for (int i = 0; i < 8; i++) begin
      waiting.push_back(fresh_empty());
      tags.push_back(engine_send(1, waiting[i], random_data()));
    end
    step(80);
    if (d2h_requests != prior) fail($sformatf("%0d upgrades sent without a request credit", d2h_requests - prior));

    s = snoop(OP_SNP_INV, waiting[1]);
    wait_host(s);
    release_grant(drained_lines[0], 1, 2'd3);
    release_grant(drained_lines[1], 1, 2'd3);
    wait_engine(drained_tags[0]);
    wait_engine(drained_tags[1]);

    // four credits far apart, each with more upgrades waiting in the tracker, then four 0 to 3 cycles apart
    returned = 0;
    for (int i = 0; i < 8; i++) begin
      return_request_credit();
      returned++;
      step(i < 4 ? 12 : i - 4);
    end
    waited = 0;
    while (d2h_requests < prior + returned && waited < 40) begin
      step();
      waited++;
    end
    step(20);
    if (d2h_requests != prior + returned)
      fail($sformatf("%0d upgrades sent on %0d returned request credits", d2h_requests - prior, returned));

    finish_drained();
    foreach (tags[i]) wait_engine(tags[i]);
    foreach (waiting[i]) begin
      if (requests_of(waiting[i]) != 1)
        fail($sformatf("engine write of %s asked for ownership %0d times", hex_line(waiting[i]), requests_of(waiting[i])));
    end
    wait_idle();
    check_credits();
    reg_expect(REG_TRK_LIVE, 0, "tracker after upgrades held for request credits");
  endtask

  task automatic test_hazards();
    start_block();
    host_grant_state_rd = 2;
    fork hazard_same_set(); join
    fork hazard_dirty_set(); join
    fork hazard_snoop_order(); join
    fork hazard_withheld(); join
    fork hazard_pending_fill(); join
    fork hazard_snoop_every_entry(); join
    fork hazard_snoop_around_install(); join
    clear_model_set();
    fork model_same_set_back_to_back(); join
    fork model_install_into_dirty_set(); join
    fork model_snoop_behind_go(); join
    fork hazard_snoop_behind_waiting(); join
    fork model_engine_without_entry(); join
    fork model_prefetch_without_entry(); join
    fork model_stalled_engine(); join
    fork model_two_writes_of_one_line(); join
    fork hazard_reuse_during_memory_write(); join
    fork hazard_install_behind_forward(); join
    fork model_room_under_stall(); join
    fork hazard_prefetch_every_entry(); join
    fork hazard_forward_behind_fills(); join
    fork hazard_upgrades_without_credits(); join
    check_credits();
    reg_expect(REG_STATUS, 32'h0, "STATUS after the hazard cases");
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
    x = fresh_empty();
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

    y = fresh_empty();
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

  // The engine port is offered the lowest free entry other than the one just taken, so a read hit
  // taking another entry moves the offer to the entry under test.
  bit entry_offered;

  task automatic steer_offer(int k, line_t present);
    logic [7:0] t;
    if (entry_offered) return;
    t = engine_send(0, present, '0);
    wait_engine(t);
    wait_live(k, "entries after a read hit");
    entry_offered = 1;
  endtask

  // a snoop waits for the fill of an entry that has its GO, and takes effect before the install
  task automatic entry_snoop_waiting(int k, line_t present);
    line_t a;
    logic [7:0] t;
    logic [11:0] s;
    logic [2:0] op;
    logic [1:0] granted;
    longint go_cycle;
    int seen;
    a = fresh_empty();
    op = k[0] ? OP_SNP_DATA : OP_SNP_INV;
    granted = k[1] ? 2'd3 : 2'd2;
    steer_offer(k, present);
    seen = requests_of(a);
    t = engine_send(0, a, '0);
    wait_request(a, seen);
    expect_entry(a, k);
    entry_offered = 0;
    go_cycle = go_sent_cycle;
    release_grant(a, 1, granted);
    while (go_sent_cycle == go_cycle) step();
    step(10);
    s = snoop(op, a);
    step(60);
    if (host_pending[int'(s)].done) fail($sformatf("snoop of %s answered before its fill", hex_line(a)));
    release_grant(a, 0, 2'd0);
    expect_snoop(s, granted, lines[a].memory);
    if (host_pending[int'(s)].rsp_cycle <= fill_sent_cycle) fail("snoop waiting for its fill answered before it");
    wait_engine(t);
    wait_live(k, "entry after a snoop that waited for its fill");

    // the install carries the snoop's effect, cancelled or demoted
    expect_snoop(snoop(OP_SNP_CUR, a), k[0] ? 2'd1 : 2'd0, '0);
  endtask

  // a GO-error leaves a read with its fill and a write without effect
  task automatic entry_go_error(int k, line_t present);
    line_t a;
    line_t b;
    logic [7:0] t;
    int seen;
    a = fresh_empty();
    steer_offer(k, present);
    seen = requests_of(a);
    t = engine_send(0, a, '0);
    wait_request(a, seen);
    expect_entry(a, k);
    entry_offered = 0;
    release_grant(a, 1, 2'd0);
    release_grant(a, 0, 2'd0);
    wait_engine(t);
    if (engine_pending[int'(t)].status != 2'd0 || engine_pending[int'(t)].rsp_data != lines[a].memory)
      fail("engine read after a GO-error did not get its fill");
    wait_live(k, "entry after a GO-error on a read");
    expect_snoop(snoop(OP_SNP_CUR, a), 2'd0, '0);

    b = fresh_empty();
    steer_offer(k, present);
    seen = requests_of(b);
    t = engine_send(1, b, random_data());
    wait_request(b, seen);
    expect_entry(b, k);
    entry_offered = 0;
    release_grant(b, 1, 2'd0);
    wait_engine(t);
    wait_live(k, "entry after a GO-error on a write");
    expect_snoop(snoop(OP_SNP_CUR, b), 2'd0, '0);
  endtask

  // a refused owned install is written to memory with a snoop of its line waiting for the response
  task automatic entry_refused_install(int k, line_t dirty);
    line_t w;
    logic [7:0] t;
    logic [11:0] s;
    int seen;
    int n;
    w = fresh_line(int'(dirty[1:0]), int'(dirty[8:2]));
    steer_offer(k, dirty);
    seen = requests_of(w);
    t = engine_send(1, w, random_data());
    wait_request(w, seen);
    expect_entry(w, k);
    entry_offered = 0;
    memory_hold_b = 1;
    release_grant(w, 1, 2'd3);
    n = 0;
    while (memory_outstanding == 0) begin
      step();
      n++;
      if (n > 300) fail($sformatf("refused install of %s never reached the memory write port", hex_line(w)));
    end
    s = snoop(OP_SNP_INV, w);
    step(40);
    if (host_pending[int'(s)].done) fail($sformatf("snoop of %s answered before its refused install was written", hex_line(w)));
    memory_hold_b = 0;
    expect_snoop(s, 2'd0, '0);
    wait_engine(t);
    wait_live(k, "entry after its refused install was written");
    reg_expect(REG_STATUS, 32'h0, "STATUS after the write response of a refused install");
  endtask

  // snoops right behind the GO and fill of a read see the granted state, from the buffer or the bank
  task automatic entry_buffer_answer(int k, line_t present);
    for (int offset = 0; offset < 3; offset++) begin
      line_t a;
      logic [7:0] t;
      int seen;
      a = fresh_empty();
      steer_offer(k, present);
      seen = requests_of(a);
      t = engine_send(0, a, '0);
      wait_request(a, seen);
      expect_entry(a, k);
      entry_offered = 0;
      release_grant(a, 1, 2'd2);
      release_grant(a, 0, 2'd0);
      step(offset);
      expect_snoop(snoop(OP_SNP_CUR, a), 2'd2, '0);
      wait_engine(t);
      wait_live(k, "entry after a snoop behind its GO and fill");
    end
  endtask

  // Every tracker entry in turn meets the cases above. Held engine writes take the entries below the
  // one under test.
  task automatic coherence_every_entry();
    line_t dirty;
    line_t f;
    logic [7:0] t;
    logic [7:0] tags[$];
    int seen;
    wait_idle();
    dirty = fresh_empty();
    dirty_line(dirty, random_data());
    dirty_line(fresh_line(int'(dirty[1:0]), int'(dirty[8:2])), random_data());
    hold_grants();

    // a write that misses shows the entry on offer
    f = fresh_away();
    seen = requests_of(f);
    t = engine_send(1, f, random_data());
    wait_request(f, seen);
    entry_offered = entry_of(f) != 0;
    release_grant(f, 1, 2'd3);
    wait_engine(t);
    wait_live(0, "tracker before the sweep of every entry");

    for (int k = 0; k < tracker_entries; k++) begin
      retire();
      entry_snoop_waiting(k, dirty);
      entry_go_error(k, dirty);
      entry_refused_install(k, dirty);
      entry_buffer_answer(k, dirty);
      if (k < tracker_entries - 1) begin
        steer_offer(k, dirty);
        f = fresh_away();
        seen = requests_of(f);
        tags.push_back(engine_send(1, f, random_data()));
        wait_request(f, seen);
        expect_entry(f, k);
      end
    end
    free_grants();
    foreach (tags[i]) wait_engine(tags[i]);
    wait_idle();
    reg_expect(REG_TRK_LIVE, 0, "tracker after every entry was visited");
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

  // A fill for an own-without-data entry is dropped, also when it comes after the GO while the engine
  // write's line still waits for the buffer port behind a stream of fills. The write's set holds two
  // dirty lines, so an install of the fill would be refused and its line written to memory. Prefetches
  // hold the other entries, one of them frees entry 5, and a read hit moves the engine port's offer there.
  task automatic coherence_fill_for_write();
    localparam int ENTRY = 5;
    line_t fills[$];
    line_t present;
    line_t w;
    line_data_t vw;
    logic [7:0] t;
    host_grant_t g;
    int seen;
    wait_idle();
    present = fresh_empty();
    dirty_line(present, random_data());
    dirty_line(fresh_line(int'(present[1:0]), int'(present[8:2])), random_data());
    hold_grants();
    for (int i = 0; i < tracker_entries - 1; i++) begin
      line_t a;
      a = fresh_empty();
      seen = requests_of(a);
      void'(host_send(OP_PREFETCH, a, 0, '0));
      wait_request(a, seen);
      fills.push_back(a);
    end
    foreach (fills[i]) begin
      if (entry_of(fills[i]) == ENTRY) begin
        release_grant(fills[i], 1, 2'd2);
        release_grant(fills[i], 0, 2'd0);
        fills.delete(i);
        break;
      end
    end
    if (fills.size() != tracker_entries - 2) fail($sformatf("no prefetch took entry %0d", ENTRY));
    wait_live(tracker_entries - 2, "tracker after the prefetch in the entry under test completed");
    t = engine_send(0, present, '0);
    wait_engine(t);
    wait_live(tracker_entries - 2, "tracker after a read hit");

    // the write misses while the fills of every other prefetch stream in
    foreach (fills[i]) release_grant(fills[i], 0, 2'd0);
    w = fresh_line(int'(present[1:0]), int'(present[8:2]));
    vw = random_data();
    seen = requests_of(w);
    t = engine_send(1, w, vw);
    wait_request(w, seen);
    expect_entry(w, ENTRY);
    release_grant(w, 1, 2'd3);
    g.due = cycle;
    g.is_go = 0;
    g.cqid = 12'(ENTRY);
    g.state = 2'd0;
    g.addr = w;
    grant_queue.push_back(g);
    wait_engine(t);
    step(20);
    reg_expect(REG_STATUS, 32'h10, "STATUS after a fill for an own-without-data entry");
    reg_write(REG_STATUS, 32'h10);
    expect_snoop(snoop(OP_SNP_DATA, w), 2'd0, '0);
    free_grants();
    wait_idle();
    reg_expect(REG_TRK_LIVE, 0, "tracker after a fill for an own-without-data entry");
  endtask

  // response and install paths
  // A line alone in a set that the run has not used, so that its state after each step is exact.
  function automatic line_t unused_line(int bank);
    for (int set = 127; set >= 0; set--) begin
      line_t a;
      a = make_line(bank, set, 0);
      if (!set_lines.exists(set_key(a)) || set_lines[set_key(a)].size() == 0) begin
        a = fresh_line(bank, set);
        touch(a);
        return a;
      end
    end
    fail($sformatf("no unused set left in bank %0d", bank));
    return '0;
  endfunction

  task automatic expect_read(line_t a, line_data_t v, bit hit, string what);
    logic [7:0] t;
    int seen;
    seen = requests_of(a);
    t = engine_send(0, a, '0);
    wait_engine(t);
    if (engine_pending[int'(t)].rsp_data != v || engine_pending[int'(t)].status != 2'd0)
      fail($sformatf("%s: engine read tag %0d of %s returned wrong data or status %0d", what, t, hex_line(a),
                     engine_pending[int'(t)].status));
    if (hit && requests_of(a) != seen) fail($sformatf("%s: engine read of %s missed, its install was lost", what, hex_line(a)));
  endtask

  // an owned and a clean install into each bank, each read back from the bank
  task automatic paths_install_every_bank();
    host_grant_state_rd = 2;
    host_go_delay_min = 16;
    host_go_delay_max = 16;
    host_fill_delay = 0;
    for (int bank = 0; bank < 4; bank++) begin
      line_t w;
      line_t p;
      line_data_t vw;
      logic [7:0] t;
      string what;
      what = $sformatf("install into bank %0d", bank);
      w = unused_line(bank);
      p = unused_line(bank);
      vw = random_data();
      t = engine_send(1, w, vw);
      void'(host_send(OP_PREFETCH, p, 0, '0));
      wait_engine(t);
      wait_idle();
      if (requests_of(w) != 1 || requests_of(p) != 1)
        fail($sformatf("%s: %0d and %0d upgrades for a write and a prefetch", what, requests_of(w), requests_of(p)));
      expect_read(w, vw, 1, what);
      expect_read(p, lines[p].memory, 1, what);
      expect_snoop(snoop(OP_SNP_DATA, w), 2'd3, vw);
      expect_snoop(snoop(OP_SNP_CUR, p), 2'd2, '0);
      wait_idle();
      retire();
    end
    host_go_delay_min = 8;
    host_go_delay_max = 64;
    host_fill_delay = -1;
  endtask

  // Four snoops that forward M lines from every bank are sent in consecutive cycles, in an order that
  // changes per round, beside a decline, an engine read hit, an engine write's miss and a fill for an
  // engine read. The forwards take turns on the d2h channel, so both banks of a pair hold lines on
  // their pins together while other lines pass on the shared bus, and the fill meets the bank's read
  // data at the engine port.
  task automatic paths_pair_burst();
    int orders[4][4] = '{'{0, 1, 2, 3}, '{1, 0, 3, 2}, '{2, 3, 0, 1}, '{3, 2, 1, 0}};
    int spread;
    spread = 0;
    host_grant_state_rd = 2;
    host_go_delay_min = 16;
    host_go_delay_max = 16;
    host_fill_delay = 0;
    for (int round = 0; round < 16; round++) begin
      int order[4];
      int offset;
      line_t m[4];
      line_data_t v[4];
      logic [11:0] u[4];
      line_t full_a;
      line_t full_b;
      line_t declined;
      line_t hit;
      line_t written;
      line_t filled;
      line_data_t vh;
      line_data_t vw;
      logic [11:0] ux;
      logic [7:0] th;
      logic [7:0] tw;
      logic [7:0] tf;
      int seen;
      string what;
      order = orders[round % 4];
      offset = round / 2;
      what = $sformatf("pair burst round %0d", round);

      // lines in place
      for (int b = 0; b < 4; b++) begin
        m[b] = unused_line(b);
        v[b] = random_data();
        expect_stash(stash(m[b], 1, v[b]), 2'd0);
      end
      full_a = unused_line(order[1]);
      full_b = fresh_line(order[1], int'(full_a[8:2]));
      declined = fresh_line(order[1], int'(full_a[8:2]));
      expect_stash(stash(full_a, 1, random_data()), 2'd0);
      expect_stash(stash(full_b, 1, random_data()), 2'd0);
      hit = unused_line(order[0]);
      vh = random_data();
      expect_stash(stash(hit, 0, vh), 2'd0);
      written = unused_line(order[2]);
      vw = random_data();
      filled = unused_line(order[3]);
      wait_idle();
      retire();

      // The fill reaches the pins 16 cycles after its request, and the burst's snoops reach the banks'
      // responses about seven cycles after theirs, so the offset slides the fill across the burst.
      seen = requests_of(filled);
      tf = engine_send(0, filled, '0);
      wait_request(filled, seen);
      step(4 + offset);
      th = engine_send(0, hit, '0);
      tw = engine_send(1, written, vw);
      step(3);
      for (int k = 0; k < 4; k++) u[k] = snoop(OP_SNP_DATA, m[order[k]]);
      ux = stash(declined, 0, random_data());

      for (int k = 0; k < 4; k++) expect_snoop(u[k], 2'd3, v[order[k]]);

      // the forwards take turns on the d2h channel, so the later banks hold theirs meanwhile
      if (host_pending[int'(u[3])].data_cycle - host_pending[int'(u[0])].data_cycle > 20)
        fail($sformatf("%s: the four forwards left over %0d cycles, so their banks did not hold them together", what,
                       host_pending[int'(u[3])].data_cycle - host_pending[int'(u[0])].data_cycle));
      spread += int'(host_pending[int'(u[3])].data_cycle - host_pending[int'(u[0])].data_cycle);
      expect_stash(ux, 2'd1);
      wait_engine(th);
      wait_engine(tf);
      wait_engine(tw);
      if (engine_pending[int'(th)].rsp_data != vh) fail($sformatf("%s: engine read hit tag %0d returned wrong data", what, th));
      if (engine_pending[int'(tf)].rsp_data != lines[filled].memory) fail($sformatf("%s: engine read tag %0d returned wrong fill", what, tf));
      wait_idle();
      expect_snoop(snoop(OP_SNP_DATA, written), 2'd3, vw);
      wait_idle();
      retire();
    end
    $display("pair bursts: four forwards over %0d cycles on average", spread / 16);
    host_go_delay_min = 8;
    host_go_delay_max = 64;
    host_fill_delay = -1;
  endtask

  // a set of two dirty lines in an unused set, and a third line of it that the set will decline
  function automatic line_t declining_set(int bank);
    line_t a;
    a = unused_line(bank);
    void'(stash(a, 1, random_data()));
    void'(stash(fresh_line(bank, int'(a[8:2])), 1, random_data()));
    return fresh_line(bank, int'(a[8:2]));
  endfunction

  task automatic wait_memory_write(string what);
    int n;
    n = 0;
    while (memory_outstanding == 0) begin
      step();
      n++;
      if (n > 200) fail($sformatf("%s: declined line never reached the memory write port", what));
    end
  endtask

  // An upgrade that finds csp_host_tx's queue empty may go straight to the pins. It must still wait
  // for a request credit, for the B of a memory write of its line, also of one whose line enters the
  // write table in the cycle it is taken, and it must not pass an upgrade held in the queue.
  task automatic paths_upgrade_direct();
    line_t x;
    line_t y;
    line_data_t vx;
    logic [11:0] u;
    logic [7:0] t;
    logic [7:0] ty;
    longint prior;
    string what;
    host_grant_state_rd = 2;
    host_go_delay_min = 16;
    host_go_delay_max = 16;
    host_fill_delay = 0;

    // a read's upgrade into an empty queue while its line's declined write waits for its B
    what = "upgrade into an empty queue beside a write in flight";
    x = declining_set(0);
    wait_idle();
    memory_hold_b = 1;
    vx = random_data();
    u = stash(x, 1, vx);
    expect_stash(u, 2'd1);
    wait_memory_write(what);
    prior = d2h_requests;
    t = engine_send(0, x, '0);
    step(120);
    if (d2h_requests != prior) fail($sformatf("%s: %0d upgrades sent before the B", what, d2h_requests - prior));
    memory_hold_b = 0;
    wait_engine(t);
    if (engine_pending[int'(t)].rsp_data != vx) fail($sformatf("%s: engine read returned an older line", what));
    wait_idle();
    retire();

    // a held upgrade, then another that finds the place behind it empty, and nothing leaves before the B
    what = "upgrade behind a held one";
    x = declining_set(1);
    wait_idle();
    memory_hold_b = 1;
    vx = random_data();
    expect_stash(stash(x, 1, vx), 2'd1);
    wait_memory_write(what);
    prior = d2h_requests;
    t = engine_send(0, x, '0);
    step(40);
    y = unused_line(2);
    ty = engine_send(1, y, random_data());
    step(80);
    if (d2h_requests != prior) fail($sformatf("%s: %0d upgrades passed the one held for its line's write", what, d2h_requests - prior));
    memory_hold_b = 0;
    wait_engine(t);
    wait_engine(ty);
    if (engine_pending[int'(t)].rsp_data != vx) fail($sformatf("%s: engine read returned an older line", what));
    wait_idle();
    retire();

    // The head sends on a returned credit while the next upgrade reaches csp_host_tx. The credit comes
    // back one cycle later in each round, and each round's upgrade then waits in the head for the next.
    what = "upgrade beside the head sending on a returned credit";
    wait_idle();
    drain_request_credits();
    x = unused_line(0);
    t = engine_send(1, x, random_data());
    step(40);
    for (int delay = 9; delay < 17; delay++) begin
      prior = d2h_requests;
      y = unused_line(1 + delay % 3);
      ty = engine_send(1, y, random_data());
      while (engine_pending[int'(ty)].sent < 0) step();
      step(delay);
      return_request_credit();
      step(30);
      if (d2h_requests != prior + 1 || requests_of(x) != 1 || requests_of(y) != 0)
        fail($sformatf("%s, %0d cycles after the engine write: %0d requests, %0d of the head's line and %0d of the new one",
                       what, delay, d2h_requests - prior, requests_of(x), requests_of(y)));
      x = y;
    end
    return_request_credit();
    step(20);
    if (requests_of(x) != 1) fail($sformatf("%s: the last upgrade not sent on a returned credit", what));
    finish_drained();
    wait_idle();
    retire();

    // no request credit
    what = "upgrade into an empty queue without a request credit";
    wait_idle();
    drain_request_credits();
    prior = d2h_requests;
    y = unused_line(3);
    ty = engine_send(1, y, random_data());
    step(80);
    if (d2h_requests != prior) fail($sformatf("%s: %0d upgrades sent", what, d2h_requests - prior));
    return_request_credit();
    step(20);
    if (d2h_requests != prior + 1) fail($sformatf("%s: %0d upgrades sent on one returned credit", what, d2h_requests - prior));
    finish_drained();
    wait_engine(ty);
    wait_idle();
    host_go_delay_min = 8;
    host_go_delay_max = 64;
    host_fill_delay = -1;
  endtask

  // A read and a dirty stash of its line, which the set declines, reach the bank a few cycles apart,
  // the read first at the small offsets, so the decline's line goes to memory about when the read's
  // upgrade reaches csp_host_tx. The host model refuses a read-shared while the line's newest data is
  // not in memory.
  task automatic paths_upgrade_beside_decline();
    line_t x;
    line_data_t vx;
    logic [11:0] u;
    logic [7:0] t;
    string what;
    host_grant_state_rd = 2;
    host_go_delay_min = 16;
    host_go_delay_max = 16;
    host_fill_delay = 0;
    for (int offset = 0; offset < 10; offset++) begin
      what = $sformatf("read ahead of a declined stash, offset %0d", offset);
      x = declining_set(offset % 4);
      wait_idle();
      t = engine_send(0, x, '0);
      while (engine_pending[int'(t)].sent < 0) step();
      step(offset);
      vx = random_data();
      u = stash(x, 1, vx);
      wait_host(u);
      wait_engine(t);
      if (host_pending[int'(u)].rsp_opcode != 2'd1) fail($sformatf("%s: stash not declined", what));
      if (engine_pending[int'(t)].rsp_data != vx && engine_pending[int'(t)].rsp_data != initial_value(x))
        fail($sformatf("%s: engine read returned neither line", what));
      wait_idle();
      retire();
    end
    host_go_delay_min = 8;
    host_go_delay_max = 64;
    host_fill_delay = -1;
  endtask

  // The coherence run leaves few sets unused, so the cases below empty a set of their own with
  // invalidating snoops and use its lines again in every round. A refused line stays out of its set of
  // two dirty lines, and each case invalidates its other lines at the end of a round.
  task automatic emptied_set(int bank, int set, output line_t a);
    line_t members[$];
    wait_idle();
    members = set_lines[set_key(make_line(bank, set, 0))];
    foreach (members[i]) begin
      while (host_queue.size() >= 4) step();
      void'(snoop(OP_SNP_INV, members[i]));
    end
    wait_idle();
    retire();
    a = fresh_line(bank, set);
    touch(a);
  endtask

  line_t refused_lines[int];

  task automatic refused_line(int bank, output line_t a);
    if (!refused_lines.exists(bank)) begin
      emptied_set(bank, 10, a);
      void'(stash(a, 1, random_data()));
      void'(stash(fresh_line(bank, 10), 1, random_data()));
      refused_lines[bank] = fresh_line(bank, 10);
      touch(refused_lines[bank]);
      wait_idle();
    end
    a = refused_lines[bank];
  endtask

  // A refused owned install and an owned install of another entry of the same bank are in flight
  // together, the refused one granted first. The refusal must send only its own entry to the memory
  // write, and the other entry must take its own result.
  task automatic paths_install_beside_refusal();
    host_fill_delay = 0;
    for (int offset = 0; offset < 4; offset++) begin
      line_t r;
      line_t w;
      line_data_t vr;
      line_data_t vw;
      logic [7:0] tr;
      logic [7:0] tw;
      int seen_r;
      int seen_w;
      string what;
      what = $sformatf("install beside a refused install, offset %0d", offset);
      refused_line(offset, r);
      emptied_set(offset, 11, w);
      vr = random_data();
      vw = random_data();
      wait_idle();
      hold_grants();
      seen_r = requests_of(r);
      seen_w = requests_of(w);
      tr = engine_send(1, r, vr);
      tw = engine_send(1, w, vw);
      wait_request(r, seen_r);
      wait_request(w, seen_w);
      release_grant(r, 1, 2'd3);
      release_grant(w, 1, 2'd3, offset);
      wait_engine(tr);
      wait_engine(tw);
      free_grants();
      wait_idle();
      if (lines[r].memory != vr) fail($sformatf("%s: the refused line was not written to memory", what));
      expect_snoop(snoop(OP_SNP_INV, w), 2'd3, vw);
      wait_idle();
      retire();
    end
    host_fill_delay = -1;
  endtask

  // An engine write granted I reports without an install, as soon as its GO arrives. The GO is moved
  // against the install result of another write in a lower entry, so that at one offset both
  // completions want the report in the same cycle. Each write must be answered once.
  task automatic paths_report_beside_go_error();
    line_t first;
    line_t second;
    emptied_set(2, 12, first);
    emptied_set(3, 12, second);
    for (int offset = 0; offset < 20; offset++) begin
      line_t low;
      line_t high;
      line_data_t v;
      logic [7:0] t_low;
      logic [7:0] t_high;
      int seen_low;
      int seen_high;
      string what;
      what = $sformatf("write granted I beside a write's install result, offset %0d", offset);
      low = first;
      high = second;
      wait_idle();
      hold_grants();
      seen_low = requests_of(low);
      seen_high = requests_of(high);
      t_low = engine_send(1, low, random_data());
      t_high = engine_send(1, high, random_data());
      wait_request(low, seen_low);
      wait_request(high, seen_high);

      // the first entry wins the report port, so the error goes to the higher one
      if (entry_of(low) > entry_of(high)) begin
        logic [7:0] t;
        low = second;
        high = first;
        t = t_low;
        t_low = t_high;
        t_high = t;
      end
      v = engine_pending[int'(t_low)].data;
      release_grant(low, 1, 2'd3);
      release_grant(high, 1, 2'd0, offset);
      wait_engine(t_low);
      wait_engine(t_high);
      free_grants();
      wait_idle();
      wait_live(0, what);
      expect_snoop(snoop(OP_SNP_INV, low), 2'd3, v);
      expect_snoop(snoop(OP_SNP_CUR, high), 2'd0, '0);
      wait_idle();
      retire();
    end
  endtask

  // A snoop reaches the line's bank in the cycle before the line's install is first offered, at one of
  // the offsets. The install must carry the snoop's effect, so the line is absent after an invalidation
  // and S after a data snoop.
  task automatic paths_install_behind_snoop();
    line_t a;
    emptied_set(1, 12, a);
    for (int offset = 0; offset < 8; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        line_data_t v;
        logic [7:0] t;
        logic [11:0] s;
        logic [11:0] u;
        int seen;
        string what;
        what = $sformatf("%s snoop beside an install, offset %0d", kind == 0 ? "invalidating" : "data", offset);
        v = random_data();
        wait_idle();
        hold_grants();
        seen = requests_of(a);
        t = engine_send(1, a, v);
        wait_request(a, seen);
        release_grant(a, 1, 2'd3);
        step(offset);
        s = snoop(kind == 0 ? OP_SNP_INV : OP_SNP_DATA, a);
        expect_snoop(s, 2'd3, v);
        free_grants();
        wait_engine(t);
        wait_idle();
        u = snoop(OP_SNP_CUR, a);
        wait_host(u);
        if (host_pending[int'(u)].rsp_state != (kind == 0 ? 2'd0 : 2'd1))
          fail($sformatf("%s: the line is %0d after the snoop, so its install missed the snoop's effect", what,
                         host_pending[int'(u)].rsp_state));
        if (kind == 1) expect_snoop(snoop(OP_SNP_INV, a), 2'd1, '0);
        wait_idle();
        retire();
      end
    end
  endtask

  // An engine write of X into a set of two dirty lines has its install refused, so X goes to memory. A
  // prefetch of X reaches the bank just ahead of the install, misses, and finds the write's entry freed
  // at the install's grant, so its read-shared reaches csp_host_tx's empty queue about when the refused
  // line wins the shared bus. The read-shared must not reach the pins before the write's B.
  task automatic prefetch_beside_refusal(int offset, string what);
    line_t x;
    line_data_t vx;
    logic [7:0] t;
    int seen;
    int n;
    refused_line(offset % 4, x);
    vx = random_data();
    wait_idle();
    hold_grants();
    seen = requests_of(x);
    t = engine_send(1, x, vx);
    wait_request(x, seen);
    release_grant(x, 1, 2'd3, offset);
    void'(host_send(OP_PREFETCH, x, 0, '0));
    n = 0;
    while (!engine_pending[int'(t)].done) begin
      step();
      n++;
      if (requests_of(x) > seen + 1 && lines[x].memory != vx)
        fail($sformatf("%s: read-shared for %s sent before the B of its refused install", what, hex_line(x)));
      if (n > 3000) fail($sformatf("%s: engine write tag %0d unanswered", what, t));
    end
    free_grants();
    wait_idle();
    if (lines[x].memory != vx) fail($sformatf("%s: the refused line was not written to memory", what));
    retire();
  endtask

  // The GO is sent one cycle later in the second round, when the read-shared is taken in the cycle in
  // which the refused line enters the memory write table.
  task automatic paths_upgrade_entering_write();
    host_fill_delay = 0;
    for (int offset = 0; offset < 2; offset++)
      prefetch_beside_refusal(offset, $sformatf("read-shared beside a refused line entering the write table, offset %0d", offset));
    host_fill_delay = -1;
  endtask

  // From two cycles late on, the read-shared is taken as the refused line is granted the shared bus, or
  // the prefetch's lookup falls behind the install.
  task automatic paths_upgrade_beside_refusal();
    host_fill_delay = 0;
    for (int offset = 2; offset < 8; offset++)
      prefetch_beside_refusal(offset, $sformatf("read-shared beside a refused install, offset %0d", offset));
    host_fill_delay = -1;
  endtask

  // The refused install's result waits for room in the memory write table, which sixteen declined
  // stashes fill while their B is held. Two engine reads that hit in another bank then take the
  // install's tracker entry again and are answered on the tracker's response port before that result.
  // The prefetch's read-shared must still wait for the B of the refused line.
  task automatic paths_upgrade_beside_reused_entry();
    int sent;
    host_fill_delay = 0;
    sent = 0;
    for (int offset = 2; offset < 8; offset++) begin
      line_t x;
      line_t h;
      line_data_t vx;
      logic [11:0] declines[$];
      logic [7:0] t;
      int seen;
      int n;
      string what;
      what = $sformatf("read-shared beside a refused install whose entry is taken again, offset %0d", offset);
      refused_line(offset % 4, x);
      emptied_set((offset + 1) % 4, 12, h);
      expect_stash(stash(h, 0, random_data()), 2'd0);
      wait_idle();
      memory_hold_b = 1;
      for (int k = 0; k < 16; k++) declines.push_back(stash(fresh_line(offset % 4, 10), 1, random_data()));
      foreach (declines[i]) expect_stash(declines[i], 2'd1);
      n = 0;
      while (memory_outstanding < 16) begin
        step();
        n++;
        if (n > 400) fail($sformatf("%s: the memory write table did not fill", what));
      end
      vx = random_data();
      hold_grants();
      seen = requests_of(x);
      t = engine_send(1, x, vx);
      wait_request(x, seen);
      release_grant(x, 1, 2'd3, offset);
      void'(host_send(OP_PREFETCH, x, 0, '0));
      step(offset + 20);
      for (int k = 0; k < 2; k++) begin
        logic [7:0] th;
        th = engine_send(0, h, '0);
        wait_engine(th);
      end
      step(100);
      if (requests_of(x) > seen + 1) fail($sformatf("%s: read-shared for %s sent before the B of its refused install", what, hex_line(x)));
      memory_hold_b = 0;
      n = 0;
      while (!engine_pending[int'(t)].done) begin
        step();
        n++;
        if (requests_of(x) > seen + 1 && lines[x].memory != vx)
          fail($sformatf("%s: read-shared for %s sent before the B of its refused install", what, hex_line(x)));
        if (n > 3000) fail($sformatf("%s: engine write tag %0d unanswered", what, t));
      end
      free_grants();
      wait_idle();
      if (requests_of(x) > seen + 1) sent++;
      if (lines[x].memory != vx) fail($sformatf("%s: the refused line was not written to memory", what));
      retire();
    end
    $display("reused entry: the prefetch sent a read-shared in %0d of 6 rounds", sent);
    host_fill_delay = -1;
  endtask

  // A data snoop sent with the GO leaves the write's install owned but S, and the bank refuses it, so
  // the line goes to memory once more after the snoop's forward. A prefetch of the line goes 0 to 7
  // cycles ahead of the GO, as in upgrade_beside_refusal. Its read-shared must wait for the B of the
  // refused line.
  task automatic paths_upgrade_beside_demoted_refusal();
    int sent;
    host_fill_delay = 0;
    sent = 0;
    for (int offset = 0; offset < 8; offset++) begin
      line_t x;
      line_data_t vx;
      logic [7:0] t;
      logic [11:0] s;
      longint start;
      int seen;
      int n;
      string what;
      what = $sformatf("read-shared beside a refused install demoted to S, offset %0d", offset);
      refused_line(offset % 4, x);
      vx = random_data();
      wait_idle();
      hold_grants();
      seen = requests_of(x);
      t = engine_send(1, x, vx);
      wait_request(x, seen);
      start = cycle;
      void'(host_send(OP_PREFETCH, x, 0, '0));
      step(offset);
      release_grant(x, 1, 2'd3);
      s = snoop(OP_SNP_DATA, x);
      n = 0;
      while (!engine_pending[int'(t)].done) begin
        step();
        n++;
        if (requests_of(x) > seen + 1 && !(commit_cycle.exists(x) && commit_cycle[x] > start))
          fail($sformatf("%s: read-shared for %s sent before the B of its refused install", what, hex_line(x)));
        if (n > 3000) fail($sformatf("%s: engine write tag %0d unanswered", what, t));
      end
      expect_snoop(s, 2'd3, vx);
      free_grants();
      wait_idle();
      if (requests_of(x) > seen + 1) sent++;
      if (lines[x].memory != vx) fail($sformatf("%s: the refused line was not written to memory", what));
      retire();
    end
    $display("demoted refusal: the prefetch sent a read-shared in %0d of 8 rounds", sent);
    host_fill_delay = -1;
  endtask

  // Owned installs of sixteen lines of bank 1 that share the set bits [2:0] with an engine read, whose
  // GOs are released three cycles apart, so that one of them has no result in almost every cycle of
  // the stream. The read's read-shared may wait for the stream but must leave within 40 cycles of the
  // last write's answer.
  task automatic paths_upgrade_beside_install_stream();
    line_t writes[$];
    logic [7:0] tags[$];
    line_t r;
    logic [7:0] tr;
    longint first_go;
    longint read_cycle;
    longint last_done;
    int seen;
    int n;
    host_fill_delay = 0;
    wait_idle();
    hold_grants();
    for (int k = 0; k < 16; k++) begin
      line_t w;
      w = fresh_line(1, 8 * k + 5);
      writes.push_back(w);
      seen = requests_of(w);
      tags.push_back(engine_send(1, w, random_data()));
      wait_request(w, seen);
    end
    r = fresh_line(1, 8 * 15 + 5);
    seen = requests_of(r);
    first_go = cycle;
    foreach (writes[k]) release_grant(writes[k], 1, 2'd3, 3 * k);
    step(8);
    tr = engine_send(0, r, '0);
    read_cycle = -1;
    n = 0;
    while (read_cycle < 0 && n < 3000) begin
      step();
      n++;
      if (requests_of(r) != seen) read_cycle = lines[r].last_change;
    end
    foreach (tags[k]) wait_engine(tags[k]);
    last_done = 0;
    foreach (tags[k]) if (engine_pending[int'(tags[k])].rsp_cycle > last_done) last_done = engine_pending[int'(tags[k])].rsp_cycle;
    if (read_cycle < 0 || read_cycle > last_done + 40)
      fail($sformatf("install stream: read-shared at %0d, 40 cycles or more after the last write was answered at %0d",
                     read_cycle, last_done));
    $display("install stream: 16 GOs over %0d cycles, read-shared %0d cycles after the engine read, %0d after the first GO, last write answered %0d after the first GO",
             3 * 15, read_cycle - engine_pending[int'(tr)].sent, read_cycle - first_go, last_done - first_go);
    free_grants();
    wait_engine(tr);
    wait_idle();
    retire();
    host_fill_delay = -1;
  endtask

  // A read's upgrade and a dirty stash of its line, which the set declines, with the stash sent one
  // cycle later in each round, so that the upgrade reaches csp_host_tx before, with and after the
  // stash's flit. The declined line's B is held. A read-shared on the pins two or more cycles after
  // the stash must wait for that B. One on the pins in the stash's cycle or the next crosses the
  // stash, and the host model answers it with GO-error and the memory line.
  task automatic paths_upgrade_crossing_stash();
    int crossed;
    int held;
    host_grant_state_rd = 2;
    host_go_delay_min = 16;
    host_go_delay_max = 16;
    host_fill_delay = 0;
    host_stash_during_upgrade = 1;
    crossed = 0;
    held = 0;
    for (int offset = 0; offset < 24; offset++) begin
      line_t x;
      line_data_t vx;
      logic [11:0] u;
      logic [7:0] t;
      longint stash_cycle;
      longint read_cycle;
      int seen;
      int n;
      string what;
      what = $sformatf("read-shared beside a declined stash of its line, offset %0d", offset);
      x = declining_set(offset % 4);
      wait_idle();
      memory_hold_b = 1;
      seen = requests_of(x);
      t = engine_send(0, x, '0);
      while (engine_pending[int'(t)].sent < 0) step();
      step(offset);
      vx = random_data();
      u = stash(x, 1, vx);
      read_cycle = -1;
      n = 0;
      while (n < 150) begin
        step();
        n++;
        if (read_cycle < 0 && requests_of(x) != seen) read_cycle = lines[x].last_change;
      end
      stash_cycle = host_pending[int'(u)].sent;
      if (!host_pending[int'(u)].done || host_pending[int'(u)].rsp_opcode != 2'd1) fail($sformatf("%s: stash not declined", what));
      if (memory_outstanding == 0) fail($sformatf("%s: declined line never reached the memory write port", what));
      if (read_cycle >= 0 && read_cycle >= stash_cycle + 2)
        fail($sformatf("%s: read-shared on the pins %0d cycles after the stash, before the B of its write", what,
                       read_cycle - stash_cycle));
      if (read_cycle >= stash_cycle) crossed++;
      if (read_cycle < 0) held++;
      memory_hold_b = 0;
      wait_engine(t);
      if (engine_pending[int'(t)].rsp_data != vx && engine_pending[int'(t)].rsp_data != initial_value(x))
        fail($sformatf("%s: engine read returned neither line", what));
      wait_idle();
      retire();
    end
    $display("upgrade crossing: %0d of 24 read-shareds crossed their stash, %0d waited for the B", crossed, held);
    host_stash_during_upgrade = 0;
    host_go_delay_min = 8;
    host_go_delay_max = 64;
    host_fill_delay = -1;
  endtask

  // The read-shared of a line waits at csp_host_tx's head for a request credit, and a dirty stash of
  // the line, which the set declines, is sent in a fixed cycle while the credit returns one cycle
  // later in each round. The declined line's B is held. The head must wait for it unless it left for
  // the pins in the stash's cycle or the next, which crosses the stash, as in upgrade_crossing_stash.
  task automatic paths_upgrade_head_beside_stash();
    int crossed;
    int held;
    host_stash_during_upgrade = 1;
    crossed = 0;
    held = 0;
    for (int credit = 0; credit < 10; credit++) begin
      line_t x;
      line_data_t vx;
      logic [11:0] u;
      logic [7:0] t;
      longint stash_cycle;
      longint read_cycle;
      int seen;
      string what;
      what = $sformatf("read-shared at the head beside a declined stash of its line, credit at %0d", credit);
      x = declining_set(credit % 4);
      wait_idle();
      drain_request_credits();
      host_grant_state_rd = 2;
      host_go_delay_min = 16;
      host_go_delay_max = 16;
      host_fill_delay = 0;
      memory_hold_b = 1;
      seen = requests_of(x);
      t = engine_send(0, x, '0);
      step(60);
      if (requests_of(x) != seen) fail($sformatf("%s: read-shared sent without a request credit", what));
      vx = random_data();
      read_cycle = -1;
      for (int c = 0; c < 160; c++) begin
        if (c == 4) u = stash(x, 1, vx);
        if (c == credit) return_request_credit();
        else step();
        if (read_cycle < 0 && requests_of(x) != seen) read_cycle = lines[x].last_change;
      end
      stash_cycle = host_pending[int'(u)].sent;
      if (!host_pending[int'(u)].done || host_pending[int'(u)].rsp_opcode != 2'd1) fail($sformatf("%s: stash not declined", what));
      if (read_cycle >= 0 && read_cycle >= stash_cycle + 2)
        fail($sformatf("%s: read-shared on the pins %0d cycles after the stash, before the B of its write", what,
                       read_cycle - stash_cycle));
      if (read_cycle >= stash_cycle) crossed++;
      if (read_cycle < 0) held++;
      memory_hold_b = 0;
      finish_drained();
      wait_engine(t);
      if (engine_pending[int'(t)].rsp_data != vx && engine_pending[int'(t)].rsp_data != initial_value(x))
        fail($sformatf("%s: engine read returned neither line", what));
      wait_idle();
      retire();
    end
    $display("head beside stash: %0d of 10 read-shareds crossed their stash, %0d waited for the B", crossed, held);
    host_stash_during_upgrade = 0;
    host_go_delay_min = 8;
    host_go_delay_max = 64;
    host_fill_delay = -1;
  endtask

  // Clean stashes to lines of bank 1 that share the set bits [2:0] of an engine write and an engine
  // read, which both miss, so one stash counter stays busy. The own-without-data must leave during the
  // stream. The read-shared may wait for the stream, since its counter does not tell the lines apart,
  // but must leave soon after the last stash is answered.
  task automatic paths_upgrade_beside_stash_stream();
    line_t w;
    line_t r;
    logic [11:0] us[$];
    logic [7:0] tw;
    logic [7:0] tr;
    longint own_cycle;
    longint read_cycle;
    longint last_sent;
    longint last_answer;
    int seen_w;
    int seen_r;
    int n;
    host_grant_state_rd = 2;
    host_go_delay_min = 16;
    host_go_delay_max = 16;
    host_fill_delay = 0;
    wait_idle();
    w = fresh_line(1, 8 * 1 + 5);
    r = fresh_line(1, 8 * 2 + 5);
    seen_w = requests_of(w);
    seen_r = requests_of(r);
    for (int k = 0; k < 64; k++) us.push_back(stash(fresh_line(1, 8 * (3 + k % 13) + 5), 0, random_data()));
    step(30);
    tw = engine_send(1, w, random_data());
    step(4);
    tr = engine_send(0, r, '0);
    own_cycle = -1;
    read_cycle = -1;
    n = 0;
    while (read_cycle < 0 && n < 3000) begin
      step();
      n++;
      if (own_cycle < 0 && requests_of(w) != seen_w) own_cycle = lines[w].last_change;
      if (read_cycle < 0 && requests_of(r) != seen_r) read_cycle = lines[r].last_change;
    end
    foreach (us[i]) wait_host(us[i]);
    last_sent = host_pending[int'(us[us.size() - 1])].sent;
    last_answer = host_pending[int'(us[us.size() - 1])].rsp_cycle;
    if (own_cycle < 0 || own_cycle > last_sent)
      fail($sformatf("stash stream: own-without-data of the stream's set bits waited for the stream (at %0d, last stash sent at %0d)",
                     own_cycle, last_sent));
    if (read_cycle < 0 || read_cycle > last_answer + 40)
      fail($sformatf("stash stream: read-shared at %0d, 40 cycles or more after the last stash was answered at %0d",
                     read_cycle, last_answer));
    $display("stash stream: %0d stashes sent over %0d cycles, read-shared %0d cycles after the engine read, %0d after the last answer",
             us.size(), last_sent - host_pending[int'(us[0])].sent, read_cycle - engine_pending[int'(tr)].sent,
             read_cycle - last_answer);
    wait_engine(tw);
    wait_engine(tr);
    wait_idle();
    retire();
    host_go_delay_min = 8;
    host_go_delay_max = 64;
    host_fill_delay = -1;
  endtask

  // A read and a dirty stash of its line that the set accepts, with the stash one cycle later in each
  // round. A read-shared that leaves after the stash is answered with GO-error and the memory line, so
  // the read returns the line from before the stash and the bank keeps the stash's line.
  task automatic paths_upgrade_beside_accept();
    int earlier;
    int crossed;
    int ahead;
    int later;
    host_grant_state_rd = 2;
    host_go_delay_min = 16;
    host_go_delay_max = 16;
    host_fill_delay = 0;
    earlier = 0;
    crossed = 0;
    ahead = 0;
    later = 0;
    for (int offset = 3; offset < 13; offset++) begin
      line_t x;
      line_data_t vx;
      logic [11:0] u;
      logic [7:0] t;
      longint read_cycle;
      int seen;
      int n;
      string what;
      what = $sformatf("read-shared beside an accepted stash of its line, offset %0d", offset);
      x = unused_line(offset % 4);
      wait_idle();
      seen = requests_of(x);
      t = engine_send(0, x, '0);
      while (engine_pending[int'(t)].sent < 0) step();
      step(offset);
      vx = random_data();
      u = stash(x, 1, vx);
      read_cycle = -1;
      n = 0;
      while (!engine_pending[int'(t)].done || !host_pending[int'(u)].done) begin
        step();
        n++;
        if (read_cycle < 0 && requests_of(x) != seen) read_cycle = lines[x].last_change;
        if (n > 3000) fail($sformatf("%s: engine read or stash unanswered", what));
      end
      if (host_pending[int'(u)].rsp_opcode != 2'd0) fail($sformatf("%s: stash not accepted", what));
      if (read_cycle < 0) fail($sformatf("%s: the read sent no read-shared", what));
      if (engine_pending[int'(t)].rsp_data != initial_value(x))
        fail($sformatf("%s: engine read did not return the line from before the stash", what));
      if (read_cycle < host_pending[int'(u)].sent) earlier++;
      else if (read_cycle < host_pending[int'(u)].sent + 2) crossed++;
      else if (read_cycle < host_pending[int'(u)].rsp_cycle) ahead++;
      else later++;
      wait_idle();
      expect_snoop(snoop(OP_SNP_DATA, x), 2'd3, vx);
      wait_idle();
      retire();
    end
    $display("beside accept: of 10 read-shareds %0d left before the stash, %0d crossed it, %0d left ahead of its accept and %0d with or after it",
             earlier, crossed, ahead, later);
    host_go_delay_min = 8;
    host_go_delay_max = 64;
    host_fill_delay = -1;
  endtask

  // A second fill for a read-shared entry that has its fill, 1 to 8 cycles after the first and with
  // another line, must be dropped as a protocol error. The entry installs the first fill's line, so a
  // later engine read hits and returns it.
  task automatic paths_second_fill();
    host_grant_state_rd = 2;
    for (int spacing = 1; spacing <= 8; spacing++) begin
      line_t x;
      line_data_t first;
      line_data_t second;
      host_grant_t g;
      logic [7:0] t;
      int seen;
      int n;
      string what;
      what = $sformatf("second fill %0d cycles after the first", spacing);
      emptied_set(spacing % 4, 53, x);
      hold_grants();
      seen = requests_of(x);
      t = engine_send(0, x, '0);
      wait_request(x, seen);
      first = lines[x].memory;
      second = random_data();
      release_grant(x, 0, 2'd0);
      g.due = cycle + spacing;
      g.is_go = 0;
      g.cqid = 12'(entry_of(x));
      g.state = 2'd0;
      g.addr = x;
      g.stray = 1;
      g.stray_data = second;
      grant_queue.push_back(g);
      release_grant(x, 1, 2'd2, spacing + 20);
      wait_engine(t);
      if (engine_pending[int'(t)].rsp_data != first) fail($sformatf("%s: the waiting engine read did not get the first fill's line", what));
      n = 0;
      while (entry_of(x) >= 0) begin
        step();
        n++;
        if (n > 200) fail($sformatf("%s: bench did not send the GO", what));
      end
      free_grants();
      wait_idle();
      reg_expect(REG_STATUS, 32'h10, $sformatf("%s: STATUS", what));
      reg_write(REG_STATUS, 32'h10);

      // the reference model takes either line, so the case judges the read
      checks_relaxed = 1;
      t = engine_send(0, x, '0);
      wait_engine(t);
      checks_relaxed = 0;
      if (engine_pending[int'(t)].rsp_data == second)
        fail($sformatf("%s: the entry installed the second fill's line, an engine read of %s returned it", what, hex_line(x)));
      if (engine_pending[int'(t)].rsp_data != first || engine_pending[int'(t)].status != 2'd0)
        fail($sformatf("%s: engine read of %s returned wrong data or status %0d", what, hex_line(x), engine_pending[int'(t)].status));
      if (requests_of(x) != seen + 1) fail($sformatf("%s: engine read of %s missed, the first fill's line was not installed", what, hex_line(x)));
      wait_idle();
      retire();
    end
    host_fill_delay = -1;
  endtask

  // Dirty stashes of line Y back to back for 5,000 cycles, and 50 cycles in an engine read of an
  // absent line X of the same bank and set bits [2:0]. The stashes of Y hold X's read-shared for a
  // while at most: it must leave within 300 cycles of the read while the stream runs.
  localparam int STREAM_READ_LIMIT = 300;

  task automatic paths_read_beside_line_stream();
    line_t y;
    line_t x;
    logic [7:0] t;
    longint read_cycle;
    longint accepted;
    bit answered;
    int seen;
    int stream;
    emptied_set(2, 33, y);
    emptied_set(2, 41, x);
    dirty_line(y, random_data());
    wait_idle();
    host_grant_state_rd = 2;
    seen = requests_of(x);
    read_cycle = -1;
    accepted = -1;
    answered = 0;
    stream = 0;
    for (int c = 0; c < 5050; c++) begin
      while (host_queue.size() < 4) begin
        void'(stash(y, 1, random_data()));
        stream++;
      end
      if (c == 50) t = engine_send(0, x, '0);
      step();
      if (c % 128 == 0) retire();
      if (c < 50) continue;

      // A read of a retired tag would enter it again, so the read's record is read only until it is answered.
      if (accepted < 0) begin
        if (engine_pending[int'(t)].sent >= 0) accepted = engine_pending[int'(t)].sent;
      end
      if (!answered) begin
        if (engine_pending[int'(t)].done) answered = 1;
      end
      if (read_cycle < 0 && requests_of(x) != seen) read_cycle = lines[x].last_change;
      if (read_cycle < 0 && accepted >= 0 && cycle > accepted + STREAM_READ_LIMIT)
        fail($sformatf("read beside a stream of stashes of another line: no read-shared of %s %0d cycles after its engine read, while dirty stashes of %s go on",
                       hex_line(x), STREAM_READ_LIMIT, hex_line(y)));
    end
    $display("line stream: read-shared %0d cycles after the engine read, %0d stashes of the other line in the stream",
             read_cycle - accepted, stream);
    if (!answered) wait_engine(t);
    wait_idle();
    retire();
  endtask

  // Prefetch P1 of line X, absent in a set of two dirty lines, and an engine write W of X behind it.
  // P1's install is refused and a second prefetch P2 of X follows its GO, while clean stashes to
  // other sets of the bank keep its arbiter busy, which delays W's grant. Either W waits for P2's
  // entry or P2 is dropped, so no two upgrades of X may wait for their GOs at once.
  task automatic paths_prefetch_again_beside_write();
    int sent;
    sent = 0;
    host_grant_state_rd = 2;
    for (int round = 0; round < 24; round++) begin
      line_t x;
      line_data_t vw;
      logic [7:0] w;
      int bank;
      int offset;
      int burst;
      int seen;
      string what;
      bank = round % 4;
      offset = round % 12;
      burst = (round < 12) ? 24 : 8;
      what = $sformatf("second prefetch %0d cycles after the GO, %0d stashes beside", offset, burst);
      emptied_set(bank, 54, x);
      void'(stash(x, 1, random_data()));
      void'(stash(fresh_line(bank, 54), 1, random_data()));
      x = fresh_line(bank, 54);
      touch(x);
      wait_idle();
      hold_grants();
      seen = requests_of(x);
      void'(host_send(OP_PREFETCH, x, 0, '0));
      wait_request(x, seen);
      vw = random_data();
      w = engine_send(1, x, vw);
      while (engine_pending[int'(w)].sent < 0) step();
      step(8);
      release_grant(x, 1, 2'd2);
      release_grant(x, 0, 2'd0, 4);
      step(offset);
      void'(host_send(OP_PREFETCH, x, 0, '0));
      for (int k = 0; k < burst; k++) void'(stash(fresh_line(bank, 60 + k), 0, random_data()));
      for (int c = 0; c < 300; c++) begin
        step();
        watch_single_upgrade(x, what);
      end
      free_grants();
      while (!engine_pending[int'(w)].done) begin
        step();
        watch_single_upgrade(x, what);
      end
      wait_idle();
      if (requests_of(x) == seen + 3) sent++;
      retire();
    end
    $display("prefetch again: the second prefetch sent a read-shared in %0d of 24 rounds", sent);
  endtask

  // at most one upgrade of a line waits for its GO
  task automatic watch_single_upgrade(line_t a, string what);
    int waiting[$];
    foreach (grant_queue[i])
      if (grant_queue[i].is_go && !grant_queue[i].stray && cqid_line.exists(int'(grant_queue[i].cqid))
          && cqid_line[int'(grant_queue[i].cqid)] == a) waiting.push_back(int'(grant_queue[i].cqid));
    if (waiting.size() > 1)
      fail($sformatf("%s: two upgrades of %s wait for their GOs at once, opcode %0d on cqid %0d and opcode %0d on cqid %0d",
                     what, hex_line(a), cqid_opcode[waiting[0]], waiting[0], cqid_opcode[waiting[1]], waiting[1]));
  endtask

  // one of two phrases of a message
  function automatic string choose(bit condition, string chosen, string other);
    if (condition) return chosen;
    return other;
  endfunction

  // A snoop of X waits for the fill of a read that has its GO, after the host's own dirty stash of X
  // was accepted. The host then stashes 24 dirty lines of X's bank as fast as credits allow and keeps
  // no data credit for the fill, which it sends 40 cycles after the GO. The first round grants
  // GO-error, as the host does for a line it records as owned by the block, and the second E.
  task automatic paths_snoop_waiting_beside_stashes();
    for (int round = 0; round < 2; round++) begin
      line_t x;
      logic [11:0] s;
      logic [11:0] u;
      logic [11:0] stashes[$];
      logic [7:0] t;
      logic [1:0] granted;
      longint go_cycle;
      int bank;
      int seen;
      int open;
      bank = 1 + round;
      granted = (round == 0) ? 2'd0 : 2'd2;
      emptied_set(bank, 44, x);
      hold_grants();
      host_stash_during_upgrade = 1;
      seen = requests_of(x);
      t = engine_send(0, x, '0);
      wait_request(x, seen);
      expect_stash(stash(x, 1, random_data()), 2'd0);
      step(60);
      go_cycle = go_sent_cycle;
      release_grant(x, 1, granted);
      while (go_sent_cycle == go_cycle) step();

      // the stream behind the snoop
      host_keep_fill_credit = 0;
      s = snoop(OP_SNP_CUR, x);
      for (int i = 0; i < 24; i++) stashes.push_back(stash(fresh_line(bank, (45 + 3 * i) % 128), 1, random_data()));
      release_grant(x, 0, 2'd0, 40);
      for (int n = 0; n < 3000; n++) begin
        open = 0;
        foreach (stashes[i]) if (!host_pending[int'(stashes[i])].done) open++;
        if (open == 0 && host_pending[int'(s)].done && engine_pending[int'(t)].done) break;
        step();
      end
      if (open > 0 || !host_pending[int'(s)].done || !engine_pending[int'(t)].done)
        fail($sformatf("snoop of %s waiting for its fill after GO %0d: %0d of 24 stashes of bank %0d unanswered, snoop %s, engine read %s, fill %s, 3000 cycles after the GO",
                       hex_line(x), granted, open, bank, choose(host_pending[int'(s)].done, "answered", "unanswered"),
                       choose(engine_pending[int'(t)].done, "answered", "unanswered"),
                       choose(fill_sent_cycle > go_sent_cycle, "sent", "held for want of a data credit")));
      host_keep_fill_credit = 1;
      host_stash_during_upgrade = 0;
      free_grants();
      wait_idle();
      retire();
    end
  endtask

  // The fill of an engine read or a prefetch of X comes at once, and the host holds its GO (E or S)
  // behind its own dirty stash of X, sent in the next cycle. X's set holds two dirty lines, so the stash
  // is declined and goes to memory, and a snp_inv of one of them then frees a way. The clean install
  // must be dropped, since the stash is newer than the fill, so a later read of X returns the stash.
  // In the last round the set holds two clean lines and an engine read of one of them waits behind the
  // stash in the bank, as in the victim run's read waiting case, so revision B declines the stash and
  // the base accepts it.
  task automatic paths_clean_install_after_decline();
    for (int round = 0; round < 5; round++) begin
      line_t x;
      line_t a;
      line_t b;
      line_data_t filled;
      line_data_t stashed;
      logic [11:0] u;
      logic [11:0] s;
      logic [7:0] t;
      logic [7:0] r;
      logic [1:0] granted;
      bit prefetch;
      bit beside;
      int bank;
      int seen;
      prefetch = round == 2 || round == 3;
      beside = round == 4;
      granted = round[0] ? 2'd1 : 2'd2;
      bank = round % 4;
      emptied_set(bank, 45, a);
      b = fresh_line(bank, 45);
      expect_stash(stash(a, !beside, random_data()), 2'd0);
      expect_stash(stash(b, !beside, random_data()), 2'd0);
      x = fresh_line(bank, 45);
      touch(x);
      hold_grants();
      host_stash_during_upgrade = 1;
      seen = requests_of(x);
      if (prefetch) void'(host_send(OP_PREFETCH, x, 0, '0));
      else t = engine_send(0, x, '0);
      wait_request(x, seen);
      release_grant(x, 0, 2'd0);
      step();
      if (beside) begin
        r = engine_send(0, b, '0);
        while (engine_pending[int'(r)].sent < 0) step();
        while (cycle + 3 < engine_pending[int'(r)].sent + ENGINE_TO_ARBITER) step();
        void'(stash(fresh_line(bank, 85), 0, random_data()));
      end
      filled = lines[x].memory;
      stashed = random_data();
      u = stash(x, 1, stashed);

      // the arbiter serves the ingress first, so the snoop follows the read into the bank
      if (beside) step(4);
      s = snoop(OP_SNP_INV, a);
      if (beside) wait_host(u);
      else expect_stash(u, 2'd1);
      wait_host(s);
      if (!prefetch) wait_engine(t);
      step(20);
      release_grant(x, 1, granted);
      host_stash_during_upgrade = 0;
      free_grants();
      wait_idle();

      // the model allows the fill's line in a granted E or S, so the case checks the read itself
      checks_relaxed = 1;
      t = engine_send(0, x, '0);
      wait_engine(t);
      checks_relaxed = 0;
      if (engine_pending[int'(t)].rsp_data != stashed)
        fail($sformatf("%s of %s granted %0d after its %s stash: a later read returned %s, not the stash's line",
                       choose(prefetch, "prefetch", "engine read"), hex_line(x), granted,
                       choose(host_pending[int'(u)].rsp_opcode == 2'd1, "declined", "accepted"),
                       choose(engine_pending[int'(t)].rsp_data == filled, "the fill's line from the clean install", "another line")));
      retire();
    end
  endtask

  // The GO (M) and the fill of an engine read or a prefetch of X reach the block in one cycle, and the
  // host stashes X dirty 1, 2 or 4 cycles later. X's set holds a dirty line and a free way, or two dirty
  // lines. The block must end with the stash's line, in the cache or in memory.
  task automatic paths_stash_after_owned_grant();
    for (int round = 0; round < 12; round++) begin
      line_t x;
      line_t a;
      line_data_t stashed;
      line_data_t kept;
      logic [11:0] u;
      logic [11:0] s;
      logic [7:0] t;
      bit prefetch;
      bit full;
      int offset;
      int bank;
      int seen;
      prefetch = round[0];
      full = round[1];
      offset = (round < 8) ? 1 + round / 4 : 4;
      bank = round % 4;
      emptied_set(bank, 46, a);
      dirty_line(a, random_data());
      if (full) dirty_line(fresh_line(bank, 46), random_data());
      x = fresh_line(bank, 46);
      touch(x);
      hold_grants();
      host_stash_during_upgrade = 1;
      seen = requests_of(x);
      if (prefetch) void'(host_send(OP_PREFETCH, x, 0, '0));
      else t = engine_send(0, x, '0);
      wait_request(x, seen);
      release_grant(x, 1, 2'd3);
      release_grant(x, 0, 2'd0);
      step(offset);
      stashed = random_data();
      u = stash(x, 1, stashed);
      wait_host(u);
      host_stash_during_upgrade = 0;
      free_grants();
      wait_idle();

      // the model takes no owned install for a read, so the case judges the line itself
      checks_relaxed = 1;
      s = snoop(OP_SNP_DATA, x);
      wait_host(s);
      checks_relaxed = 0;
      kept = host_pending[int'(s)].rsp_fwd ? host_pending[int'(s)].fwd_data : lines[x].memory;
      if (kept != stashed)
        fail($sformatf("%s of %s granted M, stash %0d cycles after the GO %s: the block ends with the fill's line %s",
                       choose(prefetch, "prefetch", "engine read"), hex_line(x), offset,
                       choose(host_pending[int'(u)].rsp_opcode == 2'd1, "declined", "accepted"),
                       choose(host_pending[int'(s)].rsp_fwd, "in the cache", "in memory")));
      lines[x].value = kept;
      retire();
    end
  endtask

  // the host gives the block n credits on each outbound channel from the next core reset
  task automatic outbound_credits(int n);
    wait_idle();
    for (int c = 0; c < 3; c++) host_initial_credits[c] = n;
    apply_reset(1, 0, 0, RESET_CYCLES);
    wait_ready();
  endtask

  task automatic wait_answers(logic [11:0] us[$], int limit, string what);
    int open;
    for (int n = 0; n <= limit; n++) begin
      open = 0;
      foreach (us[i]) if (!host_pending[int'(us[i])].done) open++;
      if (open == 0) return;
      step();
    end
    fail($sformatf("%s: %0d of %0d responses not sent after %0d cycles", what, open, us.size(), limit));
  endtask

  // With one credit, then two, on each outbound channel, a stash of bank 3 and a snp_cur that
  // forwards an M line of bank 0 are sent in consecutive cycles, the snoop 0 to 3 cycles behind.
  task automatic paths_one_credit_forward();
    for (int credits = 1; credits <= 2; credits++) begin
      outbound_credits(credits);
      for (int offset = 0; offset < 4; offset++) begin
        line_t owned;
        line_data_t value;
        logic [11:0] us[$];
        owned = fresh_line(0, 50 + offset);
        value = random_data();
        dirty_line(owned, value);
        step(10);
        us.delete();
        us.push_back(stash(fresh_line(3, 50 + offset), 0, random_data()));
        step(offset);
        us.push_back(snoop(OP_SNP_CUR, owned));
        wait_answers(us, 400, $sformatf("%0d outbound credits, stash then forwarding snoop %0d cycles later", credits, offset + 1));
        expect_snoop(us[1], 2'd3, value);
        wait_idle();
      end
    end
    outbound_credits(HOST_CREDITS);
  endtask

  // With one credit, then two, on each outbound channel, a stash of bank 3 and 0 to 3 cycles later a
  // snp_cur of bank 1 answered E without a line, a snp_cur that forwards an M line of bank 2 and a
  // stash of bank 0, in consecutive cycles. The first accept spends the response credit, so the stored
  // answer waits for it while the forwarded line shows at bank 2.
  task automatic paths_one_credit_stored_answer();
    for (int credits = 1; credits <= 2; credits++) begin
      outbound_credits(credits);
      for (int lead = 0; lead < 4; lead++) begin
        line_t clean;
        line_t owned;
        line_data_t value;
        logic [11:0] us[$];
        clean = fresh_line(1, 54 + lead);
        owned = fresh_line(2, 54 + lead);
        value = random_data();
        expect_stash(stash(clean, 0, random_data()), 2'd0);
        dirty_line(owned, value);
        step(10);
        us.delete();
        us.push_back(stash(fresh_line(3, 54 + lead), 0, random_data()));
        step(lead);
        us.push_back(snoop(OP_SNP_CUR, clean));
        us.push_back(snoop(OP_SNP_CUR, owned));
        us.push_back(stash(fresh_line(0, 54 + lead), 0, random_data()));
        wait_answers(us, 400, $sformatf("%0d outbound credits, a stash accept and %0d cycles later a stored snoop answer, a forwarding snoop and a stash accept",
                                        credits, lead + 1));
        expect_snoop(us[1], 2'd2, '0);
        expect_snoop(us[2], 2'd3, value);
        wait_idle();
      end
    end
    outbound_credits(HOST_CREDITS);
  endtask

  // Banks 0 to 2 stream dirty stashes that their sets decline, as fast as credits allow, and a snp_cur
  // of an M line of bank 3 is sent into the stream once it has settled, one cycle later in each round.
  // The forwarded answer needs a cycle with no memory line on the bus and none entering the write
  // table in the cycle before, so the stream must not keep it at its bank. The limit is derived in
  // Verification, Response and install paths.
  localparam int FORWARD_BESIDE_DECLINES_LIMIT = 38;

  task automatic paths_forward_beside_decline_streams();
    line_t owned;
    line_data_t value;
    longint worst;
    longint took;
    longint declined_before;
    longint sent_before;
    int next;
    emptied_set(3, 112, owned);
    value = random_data();
    dirty_line(owned, value);
    for (int bank = 0; bank < 3; bank++)
      for (int set = 112; set < 116; set++) begin
        line_t a;
        emptied_set(bank, set, a);
        dirty_line(a, random_data());
        dirty_line(fresh_line(bank, set), random_data());
      end
    wait_idle();
    retire();
    host_credit_delay_min = 0;
    host_credit_delay_max = 1;
    memory_ready_always = 1;
    memory_latency_min = 0;
    memory_latency_max = 0;
    worst = 0;
    next = 0;
    declined_before = decline_count;
    sent_before = stash_sent;
    for (int round = 0; round < 8; round++) begin
      logic [11:0] s;
      bit streaming;
      streaming = 1;
      for (int c = 0; streaming; c++) begin
        while (host_queue.size() < 4) begin
          void'(stash(fresh_line(next % 3, 112 + (next / 3) % 4), 1, random_data()));
          next++;
        end
        if (c == 60 + round) s = snoop(OP_SNP_CUR, owned);
        step();
        if (c % 128 == 0) retire();
        // reading the snoop's record before it is queued would make an empty one, which never completes
        if (c > 60 + round) begin
          if (host_pending[int'(s)].sent >= 0)
            streaming = !host_pending[int'(s)].done && cycle <= host_pending[int'(s)].sent + FORWARD_BESIDE_DECLINES_LIMIT + 1;
        end
      end
      if (!host_pending[int'(s)].done)
        fail($sformatf("forward beside decline streams, round %0d: snp_cur of %s unanswered %0d cycles after it, while banks 0 to 2 stream declines",
                       round, hex_line(owned), cycle - host_pending[int'(s)].sent));
      took = host_pending[int'(s)].rsp_cycle - host_pending[int'(s)].sent;
      if (took > FORWARD_BESIDE_DECLINES_LIMIT)
        fail($sformatf("forward beside decline streams, round %0d: snp_cur of %s answered after %0d cycles, limit %0d",
                       round, hex_line(owned), took, FORWARD_BESIDE_DECLINES_LIMIT));
      if (took > worst) worst = took;
      expect_snoop(s, 2'd3, value);
      wait_idle();
      retire();
    end
    if (decline_count - declined_before < (stash_sent - sent_before) * 9 / 10)
      fail($sformatf("forward beside decline streams: %0d of %0d stashes declined", decline_count - declined_before,
                     stash_sent - sent_before));
    $display("forward beside decline streams: answered after %0d cycles at most, limit %0d, %0d stashes declined",
             worst, FORWARD_BESIDE_DECLINES_LIMIT, decline_count - declined_before);
    host_credit_delay_min = 2;
    host_credit_delay_max = 2;
    memory_ready_always = 0;
    memory_latency_min = 40;
    memory_latency_max = 80;
  endtask

  // the paths test has not filled the tracker yet, so its cases count the entries here
  task automatic count_entries();
    logic [7:0] held[$];
    longint requests_start;
    if (tracker_entries > 0) return;
    hold_grants();
    requests_start = d2h_requests;
    for (int i = 0; i < TRACKER_MAX; i++) held.push_back(engine_send(1, fresh_any(), random_data()));
    step(400);
    tracker_entries = int'(d2h_requests - requests_start);
    free_grants();
    foreach (held[i]) wait_engine(held[i]);
  endtask

  // Every tracker entry holds an engine read of its own line, answered by its fill while the host holds
  // the GO. The host then stashes each line dirty and grants each read M. Each stash came after its
  // entry's fill, so no entry may install, and the block must end with every stash's line, in the cache
  // or in memory. The second round takes the complement of each line, so every address bit of every
  // entry's stash compare is tried at 0 and at 1.
  task automatic paths_stash_after_fill_every_entry();
    line_t base[$];
    count_entries();
    for (int k = 0; k < tracker_entries; k++) base.push_back(fresh_any());
    for (int round = 0; round < 2; round++) begin
      line_t wanted[$];
      line_data_t stashed[$];
      logic [7:0] tags[$];
      logic [11:0] us[$];
      int entries[$];
      int seen;
      wait_idle();
      retire();
      hold_grants();
      host_stash_during_upgrade = 1;
      foreach (base[k]) begin
        wanted.push_back((round == 0) ? base[k] : ~base[k]);
        seen = requests_of(wanted[k]);
        tags.push_back(engine_send(0, wanted[k], '0));
        wait_request(wanted[k], seen);
        entries.push_back(entry_of(wanted[k]));
        release_grant(wanted[k], 0, 2'd0);
      end
      foreach (tags[k]) wait_engine(tags[k]);
      reg_expect(REG_TRK_LIVE, tracker_entries, "tracker with every read waiting for its GO");

      foreach (wanted[k]) begin
        stashed.push_back(random_data());
        us.push_back(stash(wanted[k], 1, stashed[k]));
      end
      foreach (us[k]) wait_host(us[k]);
      foreach (wanted[k]) release_grant(wanted[k], 1, 2'd3);
      host_stash_during_upgrade = 0;
      free_grants();
      wait_idle();

      // the model takes no owned install for a read, so the case judges each line itself
      foreach (wanted[k]) begin
        logic [11:0] s;
        line_data_t kept;
        checks_relaxed = 1;
        s = snoop(OP_SNP_DATA, wanted[k]);
        wait_host(s);
        checks_relaxed = 0;
        kept = host_pending[int'(s)].rsp_fwd ? host_pending[int'(s)].fwd_data : lines[wanted[k]].memory;
        if (kept != stashed[k])
          fail($sformatf("stash after fill, round %0d: read of %s in tracker entry %0d granted M after its fill and a later %s stash: the block ends with the fill's line %s",
                         round, hex_line(wanted[k]), entries[k], choose(host_pending[int'(us[k])].rsp_opcode == 2'd1, "declined", "accepted"),
                         choose(host_pending[int'(s)].rsp_fwd, "in the cache", "in memory")));
        lines[wanted[k]].value = kept;
      end
    end
  endtask

  // Every tracker entry holds an engine read of its own line, answered by its fill while the host holds
  // the GO, each line alone in its set. A stash of a line that no entry holds follows, and each read is
  // then granted E. The stash meets no entry, so every read must install its line in E.
  task automatic paths_stash_beside_every_entry();
    line_t wanted[$];
    logic [7:0] tags[$];
    int entries[$];
    line_t other;
    int seen;
    count_entries();
    for (int k = 0; k < tracker_entries; k++) begin
      line_t a;
      emptied_set(k % 4, 116 + k / 4, a);
      wanted.push_back(a);
    end
    hold_grants();
    for (int k = 0; k < tracker_entries; k++) begin
      seen = requests_of(wanted[k]);
      tags.push_back(engine_send(0, wanted[k], '0));
      wait_request(wanted[k], seen);
      entries.push_back(entry_of(wanted[k]));
      release_grant(wanted[k], 0, 2'd0);
    end
    foreach (tags[k]) wait_engine(tags[k]);
    reg_expect(REG_TRK_LIVE, tracker_entries, "tracker with every read waiting for its GO");

    other = fresh_any();
    wait_host(stash(other, 1, random_data()));
    foreach (wanted[k]) release_grant(wanted[k], 1, 2'd2);
    free_grants();
    wait_idle();

    foreach (wanted[k]) begin
      logic [11:0] s;
      s = snoop(OP_SNP_CUR, wanted[k]);
      wait_host(s);
      if (host_pending[int'(s)].rsp_state != 2'd2)
        fail($sformatf("stash beside every entry: read of %s in tracker entry %0d granted E after a stash of %s: the line is %0d, not E",
                       hex_line(wanted[k]), entries[k], hex_line(other), host_pending[int'(s)].rsp_state));
    end
  endtask

  // Every tracker entry takes an engine write, in entry order, with the GOs held. Held writes fill the
  // tracker first, and entry 0 is freed first and the last entry next, so that the engine port is then
  // offered entry 0 and the ingress the last entry, which the engine takes over at the end. The held
  // writes are granted I, so that they install nothing in the sets that the cases use.
  task automatic fill_entries(line_t order[$], line_data_t values[$], output logic [7:0] tags[$]);
    line_t held[$];
    logic [7:0] held_tags[$];
    int held_entries[$];
    wait_idle();
    retire();
    hold_grants();
    for (int i = 0; i < tracker_entries; i++) begin
      int seen;
      held.push_back(fresh_away());
      seen = requests_of(held[i]);
      held_tags.push_back(engine_send(1, held[i], random_data()));
      wait_request(held[i], seen);
      held_entries.push_back(entry_of(held[i]));
    end
    foreach (held[i]) begin
      if (held_entries[i] == 0) begin
        release_grant(held[i], 1, 2'd0);
        wait_engine(held_tags[i]);
      end
    end
    foreach (held[i]) begin
      if (held_entries[i] == tracker_entries - 1) begin
        release_grant(held[i], 1, 2'd0);
        wait_engine(held_tags[i]);
      end
    end
    foreach (held[i]) if (held_entries[i] != 0 && held_entries[i] != tracker_entries - 1) release_grant(held[i], 1, 2'd0);
    foreach (held_tags[i]) wait_engine(held_tags[i]);
    wait_idle();
    retire();

    foreach (order[e]) begin
      int seen;
      seen = requests_of(order[e]);
      tags.push_back(engine_send(1, order[e], values[e]));
      wait_request(order[e], seen);
      expect_entry(order[e], e);
    end
  endtask

  task automatic wait_write(logic [7:0] t, int e, string what);
    int n;
    n = 0;
    while (!engine_pending[int'(t)].done) begin
      step();
      n++;
      if (n > 3000) fail($sformatf("%s: the write in tracker entry %0d unanswered after 3000 cycles", what, e));
    end
  endtask

  // In each pair an engine write into a set of two dirty lines, whose owned install is refused, has its
  // GO a cycle before that of a write into an empty set of the same bank, so the refusal reaches the
  // tracker while the other entry's install waits for its result. The two passes swap the roles, so
  // that every entry waits beside a refusal. Each refused line must reach memory and each other write
  // must complete with its line M.
  task automatic paths_install_beside_refusal_every_entry();
    line_t owned[$];
    line_t r;
    count_entries();
    emptied_set(1, 99, r);
    dirty_line(r, random_data());
    dirty_line(fresh_line(1, 99), random_data());
    for (int j = 0; j < tracker_entries / 2; j++) begin
      emptied_set(1, 100 + j, r);
      owned.push_back(r);
    end
    for (int pass = 0; pass < 2; pass++) begin
      line_t order[$];
      line_data_t values[$];
      logic [7:0] tags[$];
      string what;
      what = $sformatf("install beside a refusal, pass %0d", pass);
      for (int e = 0; e < tracker_entries; e++) begin
        if (e % 2 == pass) begin
          order.push_back(fresh_line(1, 99));
          touch(order[e]);
        end else begin
          order.push_back(owned[e / 2]);
        end
        values.push_back(random_data());
      end
      fill_entries(order, values, tags);
      for (int e = pass; e < tracker_entries; e += 2) begin
        int other;
        other = e ^ 1;
        release_grant(order[e], 1, 2'd3);
        release_grant(order[other], 1, 2'd3, 1);
        wait_write(tags[e], e, what);
        wait_write(tags[other], other, what);
      end
      free_grants();
      wait_idle();
      for (int e = 0; e < tracker_entries; e++) begin
        if (e % 2 == pass) begin
          if (lines[order[e]].memory != values[e])
            fail($sformatf("%s: the refused line of tracker entry %0d was not written to memory", what, e));
        end else begin
          expect_snoop(snoop(OP_SNP_INV, order[e]), 2'd3, values[e]);
        end
      end
    end
  endtask

  // In each pair the lower entry's write is granted M and the higher one's GO-error follows 7 to 9
  // cycles later. At 8 both ask for the write-done report in the same cycle, and the lower one wins it.
  // The pairs start at entry 0 and then at entry 1, so every entry but the first meets a lower one's
  // report. Each write must be answered, and each line granted I must be absent.
  task automatic paths_report_beside_go_error_every_entry();
    line_t owned[$];
    line_t a;
    count_entries();
    for (int j = 0; j < tracker_entries / 2 + 1; j++) begin
      emptied_set(2, 100 + j, a);
      owned.push_back(a);
    end
    for (int offset = 7; offset < 10; offset++) begin
      for (int pass = 0; pass < 2; pass++) begin
        line_t order[$];
        line_data_t values[$];
        logic [7:0] tags[$];
        string what;
        what = $sformatf("write granted I beside a write's install result, offset %0d, pass %0d", offset, pass);
        for (int e = 0; e < tracker_entries; e++) begin
          if ((e + pass) % 2 == 1 && e > 0) begin
            order.push_back(fresh_line(3, draw_range(STREAM_TEST, 127)));
            touch(order[e]);
          end else begin
            order.push_back(owned[(e + 1) / 2]);
          end
          values.push_back(random_data());
        end
        fill_entries(order, values, tags);
        for (int e = pass + 1; e < tracker_entries; e += 2) begin
          release_grant(order[e - 1], 1, 2'd3);
          release_grant(order[e], 1, 2'd0, offset);
          wait_write(tags[e - 1], e - 1, what);
          wait_write(tags[e], e, what);
        end
        free_grants();
        wait_idle();
        foreach (order[e]) begin
          if ((e + pass) % 2 == 1 && e > 0) expect_snoop(snoop(OP_SNP_CUR, order[e]), 2'd0, '0);
          else expect_snoop(snoop(OP_SNP_INV, order[e]), 2'd3, values[e]);
        end
      end
    end
  endtask

  // A declined line whose own earlier write waits for its B stands at the head of the line buffer
  // beside the memory ports, and the declines behind it fill the buffer. No further line may enter
  // until the B, and every declined line must then reach memory, the held line last of its two.
  task automatic paths_declines_behind_held_write();
    line_t x;
    line_data_t newest;
    logic [11:0] us[$];
    int n;
    emptied_set(0, 47, x);
    dirty_line(x, random_data());
    dirty_line(fresh_line(0, 47), random_data());
    x = fresh_line(0, 47);
    touch(x);
    wait_idle();
    retire();
    memory_hold_b = 1;
    us.push_back(stash(x, 1, random_data()));
    wait_memory_write("declines behind a held write");
    newest = random_data();
    us.push_back(stash(x, 1, newest));
    for (int i = 0; i < 6; i++) us.push_back(stash(fresh_line(0, 47), 1, random_data()));
    step(150);
    memory_hold_b = 0;
    foreach (us[i]) expect_stash(us[i], 2'd1);
    n = 0;
    while (memory_outstanding > 0 || writes_expected() > 0) begin
      step();
      n++;
      if (n > 400)
        fail($sformatf("declines behind a held write: %0d declined lines not written %0d cycles after the held B of %s",
                       writes_expected(), n, hex_line(x)));
    end
    if (lines[x].memory != newest)
      fail($sformatf("declines behind a held write: memory ends with an older line of %s", hex_line(x)));
    wait_idle();
  endtask

  // path cases
  // The coherence and victim tests end with path cases, and the paths test runs them all, or the one
  // that +case= names. The cases are called from this task alone, so that each is built once.
  task automatic test_paths();
    string only;
    string cases[$];
    only = "";
    case (test_name)
      "coherence": begin
        coherence_cases();
        cases = '{"install_every_bank", "pair_burst", "upgrade_direct", "install_beside_refusal",
                  "report_beside_go_error", "install_behind_snoop", "upgrade_entering_write",
                  "upgrade_beside_decline", "upgrade_beside_refusal", "upgrade_beside_reused_entry",
                  "upgrade_beside_demoted_refusal", "second_fill", "prefetch_again_beside_write",
                  "snoop_waiting_beside_stashes", "clean_install_after_decline", "stash_after_owned_grant",
                  "one_credit_forward", "one_credit_stored_answer", "forward_beside_decline_streams",
                  "stash_after_fill_every_entry", "stash_beside_every_entry", "install_beside_refusal_every_entry",
                  "report_beside_go_error_every_entry", "declines_behind_held_write"};
      end
      "victim": begin
        victim_cases();
        // read-shared beside stashes of its line and of its stash counter, then of another line
        cases = '{"upgrade_crossing_stash", "upgrade_head_beside_stash", "upgrade_beside_stash_stream",
                  "upgrade_beside_accept", "upgrade_beside_install_stream", "read_beside_line_stream"};
      end
      default: begin
        if (!$value$plusargs("case=%s", only)) only = "";
        start_block();
        cases = '{"install_every_bank", "pair_burst", "upgrade_direct", "install_beside_refusal",
                  "report_beside_go_error", "install_behind_snoop", "upgrade_entering_write",
                  "upgrade_beside_decline", "upgrade_beside_refusal", "upgrade_beside_reused_entry",
                  "upgrade_beside_demoted_refusal", "upgrade_crossing_stash", "upgrade_head_beside_stash",
                  "upgrade_beside_stash_stream", "upgrade_beside_install_stream", "upgrade_beside_accept",
                  "snoop_waiting_beside_stashes", "clean_install_after_decline", "stash_after_owned_grant",
                  "one_credit_forward", "one_credit_stored_answer", "forward_beside_decline_streams",
                  "second_fill", "read_beside_line_stream", "prefetch_again_beside_write",
                  "stash_after_fill_every_entry", "stash_beside_every_entry", "install_beside_refusal_every_entry",
                  "report_beside_go_error_every_entry", "declines_behind_held_write"};
      end
    endcase
    foreach (cases[i]) begin
      if (only != "" && cases[i] != only) continue;
      case (cases[i])
        "install_every_bank": fork paths_install_every_bank(); join
        "pair_burst": fork paths_pair_burst(); join
        "upgrade_direct": fork paths_upgrade_direct(); join
        "install_beside_refusal": fork paths_install_beside_refusal(); join
        "report_beside_go_error": fork paths_report_beside_go_error(); join
        "install_behind_snoop": fork paths_install_behind_snoop(); join
        "upgrade_entering_write": fork paths_upgrade_entering_write(); join
        "upgrade_beside_decline": fork paths_upgrade_beside_decline(); join
        "upgrade_beside_refusal": fork paths_upgrade_beside_refusal(); join
        "upgrade_beside_reused_entry": fork paths_upgrade_beside_reused_entry(); join
        "upgrade_beside_demoted_refusal": fork paths_upgrade_beside_demoted_refusal(); join
        "upgrade_crossing_stash": fork paths_upgrade_crossing_stash(); join
        "upgrade_head_beside_stash": fork paths_upgrade_head_beside_stash(); join
        "upgrade_beside_stash_stream": fork paths_upgrade_beside_stash_stream(); join
        "upgrade_beside_install_stream": fork paths_upgrade_beside_install_stream(); join
        "upgrade_beside_accept": fork paths_upgrade_beside_accept(); join
        "snoop_waiting_beside_stashes": fork paths_snoop_waiting_beside_stashes(); join
        "clean_install_after_decline": fork paths_clean_install_after_decline(); join
        "stash_after_owned_grant": fork paths_stash_after_owned_grant(); join
        "one_credit_forward": fork paths_one_credit_forward(); join
        "one_credit_stored_answer": fork paths_one_credit_stored_answer(); join
        "forward_beside_decline_streams": fork paths_forward_beside_decline_streams(); join
        "second_fill": fork paths_second_fill(); join
        "read_beside_line_stream": fork paths_read_beside_line_stream(); join
        "prefetch_again_beside_write": fork paths_prefetch_again_beside_write(); join
        "stash_after_fill_every_entry": fork paths_stash_after_fill_every_entry(); join
        "stash_beside_every_entry": fork paths_stash_beside_every_entry(); join
        "install_beside_refusal_every_entry": fork paths_install_beside_refusal_every_entry(); join
        "report_beside_go_error_every_entry": fork paths_report_beside_go_error_every_entry(); join
        "declines_behind_held_write": fork paths_declines_behind_held_write(); join
      endcase
    end
    check_credits();
    if (test_name == "coherence") reg_expect(REG_STATUS, 32'h0, "STATUS after the coherence cases");
  endtask

  task automatic coherence_cases();
    start_block();
    fork coherence_second_miss(); join
    fork coherence_declined(); join
    fork coherence_prefetch_full(); join
    fork coherence_progress(); join
    fork coherence_stalled_engine(); join
    clear_model_set();
    fork model_match_read_then_write(); join
    fork model_decline_snoop_waits_for_b(); join
    fork model_snoop_before_go(); join
    fork model_read_shared_from_owner(); join
    fork model_merge_bank_and_buffer(); join
    fork model_stash_then_write_grant(); join
    fork go_error_cases(); join
    fork collision_upgrade_behind_write(); join
    fork collision_upgrade_moved_behind_write(); join
    fork collision_write_and_snoop(); join
    fork collision_stash_and_fill(); join
    fork collision_install_then_stash(); join
    fork collision_racing_installs(); join
    fork model_credits_after_reset(); join
    fork model_prefetch_behind_write(); join
    fork coherence_every_entry(); join
    fork coherence_fill_for_write(); join
  endtask

  // stash beside an engine read of its set
  // Each case fills a set of bank 0 with two clean lines, sends an engine read of the first, and times
  // a stash of a third line so that the read reaches the bank arbiter offset cycles after the stash.
  // The arbiter serves the ingress ahead of the engine, so a read that meets the stash there enters
  // the bank queue right behind it.
  localparam int ENGINE_TO_ARBITER = 4;

  task automatic victim_fill(line_t first, line_t second);
    logic [11:0] u;
    logic [11:0] v;
    u = stash(first, 0, random_data());
    v = stash(second, 0, random_data());
    expect_stash(u, 2'd0);
    expect_stash(v, 2'd0);
    wait_idle();
    retire();
  endtask

  task automatic victim_case(string what, int set, line_t engine_line, bit write, int ahead, int offset, logic [1:0] outcome, bit read_hits);
    line_t first;
    logic [7:0] t;
    logic [11:0] u;
    logic [11:0] x;
    longint arrival;
    longint took;
    int seen;
    first = make_line(0, set, 1);
    victim_fill(first, make_line(0, set, 2));
    seen = requests_of(first);
    t = engine_send(write, engine_line, random_data());
    while (engine_pending[int'(t)].sent < 0) step();
    arrival = engine_pending[int'(t)].sent + ENGINE_TO_ARBITER;
    while (cycle + 2 + offset + ahead < arrival) step();
    if (ahead) x = stash(make_line(0, set + 40, 1), 0, random_data());
    u = stash(make_line(0, set, 3), 0, random_data());
    wait_sent(u);
    if (host_pending[int'(u)].sent + 1 + offset != arrival)
      fail($sformatf("%s: bench sent the stash in cycle %0d for an engine request at the arbiter in cycle %0d",
                     what, host_pending[int'(u)].sent, arrival));
    if (ahead) begin
      if (host_pending[int'(x)].sent + 1 != host_pending[int'(u)].sent)
        fail($sformatf("%s: bench did not send the two stashes in consecutive cycles", what));
    end
    wait_host(u);
    took = host_pending[int'(u)].rsp_cycle - host_pending[int'(u)].sent;
    if (host_pending[int'(u)].rsp_opcode != outcome)
      fail($sformatf("%s: stash answered %0d after %0d cycles, expected %0d", what, host_pending[int'(u)].rsp_opcode, took, outcome));
    $display("%s: stash answered %0d after %0d cycles", what, outcome, took);
    wait_engine(t);
    if (read_hits && requests_of(first) != seen) fail($sformatf("%s: engine read of a line in the set missed", what));
    wait_idle();
    retire();
  endtask

  task automatic victim_cases();
    start_block();

    // the read waits behind the stash, which a stash to another set holds back a cycle
    victim_case("read waiting", 20, make_line(0, 20, 1), 0, 1, 0, 2'd0, 0);

    // the read is looked up just ahead of the stash and leaves the queue in the stash's lookup cycle
    victim_case("read leaving", 21, make_line(0, 21, 1), 0, 0, -1, 2'd0, 1);

    // the read meets the stash at the arbiter and enters the queue in the stash's lookup cycle
    victim_case("read entering", 22, make_line(0, 22, 1), 0, 0, 0, 2'd0, 0);

    // a waiting read of another set, and a waiting engine write of the set
    victim_case("other set waiting", 23, make_line(0, 24, 1), 0, 1, 0, 2'd0, 0);
    victim_case("write waiting", 25, make_line(0, 25, 1), 1, 1, 0, 2'd0, 0);
  endtask

  // resets
  bit lite_busy;
  logic [31:0] mask_kept;

  task automatic reset_case(bit core, bit cfg, int phase);
    logic [31:0] data;
    logic [7:0] t;
    bit ok;
    int traffic_cycles;
    traffic_cycles = 100 + draw_range(STREAM_TEST, 300);
    traffic_stop = 0;
    fork
      random_traffic(traffic_cycles);
    join_none
    step(40 + draw_range(STREAM_TEST, 200));

    // a register write in flight when the reset comes
    lite_busy = 1;
    fork
      begin
        bit done;
        lite_write(REG_IRQ_MASK, 32'h1f, 4'hf, done);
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
    wait (!lite_busy);

    if (cfg) begin
      lite_read(REG_ID, data, ok);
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

  // a core reset while a bank holds a response and a second one behind it
  task automatic reset_stalled_bank();
    wait_idle();
    drain_response_credits();
    for (int i = 0; i < 4; i++) void'(stash(fresh_line(0, 20 + i), 0, random_data()));
    step(60);
    apply_reset(1, 0, 0, RESET_CYCLES);
    host_hold_returns[1] = 0;
    wait_ready();
    step(100);
    expect_stash(stash(fresh_line(0, 24), 0, random_data()), 2'd0);
    wait_idle();
    check_credits();
  endtask

  // a core reset while upgrades wait in both places of csp_host_tx's queue for a request credit
  task automatic reset_queued_upgrades();
    logic [7:0] t;
    wait_idle();
    drain_request_credits();
    for (int i = 0; i < 4; i++) void'(engine_send(1, fresh_empty(), random_data()));
    step(80);
    apply_reset(1, 0, 0, RESET_CYCLES);
    host_hold_returns[0] = 0;
    free_grants();
    wait_ready();
    step(100);
    t = engine_send(1, fresh_empty(), random_data());
    wait_engine(t);
    wait_idle();
    check_credits();
  endtask

  task automatic test_resets();
    longint functional_gap;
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
      fork reset_case(core, cfg, i / 3); join
    end
    fork reset_stalled_bank(); join
    fork reset_queued_upgrades(); join

    // both resets at once, released in either cycle of a cfg period
    for (int phase = 0; phase < 2; phase++) begin
      apply_reset(1, 1, phase, RESET_CYCLES + phase);
      reg_expect(REG_READY, 0, "READY during the sweep");
      reg_expect(REG_IRQ_MASK, 0, "IRQ_MASK after both resets");
      wait_ready();
      check_credits();
    end
    functional_gap = release_gap;

    // in scan mode the reset pin bypasses its synchroniser
    reg_write(REG_IRQ_MASK, 32'h0);
    reg_write(REG_STATUS, 32'h1f);
    wait_idle();
    scan_mode = 1;
    step(2);
    apply_reset(1, 0, 0, RESET_CYCLES);
    step(6);
    scan_mode = 0;
    wait_ready();
    check_credits();

    // The pin rises half a cycle from any clock edge, so the two synchroniser stages that scan mode
    // bypasses delay the first credit by exactly two cycles.
    if (functional_gap - release_gap != 2)
      fail($sformatf("first credit %0d cycles after a functional reset and %0d after a scan-mode reset, expected two apart",
                     functional_gap, release_gap));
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
    reg_expect(REG_CNT_CORR, corrected, "CNT_CORR after uncorrectable reads");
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

    // a GO and a fill for each free entry, and for each id past the tracker
    for (int id = 0; id < TRACKER_MAX; id++) begin
      for (int kind = 0; kind < 2; kind++) begin
        host_grant_t g;
        string what;
        what = (kind == 0) ? "GO" : "fill";
        g.due = cycle;
        g.is_go = kind == 0;
        g.cqid = 12'(id);
        g.state = 2'd2;
        g.addr = '0;
        grant_queue.push_back(g);
        step(20);
        reg_expect(REG_STATUS, 32'h10, $sformatf("STATUS after a %s for idle id %0d", what, id));
        reg_write(REG_STATUS, 32'h10);
      end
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
    fork errors_strobes(); join
    fork errors_write_and_read(); join
    fork errors_w1c_race(); join
    fork errors_two_banks(); join
    fork errors_write_paths(); join
    fork errors_parity_ways(); join
    fork errors_parity_rewrite(); join
    fork errors_sweep_parity(); join
    fork errors_counter_saturates(); join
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
    scan_mode = 0;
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
    seed_streams(seed);
    trace = $test$plusargs("trace");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "upgrades": fork test_upgrades(); join
      "latency": fork test_latency(); join
      "hazards": fork test_hazards(); join
      "resets": fork test_resets(); join
      "errors": fork test_errors(); join
      "random": fork test_random(); join
      "coherence", "victim", "paths": fork test_paths(); join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (prefetch_matches > 0)
      $display("prefetch match: prefetch misses compared %0d, the earliest %0d cycles after allocation",
               prefetch_matches, prefetch_match_least);
    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d snoop responses, %0d stash responses, %0d engine responses, %0d d2h requests, %0d memory writes",
             snoop_responses, stash_responses, engine_responses, d2h_requests, memory_writes);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
