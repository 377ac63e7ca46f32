# Revision B is the base bank's routed database with the victim-select ECO, on the RTL and bench that
# make revb-sources patches into build/revb. files.synth is the patched RTL synthesised again.
name = "csp_bank-revb"
design = "$revb/designs/csp_bank.json"

[vars]
revb = "build/revb"

[files]
synth = "build/csp_bank-revb/1_2_yosys.v"
odb = "build/csp_bank-revb/6_final.odb"
gds = "build/csp_bank-revb/6_final.gds"

[frozen]
start = "build/csp_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO adds the set compare and the decline term around victim select in place, and adds no flop, so the pins, the outline and the clock tree of the base bank stay as they are"

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200
