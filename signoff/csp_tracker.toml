include = "signoff/csp_tracker.limits.toml"
# make ci builds the testbench for three levels, coverage and mutants at once, so every time-out is
# tripled as at the top.
patience = 3
design = "designs/csp_tracker.json"

[files]
synth = "build/csp_tracker/1_2_yosys.v"
odb = "build/csp_tracker/6_final.odb"
gds = "build/csp_tracker/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/csp_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/csp_tracker.sdc"]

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
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow makes every flop a scan flop before floorplanning, puts the clock gates that synthesis added on scan_mode, and after placement stitches the chains in place of the RTL's tie on scan_out"

[[allow]]
what = "constant_output"
names = ["live_count[5]", "up_opcode[0]"]
reason = "live_count counts at most TRK_ENTRIES (24) live entries, so its top bit stays 0; the tracker issues read-shared (0) and own-without-data (2) upgrades, never read-own (1), so bit 0 of the opcode stays 0"

[[allow]]
what = "unread_input"
names = ["brsp_state"]
reason = "the bank's state report rides the shared response bus for every consumer; the tracker decides from the response type alone"
