design = "design.json"

[vars]
bank = "build/csp_bank"

[files]
synth = "build/csp_top/1_2_yosys.v"
odb = "build/csp_top/6_final.odb"
gds = "build/csp_top/6_final.gds"
