include = ["signoff/csp_bank.limits.toml", "signoff/csp_bank.$variant.toml"]
# make ci builds the testbench for three levels, coverage and mutants at once, so every time-out is
# tripled as at the top.
patience = 3

# design and files by revision, revision B as -D variant=revb
[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["flow/sdc/csp_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/csp_bank.sdc"]

# port budgets
# Every port is registered inside the partition, so a path across the top runs from a register in one
# partition to a register in another with only the top's wiring and arbitration between. Each end keeps
# 300 ps of the 1.176 ns cycle inside its partition with the path's uncertainty counted here, which
# leaves 841 ps outside each pin and 441 ps for the top beside the skew limit's 100 ps.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.841]
output_ns = [0.0, 0.841]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow makes every flop a scan flop before floorplanning, puts the clock gates that synthesis added on scan_mode, and after placement stitches the chains in place of the RTL's tie on scan_out"
