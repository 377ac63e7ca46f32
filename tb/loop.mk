# The loop record reads the tracker and the top by hierarchical names, and the prefetch match check is
# bound into the tracker, which sign-off's bench may not do (its design check refuses a bind as reaching
# inside the design), so both are built here beside the bench and never by sign-off.
THREADS ?= 2
BUILD ?= $(CURDIR)/build
RTL ?= $(CURDIR)
SEED ?= 1
LOOP := $(BUILD)/loop_record
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PROBES := tb/csp_tb_loop.sv tb/csp_tb_prefetch_match.sv

.PHONY: loop-build loop-record loop-record-case probed-runs
loop-build:
	rm -rf $(LOOP) && mkdir -p $(LOOP)
	verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --top-module csp_tb --prefix Vloop -o loop --Mdir $(LOOP)/obj \
		--output-split-cfuncs 1000 -I$(RTL)/rtl -I$(CURDIR)/tb tb/csp_tb_cells.sv \
		$(addprefix $(RTL)/,$(DESIGN_FILES)) $(BENCH_FILES) $(PROBES) >$(LOOP)/verilate.log 2>&1
	$(MAKE) -s -C $(LOOP)/obj -f Vloop.mk -j $(THREADS) OPT_FAST=-O0 OPT_GLOBAL=-O0 >$(LOOP)/compile.log 2>&1

# SEED may list several seeds
loop-record: loop-build
	for seed in $(SEED); do \
		log=$(LOOP)/run_seed$$seed.log; \
		$(LOOP)/obj/loop +test=upgrades +seed=$$seed +period_ns=1.176 >$$log 2>&1; \
		echo "seed $$seed"; grep "^FIGURE upgrade" $$log; \
		! grep -q "BENCH FAIL" $$log && grep -v "^- " $$log | tail -n 1 | grep -q "^BENCH PASS" || exit 1; \
	done

# Each case holds recorded loops and, on a line starting "# refused:", the failure that the record must print.
LOOP_CASES := tests/cases/loop_missing_go.txt tests/cases/loop_grant_before_install.txt

loop-record-case: loop-build
	for case in $(LOOP_CASES); do \
		log=$(LOOP)/$$(basename $$case .txt).log; \
		want=$$(sed -n 's/^# refused: //p' $$case); \
		$(LOOP)/obj/loop +test=latency +seed=1 +period_ns=1.176 +loop_events=$(CURDIR)/$$case >$$log 2>&1; \
		test -n "$$want" && grep -qF "BENCH FAIL $$want" $$log || { echo "$$case: not refused as expected"; exit 1; }; \
		echo "$$case: $$(grep '^BENCH FAIL' $$log)"; \
	done

# every run of sign-off's bench on this build, so the prefetch match check sees each of them
probed-runs: loop-build
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' >$(LOOP)/runs.txt
	failed=0; while read -r run; do \
		log=$(LOOP)/run_$$(echo $$run | tr -c 'a-z0-9=\n' '_').log; \
		$(LOOP)/obj/loop $$run +period_ns=1.176 >$$log 2>&1; \
		if ! grep -q "BENCH FAIL" $$log && grep -v "^- " $$log | tail -n 1 | grep -q "^BENCH PASS"; then \
			echo "$$run: pass, $$(grep '^prefetch match' $$log || echo 'no prefetch miss')"; \
		else echo "$$run: FAIL $$(grep -m 1 '^BENCH FAIL' $$log)"; failed=1; fi; \
	done <$(LOOP)/runs.txt; test $$failed = 0
	@cat $(LOOP)/run_*.log | grep -q "^prefetch match: " || { echo "probed-runs: no run compared a prefetch miss" >&2; exit 1; }
