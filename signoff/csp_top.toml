include = ["signoff/csp_top.limits.toml", "signoff/csp_top.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/csp_top/1_2_yosys.v"
odb = "build/csp_top/6_final.odb"
gds = "build/csp_top/6_final.gds"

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
lef = "build/csp_bank/views/csp_bank.lef"
gds = "build/csp_bank/6_final.gds"
lib = { slow = "build/csp_bank/views/csp_bank_slow.lib", fast = "build/csp_bank/views/csp_bank_fast.lib", typical = "build/csp_bank/views/csp_bank_typical.lib" }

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
