{
  "top": "csp_bank",
  "files": [
    "rtl/csp_pkg.sv",
    "rtl/macros/fakeram7_128x64.sv",
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/csp_sram_tag.sv",
    "rtl/csp_sram_data.sv",
    "rtl/csp_sram_check.sv",
    "rtl/csp_secded_enc.sv",
    "rtl/csp_secded_dec.sv",
    "rtl/csp_bank_queue.sv",
    "rtl/csp_bank_lookup.sv",
    "rtl/csp_bank_slice.sv",
    "rtl/csp_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csp_tb",
    "files": [
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/csp_sram_tbuf.sv",
      "rtl/csp_tracker_first.sv",
      "rtl/csp_tracker_match.sv",
      "rtl/csp_tracker_entry.sv",
      "rtl/csp_tracker_install.sv",
      "rtl/csp_tracker_snoop.sv",
      "rtl/csp_tracker.sv",
      "rtl/csp_clk_gate.sv",
      "rtl/csp_clk_div.sv",
      "rtl/csp_sync_reset.sv",
      "rtl/csp_rst_sync.sv",
      "rtl/csp_host_rx.sv",
      "rtl/csp_ingress.sv",
      "rtl/csp_snoop.sv",
      "rtl/csp_bank_arb.sv",
      "rtl/csp_rsp_pair.sv",
      "rtl/csp_rsp_route.sv",
      "rtl/csp_host_tx.sv",
      "rtl/csp_eng_if.sv",
      "rtl/csp_mem_port.sv",
      "rtl/csp_mem_wr.sv",
      "rtl/csp_cfg.sv",
      "rtl/csp_top.sv",
      "tb/csp_tb_pkg.sv",
      "tb/csp_tb_host.sv",
      "tb/csp_tb_engine.sv",
      "tb/csp_tb_memory.sv",
      "tb/csp_tb_lite.sv",
      "tb/csp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=upgrades +seed=1",
      "+test=latency +seed=1",
      "+test=hazards +seed=1",
      "+test=coherence +seed=1",
      "+test=resets +seed=1",
      "+test=errors +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=victim +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csp_bank/config.mk",
    "sdc": [
      "flow/sdc/csp_bank.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
