# The loop record reads the tracker and the top by hierarchical names, which sign-off's bench may not do
# and a netlist does not have, so it is built here beside the bench and never by sign-off.
THREADS ?= 2
BUILD ?= $(CURDIR)/build
RTL ?= $(CURDIR)
SEED ?= 1
LOOP := $(BUILD)/loop_record
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: loop-record
loop-record:
	rm -rf $(LOOP) && mkdir -p $(LOOP)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --top-module csp_tb --prefix Vloop -o loop --Mdir $(LOOP)/obj \
		--output-split-cfuncs 1000 -I$(RTL)/rtl -I$(CURDIR)/tb tb/csp_tb_cells.sv \
		$(addprefix $(RTL)/,$(DESIGN_FILES)) $(BENCH_FILES) tb/csp_tb_loop.sv >$(LOOP)/verilate.log 2>&1
	$(MAKE) -s -C $(LOOP)/obj -f Vloop.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 >$(LOOP)/compile.log 2>&1
	$(LOOP)/obj/loop +test=upgrades +seed=$(SEED) +period_ns=1.176 >$(LOOP)/run.log 2>&1; \
		grep "^FIGURE upgrade" $(LOOP)/run.log; ! grep -q "BENCH FAIL" $(LOOP)/run.log && \
		grep -v "^- " $(LOOP)/run.log | tail -n 1 | grep -q "^BENCH PASS"
