include = ["signoff/csp_top.limits.toml", "signoff/csp_top.bumps.toml", "signoff/csp_top.$variant.toml"]
patience = 3

# design, files and the bank's views by revision, revision B as -D variant=revb
[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["flow/sdc/csp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/csp_top.sdc"]

# in shift the ports keep their functional budgets against clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "csp_bank"
lef = "$bank/views/csp_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "$bank/views/csp_bank_slow.lib", fast = "$bank/views/csp_bank_fast.lib", typical = "$bank/views/csp_bank_typical.lib" }

[[macro]]
name = "csp_tracker"
lef = "build/csp_tracker/views/csp_tracker.lef"
gds = "build/csp_tracker/6_final.gds"
lib = { slow = "build/csp_tracker/views/csp_tracker_slow.lib", fast = "build/csp_tracker/views/csp_tracker_fast.lib", typical = "build/csp_tracker/views/csp_tracker_typical.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow makes every own flop but the reset synchronisers a scan flop before floorplanning, puts the clock gates that synthesis added on scan_mode, and after placement stitches the chains of scan_in[47:40] in place of the tie on scan_out[47:40]"

[[allow]]
what = "constant_output"
names = ["mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]", "mem_awaddr[5]", "mem_awlen", "mem_awsize", "mem_awburst", "mem_wstrb", "mem_wlast"]
reason = "the memory write port writes whole lines in single-beat 64-byte incrementing bursts (awlen 0, awsize 6, awburst INCR, wlast 1, all 64 strobes), so the line offset bits of awaddr are zero"

[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "the configuration port answers every access OKAY: an offset without a register reads as zero and ignores writes"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "bits above the 16-bit counters at which the block identifier is zero read as zero"

[[allow]]
what = "constant_output"
names = ["host_d2h_req_cqid[5]", "host_d2h_req_cqid[6]", "host_d2h_req_cqid[7]", "host_d2h_req_cqid[8]", "host_d2h_req_cqid[9]", "host_d2h_req_cqid[10]", "host_d2h_req_cqid[11]"]
reason = "cqid carries the tracker entry's index, and 24 entries need five bits"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[1]", "cfg_wstrb[2]", "cfg_wstrb[3]"]
reason = "every writable field of the configuration map is at most five bits wide and sits in the low byte, so writes take wdata[4:0] under wstrb[0] alone"
