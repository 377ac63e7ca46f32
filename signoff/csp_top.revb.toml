# Revision B at the top is the base top's routed database with the revision B bank in place of the
# base bank, on the RTL and bench that make revb-sources patches into build/revb.
name = "csp_top-revb"
design = "$revb/design.json"

[vars]
revb = "build/revb"
bank = "build/csp_bank-revb"

[files]
synth = "build/csp_top-revb/1_2_yosys.v"
odb = "build/csp_top-revb/6_final.odb"
gds = "build/csp_top-revb/6_final.gds"

[frozen]
start = "build/csp_top/6_final.odb"
keep = ["ports", "netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the top's own cells, placement and clock tree stay frozen in revision B, and only the bank masters change"
