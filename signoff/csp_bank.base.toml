design = "designs/csp_bank.json"

[files]
synth = "build/csp_bank/1_2_yosys.v"
odb = "build/csp_bank/6_final.odb"
gds = "build/csp_bank/6_final.gds"
