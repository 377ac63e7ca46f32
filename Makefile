FLOW_HOME ?= /opt/orfs/flow
LEVELS := csp_bank csp_tracker csp_top
PARTITIONS := csp_bank csp_tracker
THREADS ?= 4
BUILD := $(CURDIR)/build

# one flow run per level, with its databases straight under build/LEVEL
# The flow runs serially even under make -j, since some of its files are made as side effects of others.
orfs = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(BUILD)/$(1) \
	RESULTS_DIR=$(BUILD)/$(1) \
	LOG_DIR=$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(BUILD)/$(1)/reports \
	OBJECTS_DIR=$(BUILD)/$(1)/objects \
	NUM_CORES=$(THREADS) \
	BUILD_HOME=$(BUILD) \
	SET_RC_TCL=$(CURDIR)/flow/common/rc.tcl \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

.PHONY: all synth signoff
all: $(addprefix final-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

# stages
# Each target is one call of the flow, which remakes whatever earlier stage is out of date.
$(addprefix synth-,$(LEVELS)): synth-%:
	$(call orfs,$*) $(BUILD)/$*/1_2_yosys.v
	@grep -E "cells$$|Chip area" $(BUILD)/$*/reports/synth_stat.txt | tail -2

$(addprefix floorplan-,$(LEVELS)): floorplan-%:
	$(call orfs,$*) floorplan

$(addprefix place-,$(LEVELS)): place-%:
	$(call orfs,$*) $(BUILD)/$*/3_3_place_gp.odb
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_3_place_report \
		PLACE_REPORT_ODB=3_3_place_gp.odb run

# placement with repair_design and detailed placement, where placed timing is judged
$(addprefix placed-,$(LEVELS)): placed-%:
	$(call orfs,$*) $(BUILD)/$*/3_place.odb
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_place_report \
		PLACE_REPORT_ODB=3_place.odb run

$(addprefix cts-,$(LEVELS)): cts-%:
	$(call orfs,$*) cts

$(addprefix route-,$(LEVELS)): route-%:
	$(MAKE) --no-print-directory grt-$*
	$(call orfs,$*) route

# global route, by the flow's step or, for a level whose overflow detailed routing takes up, by
# flow/common/global_route_congested.tcl
CONGESTED_LEVELS := csp_top
$(addprefix grt-,$(LEVELS)): grt-%:
	$(call orfs,$*) cts
	@if [ -z "$(filter $*,$(CONGESTED_LEVELS))" ]; then $(call orfs,$*) $(BUILD)/$*/5_1_grt.odb; \
	elif [ ! $(BUILD)/$*/5_1_grt.odb -nt $(BUILD)/$*/4_cts.odb ]; then \
		$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/global_route_congested.tcl RUN_LOG_NAME_STEM=5_1_grt run; \
	else echo "grt-$*: 5_1_grt.odb is up to date"; fi

# floorplan trial of a congested level: the same global route on its global placement, before the tree
$(addprefix grt-placed-,$(CONGESTED_LEVELS)): grt-placed-%:
	$(call orfs,$*) $(BUILD)/$*/3_3_place_gp.odb
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/global_route_congested.tcl RUN_LOG_NAME_STEM=5_0_grt_placed \
		GRT_SOURCE=3_3_place_gp GRT_RESULT=5_0_grt_placed run

# the same on the placement after repair and legalisation, with the ports' and repair's buffers that the
# global placement lacks (the engine ports' buffers filled a channel between banks in csp_top-grt-40,
# which no trial on the global placement showed)
$(addprefix grt-repaired-,$(CONGESTED_LEVELS)): grt-repaired-%:
	$(call orfs,$*) $(BUILD)/$*/3_place.odb
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/global_route_congested.tcl RUN_LOG_NAME_STEM=5_0_grt_repaired \
		GRT_SOURCE=3_place GRT_RESULT=5_0_grt_repaired run

# The ECO runs on the levels in ECO_LEVELS only. The tracker's is a flavour swap that leaves every cell
# and wire in place (ECO_SWAP_ONLY in its config). The bank's ECO repairs timing and routes the touched nets:
# on csp_bank-eco-2 it met hold and took setup from -365.7 to -255.8 ps, and left 80 router violations
# against 18, M4 shorts of five nets across data macros 2 and 3.
ECO_LEVELS := csp_tracker csp_bank
# The top's detailed route runs on TOP_ROUTE_THREADS threads, pinned like THREADS, since at four it
# would take most of a session.
TOP_ROUTE_THREADS := 12
route_threads = $(if $(filter csp_top,$(1)),NUM_CORES=$(TOP_ROUTE_THREADS))
$(addprefix final-,$(LEVELS)): final-%:
	$(MAKE) --no-print-directory grt-$*
	$(call orfs,$*) $(call route_threads,$*) route
	$(if $(filter $*,$(ECO_LEVELS)),$(MAKE) --no-print-directory eco-$*)
	$(call orfs,$*) finish

# ECO on the routed layout (flow/common/eco.tcl): repair against the extracted parasitics, reroute the
# touched nets, and hand the patched database to the flow's finishing steps as 5_route.odb. It runs once
# for each new routed database. A second pass extracts the result again and swaps flavours only, which
# moves no cell and no wire: the delay cells' figures assume 20 ps of input slew, and one with 60 ps
# read 98 ps against 64 (csp_tracker-eco-6).
# A detailed route that stops on a pin without an access point (DRT-1231) is tried again with that pin's
# net routed as well, up to ECO_ATTEMPTS times; an attempt that stops for another reason, or on a pin
# already listed, ends the target with an error.
ECO_ATTEMPTS ?= 6
# eco_pass,LEVEL,STEM,INPUT,SETTINGS: one repair pass with the DRT-1231 retries
define eco_pass
	@if [ ! $(BUILD)/$(1)/$(2).odb -nt $(BUILD)/$(1)/$(3).odb ]; then \
		pins=$(BUILD)/$(1)/$(2)_access_pins.txt; rm -f $$pins; touch $$pins; attempt=1; \
		while ! $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(2) $(4) run; do \
			new=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(BUILD)/$(1)/logs/$(2).log); \
			if [ -z "$$new" ] || grep -qxF -- "$$new" $$pins || [ $$attempt -ge $(ECO_ATTEMPTS) ]; then \
				echo "eco-$(1): $(2) attempt $$attempt stopped"; exit 1; fi; \
			echo "$$new" >> $$pins; attempt=$$((attempt + 1)); \
			echo "eco-$(1): $(2) attempt $$attempt with the net at $$new routed again"; \
		done; \
		cp $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/5_route.odb && cp $(BUILD)/$(1)/$(2).sdc $(BUILD)/$(1)/5_route.sdc; \
	else echo "eco-$(1): $(2).odb is up to date"; fi
endef

# A third pass, on the levels in ECO_LADDER_PASS_LEVELS, repairs what the second pass's extraction still
# reads as failing: on csp_bank-eco-7's second pass, hold -21.2 ps on three input-to-register paths and
# setup -5.1 ps on data_wdata[166], which sign-off read as -19.7 and -3.7 ps.
ECO_LADDER_PASS_LEVELS := csp_bank
$(addprefix eco-,$(LEVELS)): eco-%:
	$(call eco_pass,$*,5_4_eco,5_3_fillcell,)
	@if [ ! $(BUILD)/$*/5_5_eco.odb -nt $(BUILD)/$*/5_4_eco.odb ]; then \
		$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_SWAP_PASS=1 run && \
		cp $(BUILD)/$*/5_5_eco.odb $(BUILD)/$*/5_route.odb && cp $(BUILD)/$*/5_5_eco.sdc $(BUILD)/$*/5_route.sdc; \
	else echo "eco-$*: 5_5_eco.odb is up to date"; fi
	$(if $(filter $*,$(ECO_LADDER_PASS_LEVELS)),$(call eco_pass,$*,5_6_eco,5_5_eco,ECO_LADDER_PASS=1))

# revision B
# The patch in eco/ is applied to a copy of the RTL, which is synthesised on its own. The ECO copies the
# logic that differs into the routed bank (flow/common/eco_functional.tcl), and the flow finishes it in
# $(REVB_BUILD) from there, so the base bank's files stay as they are.
REVB_BUILD := $(BUILD)/csp_bank-revb
REVB_PATCH ?= eco/revb.patch
orfs_revb = $(call orfs,csp_bank) WORK_HOME=$(REVB_BUILD) RESULTS_DIR=$(REVB_BUILD) LOG_DIR=$(REVB_BUILD)/logs \
	REPORTS_DIR=$(REVB_BUILD)/reports OBJECTS_DIR=$(REVB_BUILD)/objects

$(REVB_BUILD)/source/designs/csp_bank.json: $(REVB_PATCH)
	rm -rf $(REVB_BUILD)/source
	mkdir -p $(REVB_BUILD)/source
	cp -r rtl tb designs $(REVB_BUILD)/source/
	patch -d $(REVB_BUILD)/source -p1 --no-backup-if-mismatch <$(REVB_PATCH)

synth-revb: $(REVB_BUILD)/source/designs/csp_bank.json
	$(orfs_revb) VERILOG_FILES="$(shell python3 scripts/design_files.py $(REVB_BUILD)/source designs/csp_bank.json)" \
		$(REVB_BUILD)/1_2_yosys.v
	@grep -E "cells$$|Chip area" $(REVB_BUILD)/reports/synth_stat.txt | tail -2

# The ECO reads the routed bank, adds the patch beside victim select (the round-robin register), joins the
# new flops to clock leaves and scan chains and routes the changed nets, then the flow writes the final
# database, reports and GDS, and the views. The base database is only read. 1_2_yosys_named.v is the new
# netlist with its registers under the database's names, and equals 1_2_yosys.v when synthesis renamed none
# (csp_bank-revb-2). Sign-off's equivalence check reads 1_2_yosys.v.
ECO_BASE := $(BUILD)/csp_bank/6_final.odb
eco-revb: synth-revb
	rm -f $(REVB_BUILD)/6_1_fill.odb $(REVB_BUILD)/6_final.odb
	openroad -python -exit flow/common/eco_patch.py --odb $(ECO_BASE) --netlist $(REVB_BUILD)/1_2_yosys.v \
		--liberty $(ECO_LIBERTY) --named $(REVB_BUILD)/1_2_yosys_named.v
	$(orfs_revb) RUN_SCRIPT=$(CURDIR)/flow/common/eco_functional.tcl RUN_LOG_NAME_STEM=5_4_eco_functional \
		ECO_BASE=$(ECO_BASE) ECO_BASE_SDC=$(ECO_BASE:.odb=.sdc) ECO_ANCHOR="u_lookup.round_robin*" \
		ECO_PREFIX=revb run
	test -f $(REVB_BUILD)/6_1_fill.odb
	cp $(REVB_BUILD)/6_1_fill.sdc $(REVB_BUILD)/6_final.sdc
	$(orfs_revb) do-6_report do-gds
	$(MAKE) --no-print-directory eco-check
	$(foreach corner,$(VIEW_CORNERS),$(orfs_revb) CORNERS=$(corner) VIEW_CORNERS="$(VIEW_CORNERS)" \
		VIEW_SOURCE=6_final.odb RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) run &&) true
	$(MAKE) --no-print-directory eco-disturbance

# Revision B's top is the base top's final database, netlist, parasitics and constraints, whose own cells,
# placement and clock tree stay frozen, with revision B's bank merged into its GDS. The bank's abstract
# and pins are the same in both revisions, so only the merge runs again.
TOP_REVB_BUILD := $(BUILD)/csp_top-revb
TOP_REVB_FILES := 1_2_yosys.v 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef
final-csp_top-revb:
	test -f $(REVB_BUILD)/6_final.gds && test -f $(REVB_BUILD)/views/csp_bank.lef
	rm -rf $(TOP_REVB_BUILD)
	mkdir -p $(TOP_REVB_BUILD)/logs
	cp $(addprefix $(BUILD)/csp_top/,$(TOP_REVB_FILES)) $(TOP_REVB_BUILD)/
	$(call orfs,csp_top) WORK_HOME=$(TOP_REVB_BUILD) RESULTS_DIR=$(TOP_REVB_BUILD) LOG_DIR=$(TOP_REVB_BUILD)/logs \
		REPORTS_DIR=$(TOP_REVB_BUILD)/reports OBJECTS_DIR=$(TOP_REVB_BUILD)/objects \
		ADDITIONAL_LEFS="$(REVB_BUILD)/views/csp_bank.lef $(BUILD)/csp_tracker/views/csp_tracker.lef" \
		ADDITIONAL_GDS="$(REVB_BUILD)/6_final.gds $(BUILD)/csp_tracker/6_final.gds" do-gds

# the ECO's database against the netlist of the patched RTL, point by point over the patch's random patterns
# Sign-off's equivalence check gives the proof; this one runs in a minute.
ECO_LIBERTY = $(filter-out %250407.lib.gz %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*))
eco-check:
	openroad -python -exit flow/common/eco_patch.py --odb $(REVB_BUILD)/6_final.odb --netlist $(REVB_BUILD)/1_2_yosys.v \
		--liberty $(ECO_LIBERTY) --check

# a register's input put on another net, which the check must refuse
eco-check-case:
	mkdir -p $(BUILD)/csp_bank/reports
	openroad -python -exit flow/common/eco_patch.py --odb $(BUILD)/csp_bank/6_final.odb --netlist $(BUILD)/csp_bank/1_2_yosys.v \
		--liberty $(ECO_LIBERTY) --check --case tests/cases/bank_eco_wrong_pin.json >$(BUILD)/csp_bank/reports/bank_eco_wrong_pin.log 2>&1; \
	grep -q "^ECO check: .*: FAIL" $(BUILD)/csp_bank/reports/bank_eco_wrong_pin.log || { echo "eco_patch.py did not refuse bank_eco_wrong_pin" >&2; exit 1; }

# disturbance of the revision B ECO against the routed bank that it started from
eco-disturbance:
	openroad -python -exit scripts/eco_disturbance.py --level csp_bank --base $(BUILD)/csp_bank/6_final.odb \
		--eco $(REVB_BUILD)/6_final.odb

# many moved cells and a flop moved to another clock leaf, which the disturbance check must refuse
eco_disturbance_case = openroad -python -exit scripts/eco_disturbance.py --level csp_bank --base $(BUILD)/csp_bank/6_final.odb \
	--eco $(BUILD)/csp_bank/6_final.odb --case tests/cases/$(1).json >$(BUILD)/csp_bank/reports/$(1).log 2>&1; \
	grep -q "$(2).*: FAIL" $(BUILD)/csp_bank/reports/$(1).log || { echo "eco_disturbance.py did not refuse $(1)" >&2; exit 1; }
eco-disturbance-case:
	mkdir -p $(BUILD)/csp_bank/reports
	$(call eco_disturbance_case,bank_eco_moved_cells,cells added or moved)
	$(call eco_disturbance_case,bank_eco_clock_sink,clock tree changes)

# SEC-DED registers of revision B whose next state sign-off's equivalence check leaves undecided
# (csp_bank-revb-2, -3 and -4). Their cones in the final netlist and in the resynthesised reference are compared
# by ABC's cec, with the scan and test ports held as in functional mode.
REVB_CONE_REGISTERS := err_corr err_uncorr rsp_data[452] rsp_data[458] rsp_data[468] rsp_data[483] rsp_data[494] \
	rsp_data[498] rsp_data[499] rsp_data[500] rsp_data[502] rsp_status[0] rsp_status[1] skid_status[0] skid_status[1] \
	u_slice_high.check_wdata[1] u_slice_high.skid_data[246] u_slice_low.check_wdata[16] rsp_data[507] rsp_data[508] \
	rsp_data[509] rsp_data[510] u_slice_high.check_wdata[2] u_slice_high.skid_data[251]
BANK_MACRO_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_128x64.lib)
cone_check = python3 scripts/cone_cec.py --reference $(REVB_BUILD)/1_2_yosys.v --netlist $(REVB_BUILD)/6_final.v \
	--odb $(REVB_BUILD)/6_final.odb --top csp_bank --liberty $(ECO_LIBERTY) --macros $(BANK_MACRO_LIBERTY) \
	--hold scan_en=0 scan_mode=0 --registers $(foreach register,$(REVB_CONE_REGISTERS),'$(register)')
revb-cone-check:
	$(cone_check) --out $(REVB_BUILD)/cone_check

# an XNOR of the final netlist's SEC-DED decoder made an XOR, which the check must refuse
revb-cone-check-case:
	$(cone_check) --out $(REVB_BUILD)/cone_check_case --case tests/cases/revb_cone_xnor_swapped.json \
		>$(REVB_BUILD)/cone_check_case.log 2>&1; \
	grep -q "^cone check: err_corr: differs: FAIL" $(REVB_BUILD)/cone_check_case.log || \
		{ echo "cone_cec.py did not refuse revb_cone_xnor_swapped" >&2; exit 1; }
	@tail -1 $(REVB_BUILD)/cone_check_case.log

# scan input buffers renamed on a routed database that was stitched with bracketed names (before commit
# f3aff2f); names only
$(addprefix rename-scan-buffers-,$(PARTITIONS)): rename-scan-buffers-%:
	RENAME_IN=$(BUILD)/$*/6_final.odb RENAME_OUT=$(BUILD)/$*/6_final.odb openroad -no_splash -exit flow/common/rename_scan_buffers.tcl

# partition views for the top
# The LEF abstract and one Liberty model per corner, each corner in a session of its own, from the routed
# database once there is one, from the clock tree or global placement until then, and from the floorplan
# before that. A view without the partition's tree puts every clock pin of its registers on its clock
# port (452 fF in the bank's, against 14 fF with the tree), which slowed the top's trunk to the bank
# pins to 460 ps and to the tracker's to 1,113 ps (csp_top-grt-15).
VIEW_CORNERS := slow fast typical
view_source = $(notdir $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,6_final.odb 4_cts.odb 3_3_place_gp.odb)) 2_floorplan.odb))

.PHONY: views
views: $(addprefix views-,$(PARTITIONS))

$(addprefix views-,$(PARTITIONS)): views-%:
	$(foreach corner,$(VIEW_CORNERS),$(call orfs,$*) CORNERS=$(corner) VIEW_CORNERS="$(VIEW_CORNERS)" \
		VIEW_SOURCE=$(call view_source,$*) RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) run &&) true
	@ls -l $(BUILD)/$*/views

# The top is built on its partitions' final views: final-csp_top makes each partition to GDS, then its
# views from 6_final.odb unless every view is newer than that database. The flow remakes the top from
# synthesis when a partition's LEF is newer than its databases.
PARTITION_VIEW_FILES = $(addprefix $(BUILD)/$(1)/views/,$(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib))
$(addprefix final-views-,$(PARTITIONS)): final-views-%: final-%
	@if ls $(call PARTITION_VIEW_FILES,$*) >/dev/null 2>&1 && \
	    [ -z "$$(find $(call PARTITION_VIEW_FILES,$*) ! -newer $(BUILD)/$*/6_final.odb)" ]; then \
		echo "final-views-$*: the views are newer than 6_final.odb"; \
	else $(MAKE) --no-print-directory views-$*; fi
final-csp_top: $(addprefix final-views-,$(PARTITIONS))
.PHONY: $(addprefix final-views-,$(PARTITIONS)) partition-views-present

# The top's stages after synthesis read the partitions' LEF and Liberty views, from whatever stage each
# partition has reached (make views); without them the flow cannot place a partition.
TOP_STAGES := $(addsuffix -csp_top,floorplan place placed cts grt route grt-placed grt-repaired)
$(TOP_STAGES): partition-views-present
partition-views-present:
	@for view in $(foreach block,$(PARTITIONS),$(call PARTITION_VIEW_FILES,$(block))); do \
		test -f $$view || { echo "csp_top: no $$view: the top reads its partitions' views, which make final-csp_top \
makes from the final partitions and make views from each partition's latest stage" >&2; exit 1; }; \
	done

# hand-off views
# One folder for each revision and level under build/handoff. Revision B is the bank and the top
# rebuilt by their ECO in folders of their own, with the tracker as it stands. Liberty and the LEF come
# from the views script above, SPEF from one extraction a corner, and the netlists and each mode's SDC from
# the final database, all in sessions of their own. A missing or stale input stops the target.
# The source folder is only read, since the base levels' build folders are shared, so the views and the
# flow's logs go under build/handoff as well.
HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS ?= base revb
HANDOFF_LEVELS ?= $(LEVELS)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_RC_MODEL := 0
REVB_LEVELS := csp_bank csp_top
handoff_source = $(BUILD)/$(2)$(if $(and $(filter revb,$(1)),$(filter $(2),$(REVB_LEVELS))),-revb)
HANDOFF_TARGETS := $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix handoff-$(revision)-,$(LEVELS)))

.PHONY: handoff $(HANDOFF_TARGETS)
handoff: $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix handoff-$(revision)-,$(HANDOFF_LEVELS)))
	@du -sh $(foreach revision,$(HANDOFF_REVISIONS),$(addprefix $(HANDOFF)/$(revision)/,$(HANDOFF_LEVELS)))

# the top is timed on the Liberty of its own revision's partitions
$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision)-csp_top: | \
	$(addprefix handoff-$(revision)-,$(filter $(PARTITIONS),$(HANDOFF_LEVELS)))))

$(HANDOFF_TARGETS): REVISION = $(firstword $(subst -, ,$*))
$(HANDOFF_TARGETS): LEVEL = $(lastword $(subst -, ,$*))
$(HANDOFF_TARGETS): SOURCE = $(call handoff_source,$(REVISION),$(LEVEL))
$(HANDOFF_TARGETS): OUT = $(HANDOFF)/$(REVISION)/$(LEVEL)
$(HANDOFF_TARGETS): WORK = $(HANDOFF)/work/$(REVISION)/$(LEVEL)
$(HANDOFF_TARGETS): AT_SOURCE = RESULTS_DIR=$(SOURCE) WORK_HOME=$(WORK) LOG_DIR=$(WORK)/logs \
	REPORTS_DIR=$(WORK)/reports OBJECTS_DIR=$(WORK)/objects HANDOFF_DIR=$(OUT) VIEW_DIR=$(OUT) \
	$(if $(filter csp_top,$(LEVEL)),$(foreach corner,$(HANDOFF_CORNERS),$(call upper,$(corner))_VIEWS="$(PARTITION_VIEWS_$(corner))"))
$(HANDOFF_TARGETS): PARTITION_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS_$(corner)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_TARGETS): PARTITION_VIEWS_$(corner) = \
	$$(foreach block,$(PARTITIONS),$(HANDOFF)/$$(REVISION)/$$(block)/$$(block)_$(corner).lib)))
upper = $(shell echo $(1) | tr a-z A-Z)

$(HANDOFF_TARGETS): handoff-%:
	python3 scripts/handoff.py inputs --revision $(REVISION) --level $(LEVEL) --source $(SOURCE) \
		$(if $(filter csp_top,$(LEVEL)),--partition-gds $(foreach block,$(PARTITIONS),$(call handoff_source,$(REVISION),$(block))/6_final.gds) \
		--needs $(PARTITION_VIEWS))
	rm -rf $(OUT) $(WORK)
	mkdir -p $(OUT) $(WORK)
	$(foreach corner,$(HANDOFF_CORNERS),$(call orfs,$(LEVEL)) $(AT_SOURCE) CORNERS=$(corner) VIEW_CORNERS="$(HANDOFF_CORNERS)" \
		VIEW_SOURCE=6_final.odb RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) run &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call orfs,$(LEVEL)) $(AT_SOURCE) HANDOFF_CORNER=$(corner) HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL) \
		RUN_SCRIPT=$(CURDIR)/flow/common/handoff_spef.tcl RUN_LOG_NAME_STEM=handoff_spef_$(corner) run &&) true
	$(foreach mode,$(HANDOFF_MODES),$(call orfs,$(LEVEL)) $(AT_SOURCE) CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODE=$(mode) \
		HANDOFF_MODES="$(HANDOFF_MODES)" RUN_SCRIPT=$(CURDIR)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(mode) run &&) true
	cp $(SOURCE)/6_final.gds $(OUT)/$(LEVEL).gds
	python3 scripts/handoff.py manifest --revision $(REVISION) --level $(LEVEL) --source $(SOURCE) --dir $(OUT) \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# pin order of each level from its final database
$(addprefix pin-order-,$(LEVELS)): pin-order-%:
	openroad -python -exit -no_splash scripts/pin_order.py --odb $(BUILD)/$*/6_final.odb --out doc/pins/$*.csv

.PHONY: pin-order
pin-order: $(addprefix pin-order-,$(LEVELS))

# layout picture of a level's latest database or of PICTURE_SOURCE, titled with RUN when given
PICTURE_WIDTH ?= 1400
latest = $(lastword $(wildcard $(addprefix $(BUILD)/$(1)/,2_floorplan.odb 3_3_place_gp.odb 4_cts.odb 5_route.odb 6_final.odb)))
picture_source = $(or $(PICTURE_SOURCE),$(call latest,$(1)),$(BUILD)/$(1)/6_final.odb)
$(addprefix picture-,$(LEVELS)): picture-%:
	QT_QPA_PLATFORM=offscreen openroad -python -exit -no_splash scripts/picture.py layout --odb $(call picture_source,$*) \
		--out $(or $(PICTURE),$(BUILD)/$*/reports/layout.png) --width $(PICTURE_WIDTH) $(if $(RUN),--run $(RUN))

# global route overflow of a level: a panel for each routing layer from the global-routed database, or
# horizontal and vertical layers from CONGESTION_REPORT
$(addprefix congestion-,$(LEVELS)): congestion-%:
	QT_QPA_PLATFORM=offscreen openroad -python -exit -no_splash scripts/picture.py congestion \
		--odb $(or $(CONGESTION_SOURCE),$(BUILD)/$*/5_1_grt.odb) --out $(or $(PICTURE),$(BUILD)/$*/reports/congestion.png) \
		$(if $(CONGESTION_REPORT),--report $(CONGESTION_REPORT)) $(if $(RUN),--run $(RUN))

# a missing database, a database without a global route and a cut congestion report, which the picture
# tools must refuse after drawing the placed bank
PICTURE_CASE = $(BUILD)/csp_bank/reports/picture_case
picture_refusal = $(1) >$(PICTURE_CASE)_$(2).log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL .*$(3)" $(PICTURE_CASE)_$(2).log; then \
	  echo "picture tools did not refuse $(2) (status $$status)" >&2; exit 1; fi
picture-case:
	mkdir -p $(BUILD)/csp_bank/reports
	QT_QPA_PLATFORM=offscreen openroad -python -exit -no_splash scripts/picture.py layout \
		--odb $(BUILD)/csp_bank/3_3_place_gp.odb --out $(PICTURE_CASE).png
	$(call picture_refusal,openroad -python -exit -no_splash scripts/picture.py layout --odb $(BUILD)/csp_bank/missing.odb \
		--out $(PICTURE_CASE)_missing.png,missing_database,no database)
	$(call picture_refusal,openroad -python -exit -no_splash scripts/picture.py congestion --odb $(BUILD)/csp_bank/3_3_place_gp.odb \
		--out $(PICTURE_CASE)_placed.png,placed_database,global route)
	$(call picture_refusal,python3 scripts/congestion_map.py tests/cases/congestion_cut_report.rpt 142.992 126.36 \
		$(PICTURE_CASE)_cut.png,cut_report,unparsed line)

# the top's modelled bumps, sign-off's feed points for its supply nets, from any of its databases that
# hold the grid (BUMPS_ODB), named in the file's header by BUMPS_RUN
BUMPS_ODB ?= $(BUILD)/csp_top/6_final.odb
BUMPS_RUN ?=
bumps:
	openroad -python -exit -no_splash scripts/bumps.py --odb $(BUMPS_ODB) --run "$(BUMPS_RUN)" --out signoff/csp_top.bumps.toml

# static drop of a trial grid (DROP_GRID, empty for the database's own) on a copy of the top's placed
# database, fed at the modelled bumps, with the partitions at their own runs' power and the top's cells at
# an earlier sign-off run's, scaled to DROP_TOP_MW; a table by region and a picture in DROP_DIR
DROP_ODB ?= $(BUILD)/csp_top/3_place.odb
DROP_GRID ?= flow/csp_top/power.tcl
DROP_DIR ?= $(BUILD)/csp_top/drop
DROP_INSTANCES ?= $(BUILD)/signoff/csp_top/power/instances.tsv
DROP_TOP_MW ?= 48.77
DROP_BANK_MW ?= 40.73
DROP_TRACKER_MW ?= 24.34
DROP_RUN ?= grid trial
grid-drop:
	mkdir -p $(DROP_DIR)
	GRID_ODB=$(DROP_ODB) GRID_SCRIPT=$(DROP_GRID) GRID_OUT=$(DROP_DIR)/grid.odb FLOW_DIR=$(CURDIR)/flow \
		openroad -exit -no_splash -threads $(THREADS) scripts/grid_trial.tcl > $(DROP_DIR)/grid.log 2>&1
	openroad -python -exit -no_splash scripts/trial_power.py --odb $(DROP_DIR)/grid.odb --instances $(DROP_INSTANCES) \
		--total $(DROP_TOP_MW) --partition csp_bank $(DROP_BANK_MW) --partition csp_tracker $(DROP_TRACKER_MW) \
		--out $(DROP_DIR)/power.tsv
	openroad -python -exit -no_splash scripts/bumps.py --odb $(DROP_DIR)/grid.odb --out $(DROP_DIR)/bumps.toml
	for net in VDD VSS; do \
	  DROP_ODB=$(DROP_DIR)/grid.odb DROP_NET=$$net DROP_POWER=$(DROP_DIR)/power.tsv DROP_BUMPS=$(DROP_DIR)/bumps.toml \
	    DROP_OUT=$(DROP_DIR) openroad -exit -no_splash -threads $(THREADS) scripts/grid_drop.tcl > $(DROP_DIR)/$$net.log 2>&1 \
	    || { tail -5 $(DROP_DIR)/$$net.log; exit 1; }; \
	done
	QT_QPA_PLATFORM=offscreen python3 scripts/drop_summary.py $(DROP_DIR) --picture $(DROP_DIR)/drop.png \
		--title "$(DROP_RUN)" "static drop at sign-off's resistances, fed at the modelled bumps" | tee $(DROP_DIR)/drop.txt

# checks
$(addprefix check-floorplan-,$(PARTITIONS)): check-floorplan-%:
	openroad -python -exit scripts/check_floorplan.py --level $* --odb $(BUILD)/$*/3_3_place_gp.odb

# the top's own scan chains, the only part of its floorplan checked here
check-floorplan-csp_top:
	openroad -python -exit scripts/check_floorplan.py --level csp_top --only scan --odb $(BUILD)/csp_top/3_3_place_gp.odb

# the top's bus plan against the buses of its synthesised netlist: every partition and top port bus
# routed, and no cut line or pin edge above 70% of its tracks
BUS_PLAN := flow/csp_top/bus_plan.toml
bus-plan:
	python3 scripts/bus_plan.py --plan $(BUS_PLAN) --netlist $(BUILD)/csp_top/1_2_yosys.v

# a bank's half left out of the plan, the memory write line moved onto M6 over bank 0, and the whole plan
# of csp_top-grt-17, whose global route overflowed, which the plan check must refuse; status 2 is an
# unreadable input, no refusal
bus_plan_case = python3 scripts/bus_plan.py --netlist $(BUILD)/csp_top/1_2_yosys.v \
	$(if $(3),--plan tests/cases/$(1).toml,--plan $(BUS_PLAN) --case tests/cases/$(1).json) >$(BUILD)/csp_top/reports/$(1).log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "bus_plan.py gave $$status on $(1)" >&2; exit 1; fi; \
	grep -q "^FAIL $(2)" $(BUILD)/csp_top/reports/$(1).log || { echo "bus_plan.py did not refuse $(1)" >&2; exit 1; }
bus-plan-case:
	mkdir -p $(BUILD)/csp_top/reports
	$(call bus_plan_case,top_bus_removed,u_bank2/req_data (256 bits) has no planned route)
	$(call bus_plan_case,top_memory_line_over_bank,memory write line on .* crosses V0.bank0 .*no track)
	$(call bus_plan_case,top_two_by_two_plan,bank 0 low half on .* crosses V2.bank0 .*no track,plan)

# a turned macro and a cut scan chain, which the floorplan check must refuse
check-floorplan-case:
	if openroad -python -exit scripts/check_floorplan.py --level csp_bank --odb $(BUILD)/csp_bank/3_3_place_gp.odb \
	    --case tests/cases/bank_turned_macro.json >$(BUILD)/csp_bank/reports/turned_macro.log 2>&1; then \
	  echo "check_floorplan.py passed a turned macro" >&2; exit 1; \
	fi
	if openroad -python -exit scripts/check_floorplan.py --level csp_bank --odb $(BUILD)/csp_bank/3_3_place_gp.odb \
	    --case tests/cases/bank_cut_chain.json >$(BUILD)/csp_bank/reports/cut_chain.log 2>&1; then \
	  echo "check_floorplan.py passed a cut scan chain" >&2; exit 1; \
	fi

# Each level is held to its constraints on its placed database, or on its netlist where it has none.
# CI places only the bank, so another level's database counts only if it was placed during this run,
# and a stale one under build/ is never judged.
CI_STAMP := $(BUILD)/ci.start
$(addprefix early-,$(LEVELS)): early-%:
	placed=$(BUILD)/$*/3_3_place_gp.odb; \
	if [ -f $$placed ] && { [ $* = csp_bank ] || [ ! $(CI_STAMP) -nt $$placed ]; }; then source=$$placed; \
	else source=$(BUILD)/$*/1_2_yosys.v; fi; \
	echo "early $* on $$source"; \
	signoff run signoff/$*.toml --early $$source

# scan shift through every chain, on the final database or the latest placed one until there is one
scan_database = $(firstword $(wildcard $(addprefix $(BUILD)/$(1)/,6_final.odb 3_place.odb 3_3_place_gp.odb)) $(BUILD)/$(1)/6_final.odb)
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	openroad -python -exit -no_splash scripts/scan_shift.py --level $* --odb $(call scan_database,$*) \
		--work $(BUILD)/$*/scan_shift

# a cut chain and two swapped scan outputs, which the shift simulation must refuse
SCAN_CASES := bank_cut_chain bank_swapped_scan_outputs
scan-shift-case:
	mkdir -p $(BUILD)/csp_bank/reports
	for case in $(SCAN_CASES); do \
	  openroad -python -exit -no_splash scripts/scan_shift.py --level csp_bank --odb $(call scan_database,csp_bank) \
	    --case tests/cases/$$case.json --work $(BUILD)/csp_bank/scan_shift_$$case >$(BUILD)/csp_bank/reports/scan_shift_$$case.log 2>&1; \
	  grep -q "^FAIL scan_out" $(BUILD)/csp_bank/reports/scan_shift_$$case.log || { echo "scan_shift.py did not refuse $$case" >&2; exit 1; }; \
	done

# scan controls that change half a shift period before a clock edge, inside their multicycle, which the shift
# simulation must refuse
scan-enable-case:
	mkdir -p $(BUILD)/csp_bank/reports
	openroad -python -exit -no_splash scripts/scan_shift.py --level csp_bank --odb $(call scan_database,csp_bank) \
	    --case tests/cases/bank_late_scan_enable.json --work $(BUILD)/csp_bank/scan_shift_bank_late_scan_enable \
	    >$(BUILD)/csp_bank/reports/scan_shift_bank_late_scan_enable.log 2>&1; \
	grep -q "^FAIL scan controls changed" $(BUILD)/csp_bank/reports/scan_shift_bank_late_scan_enable.log || \
	  { echo "scan_shift.py did not refuse a late scan enable" >&2; exit 1; }

# no control output of csp_top unknown after reset, and a register left without reset refused
four-state:
	python3 scripts/four_state.py --work $(BUILD)/four_state

four-state-case:
	mkdir -p $(BUILD)/four_state_case
	python3 scripts/four_state.py --case tests/cases/top_cfg_bvalid_without_reset.json --work $(BUILD)/four_state_case \
		>$(BUILD)/four_state_case/result.log 2>&1; \
	grep -q "^FAIL cfg_bvalid unknown" $(BUILD)/four_state_case/result.log || { echo "four_state.py did not refuse a register without reset" >&2; exit 1; }

# layout figures that sign-off does not judge: utilisation, channels, SLVT share and clock-pin slew
$(addprefix check-utilisation-,$(PARTITIONS)): check-utilisation-%:
	openroad -python -exit scripts/check_layout.py utilisation --level $* --odb $(BUILD)/$*/6_final.odb

# revision B's bank, held to the same band
check-utilisation-csp_bank-revb:
	openroad -python -exit scripts/check_layout.py utilisation --level csp_bank --odb $(REVB_BUILD)/6_final.odb

$(addprefix check-slvt-,$(LEVELS)): check-slvt-%:
	openroad -python -exit scripts/check_layout.py slvt --level $* --odb $(BUILD)/$*/6_final.odb \
		$(foreach level,$(PARTITIONS),--partition $(level)=$(BUILD)/$(level)/6_final.odb)

$(addprefix check-clock-slew-,$(LEVELS)): check-clock-slew-%:
	openroad -python -exit scripts/check_layout.py clock-slew --level $* --odb $(BUILD)/$*/6_final.odb

check-channels:
	openroad -python -exit scripts/check_layout.py channels --level csp_top --odb $(BUILD)/csp_top/6_final.odb

check-layout: check-channels $(addprefix check-utilisation-,$(PARTITIONS)) $(addprefix check-slvt-,$(LEVELS)) \
	$(addprefix check-clock-slew-,$(LEVELS))

# extra cells, too few cells, SLVT cells, SLVT registers and an open channel, which the layout checks must refuse
# The status must be 1: a 2 means the database could not be read, which is no refusal of the case.
check-layout-case:
	openroad -python -exit scripts/check_layout.py utilisation --level csp_bank --odb $(BUILD)/csp_bank/2_floorplan.odb \
	    --case tests/cases/bank_extra_cells.json >$(BUILD)/csp_bank/reports/extra_cells.log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "check_layout.py gave $$status on a bank with extra cells" >&2; exit 1; fi
	grep -q "FAIL, above the band" $(BUILD)/csp_bank/reports/extra_cells.log
	openroad -python -exit scripts/check_layout.py utilisation --level csp_bank --odb $(BUILD)/csp_bank/2_floorplan.odb \
	    --case tests/cases/bank_spare_area.json >$(BUILD)/csp_bank/reports/spare_area.log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "check_layout.py gave $$status on a bank with spare area" >&2; exit 1; fi
	grep -q "FAIL, below the band" $(BUILD)/csp_bank/reports/spare_area.log
	openroad -python -exit scripts/check_layout.py slvt --level csp_bank --odb $(BUILD)/csp_bank/3_3_place_gp.odb \
	    --case tests/cases/bank_slvt_cells.json >$(BUILD)/csp_bank/reports/slvt_cells.log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "check_layout.py gave $$status on a bank of SLVT cells" >&2; exit 1; fi
	grep -q "against at most 35%: FAIL" $(BUILD)/csp_bank/reports/slvt_cells.log
	openroad -python -exit scripts/check_layout.py slvt --level csp_bank --odb $(BUILD)/csp_bank/3_3_place_gp.odb \
	    --case tests/cases/bank_slvt_registers.json >$(BUILD)/csp_bank/reports/slvt_registers.log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "check_layout.py gave $$status on a bank with SLVT registers" >&2; exit 1; fi
	grep -q "SLVT registers and clock cells: 10: FAIL" $(BUILD)/csp_bank/reports/slvt_registers.log

check-channels-case:
	openroad -python -exit scripts/check_layout.py channels --level csp_top --odb $(BUILD)/csp_top/2_floorplan.odb \
	    --case tests/cases/top_open_channel.json >$(BUILD)/csp_top/reports/open_channel.log 2>&1; \
	status=$$?; if [ $$status -ne 1 ]; then echo "check_layout.py gave $$status on an open channel" >&2; exit 1; fi

# flat timing across the hierarchy and clock insertion and skew over every level, on the final databases
FLAT := $(BUILD)/flat
flat-timing:
	python3 scripts/flat_sta.py timing -j 2 --work $(FLAT)

flat-clock:
	python3 scripts/flat_sta.py clock --work $(FLAT)

$(addprefix flat-clock-,$(PARTITIONS)): flat-clock-%:
	python3 scripts/flat_sta.py clock --level $* --work $(FLAT)

# a slow path, a slow clock buffer, a bank copy read with the tracker's parasitics and shift timed with its
# clock gates left closed, which the flat checks must refuse
flat-case:
	mkdir -p $(FLAT)/case
	! python3 scripts/flat_sta.py timing --case tests/cases/top_slow_path.json --work $(FLAT)/case >$(FLAT)/case/slow_path.log 2>&1
	grep -q "setup FAIL worst slack" $(FLAT)/case/slow_path.log
	! python3 scripts/flat_sta.py timing --mode func --corner slow --case tests/cases/top_swapped_parasitics.json \
	    --work $(FLAT)/case >$(FLAT)/case/swapped_parasitics.log 2>&1
	grep -q "FAIL parasitics missing .* missing, first .*SPEF lines that match nothing" $(FLAT)/case/swapped_parasitics.log
	! python3 scripts/flat_sta.py timing --mode shift --corner slow --case tests/cases/top_closed_gates.json \
	    --work $(FLAT)/case >$(FLAT)/case/closed_gates.log 2>&1
	grep -q "FAIL [0-9]* registers get no active clock edge" $(FLAT)/case/closed_gates.log
	! python3 scripts/flat_sta.py clock --case tests/cases/top_slow_clock_buffer.json --work $(FLAT)/case >$(FLAT)/case/slow_clock_buffer.log 2>&1
	grep -q "^clk skew .*FAIL" $(FLAT)/case/slow_clock_buffer.log

flat-clock-case-csp_bank:
	mkdir -p $(FLAT)/case
	! python3 scripts/flat_sta.py clock --level csp_bank --case tests/cases/bank_slow_clock_buffer.json --work $(FLAT)/case >$(FLAT)/case/bank_slow_clock_buffer.log 2>&1
	grep -q "^clk skew .*FAIL" $(FLAT)/case/bank_slow_clock_buffer.log

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(THREADS)

# revision B
# eco/revb.patch is applied to a copy of rtl/ and tb/ in build/revb, beside copies of the design files that
# name the copy and run the bench with +revision=B, so rtl/ stays the frozen base. To rebase the patch, run
# make revb-sources, mend what did not apply in build/revb, and write the patch again with make revb-patch.
REVB := build/revb
revb-sources:
	rm -rf $(REVB)
	mkdir -p $(REVB)
	cp -r rtl tb $(REVB)/
	patch -p1 -s -d $(REVB) < eco/revb.patch
	python3 eco/revb_designs.py $(REVB)

revb-patch:
	sh eco/make_patch.sh $(REVB)

$(addprefix bench-revb-,csp_bank csp_top): bench-revb-%: revb-sources
	signoff run signoff/$*.toml -D variant=revb --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/$*-revb.bench

# revision B without its rule, and with a rule that also counts the read leaving the queue, which the
# bench's victim run must refuse in its read waiting and read leaving cases
REVB_CASES := revb_rule_removed:waiting revb_counts_leaving_read:leaving
bench-revb-case: revb-sources
	for entry in $(REVB_CASES); do \
	  name=$${entry%%:*}; copy=build/revb-case/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(REVB)/rtl $(REVB)/tb $$copy/ && \
	  patch -p1 -s -d $$copy < tests/cases/$$name.patch && \
	  python3 eco/revb_designs.py $$copy --tests victim && \
	  { signoff run signoff/csp_bank.toml -D variant=revb -D revb=$$copy --only bench -j $(THREADS) \
	      --out $(BUILD)/signoff/$$name >$(BUILD)/$$name.log 2>&1; \
	    grep -q "BENCH FAIL read $${entry#*:}: " $(BUILD)/signoff/$$name/bench/run.test=victim*.log; } || \
	  { echo "the victim run did not refuse $$name" >&2; exit 1; }; \
	done

# the stash counter cases of the coherence run on copies of rtl/ with one fault each, which they must refuse
STASH_CASES := stash_head_compare_removed:upgrade_head_beside_stash:after.the.stash,.before.the.B \
	stash_direct_count_removed:upgrade_crossing_stash:after.the.stash,.before.the.B \
	stash_holds_own:upgrade_beside_stash_stream:own-without-data.of.the.stream
STASH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
STASH_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench-stash-case:
	for entry in $(STASH_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; picked=$${rest%%:*}; text=$${rest#*:}; copy=$(BUILD)/stash-case/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && patch -p1 -s -d $$copy < tests/cases/$$name.patch && \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module csp_tb -j $(THREADS) \
	    --Mdir $$copy/obj -o csp_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" tb/csp_tb_cells.sv \
	    $(addprefix $$copy/,$(STASH_RTL)) $(STASH_TB) >$$copy/build.log 2>&1 && \
	  { $$copy/obj/csp_tb +test=paths +case=$$picked +seed=1 +period_ns=1.176 >$$copy/run.log 2>&1; \
	    grep -q "^BENCH FAIL .*$$text" $$copy/run.log; } || \
	  { echo "$$picked did not refuse $$name" >&2; exit 1; }; \
	done

# every bench run on the loop record's build, with the prefetch match check that sign-off's bench may not bind
probed-runs:
	$(MAKE) --no-print-directory -f tb/loop.mk THREADS=$(THREADS) BUILD=$(BUILD) probed-runs

# mutants are drawn at the top, over the RTL of every level, and coverage is measured there too
mutants:
	signoff run signoff/csp_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/csp_top.mutants

coverage:
	signoff run signoff/csp_top.toml --only coverage -j $(THREADS) --out $(BUILD)/signoff/csp_top.coverage

model-tests:
	python3 -m pytest -q model

# protocol models, outside CI (rumur)
model:
	$(MAKE) -C protocol model

# Every level of both revisions is built and judged, each sign-off run as soon as its layout is built,
# then the project's own checks of what the command does not measure. A failed layout leaves its run
# out and the others go on (make -k); make -j3 signoff lets the partitions' layouts and sign-off runs go
# side by side with the top's flow. Each run's output and exit status, and each own check's status, go
# to SIGNOFF_VERDICTS, from which scripts/signoff_summary.py prints one line for each, with its open and
# failed items; make signoff fails when a run is missing or reads other than SIGNOFF PASS or OPEN, or an
# own check fails. The sign-off runs stand on lines of their own, since make -n runs every line that
# holds $(MAKE).
OWN_CHECKS := check-layout $(addprefix scan-shift-,$(LEVELS)) four-state flat-timing flat-clock \
	check-utilisation-csp_bank-revb revb-cone-check
SIGNOFF_RUNS := $(LEVELS) $(addsuffix -revb,$(REVB_LEVELS))
SIGNOFF_VERDICTS := $(BUILD)/signoff/verdicts
signoff_summary = python3 scripts/signoff_summary.py --verdicts $(1) --runs $(SIGNOFF_RUNS) --checks $(OWN_CHECKS)
.PHONY: signoff own-checks layout-csp_bank-revb layout-csp_top-revb $(addprefix signoff-,$(SIGNOFF_RUNS))
signoff:
	rm -rf $(SIGNOFF_VERDICTS)
	mkdir -p $(SIGNOFF_VERDICTS)
	-$(MAKE) --no-print-directory -k $(addprefix signoff-,$(SIGNOFF_RUNS))
	-$(MAKE) --no-print-directory own-checks
	$(call signoff_summary,$(SIGNOFF_VERDICTS))

# one full sign-off run of a level: its output in NAME.log and its exit status in NAME.status
# The two top runs take turns on TOP_SIGNOFF_THREADS cores: csp_top-route-2's full run held 12 GB in its
# own process, 7 GB in its ir step and 4 GB in each routing tile.
TOP_SIGNOFF_THREADS := 8
signoff_run = mkdir -p $(SIGNOFF_VERDICTS); \
	{ $(if $(filter csp_top,$(1)),flock $(BUILD)/signoff/top.lock) signoff run signoff/$(1).toml $(2) \
	-j $(if $(filter csp_top,$(1)),$(TOP_SIGNOFF_THREADS),$(THREADS)); echo $$? >$(SIGNOFF_VERDICTS)/$(3).status; } 2>&1 | \
	tee $(SIGNOFF_VERDICTS)/$(3).log; exit $$(cat $(SIGNOFF_VERDICTS)/$(3).status)
$(addprefix signoff-,$(LEVELS)): signoff-%: final-%
	$(call signoff_run,$*,,$*)

# revision B's runs, with folders of their own beside the base's; revb-sources runs once for both
layout-csp_bank-revb: final-csp_bank
	$(MAKE) --no-print-directory eco-revb
layout-csp_top-revb: layout-csp_bank-revb final-csp_top
	$(MAKE) --no-print-directory final-csp_top-revb
$(addprefix signoff-,$(addsuffix -revb,$(REVB_LEVELS))): signoff-%-revb: layout-%-revb revb-sources
	$(call signoff_run,$*,-D variant=revb --out $(BUILD)/signoff/$*-revb,$*-revb)

# each own check after every layout, failed or not, with its status in own-CHECK
own-checks:
	mkdir -p $(SIGNOFF_VERDICTS)
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check; echo $$? >$(SIGNOFF_VERDICTS)/own-$$check; done

# a run that is missing, one that failed, an own check that failed and one with an unparsed status,
# which the summary must refuse; a pass and an open run beside them, which it must pass
signoff-summary-case:
	rm -rf $(BUILD)/signoff-summary-case && mkdir -p $(BUILD)/signoff-summary-case
	cp tests/cases/signoff_summary/* $(BUILD)/signoff-summary-case/
	$(call signoff_summary,$(BUILD)/signoff-summary-case) >$(BUILD)/signoff-summary-case.log 2>&1; \
	status=$$?; cat $(BUILD)/signoff-summary-case.log; if [ $$status -ne 1 ]; then echo "signoff_summary.py gave $$status" >&2; exit 1; fi
	grep -qx "  csp_bank: SIGNOFF PASS csp_bank (exit 0): pass" $(BUILD)/signoff-summary-case.log
	grep -qx "  csp_tracker: SIGNOFF OPEN csp_tracker (exit 0): pass" $(BUILD)/signoff-summary-case.log
	grep -q "^  csp_top: no sign-off run: .*: FAIL" $(BUILD)/signoff-summary-case.log
	grep -qx "  csp_bank-revb: SIGNOFF FAIL csp_bank (exit 1): FAIL" $(BUILD)/signoff-summary-case.log
	grep -q "^  csp_top-revb: .*unparsed status.*: FAIL" $(BUILD)/signoff-summary-case.log
	grep -qx "  four-state: exit 2: FAIL" $(BUILD)/signoff-summary-case.log
	grep -qx "  flat-clock: did not run: FAIL" $(BUILD)/signoff-summary-case.log
	grep -qx "make signoff: FAIL: csp_top csp_bank-revb csp_top-revb .*" $(BUILD)/signoff-summary-case.log

# continuous integration
# Every step runs even after a failure elsewhere, and make ci fails if any did. The bank's checks wait
# for its placement, and the netlist levels for their synthesis.
CI_STEPS := mutants coverage model-tests signoff-summary-case $(addprefix bench-,$(LEVELS)) bench-stash-case probed-runs place-csp_bank check-floorplan-csp_bank check-floorplan-case \
	check-layout-case picture-case scan-shift-case scan-enable-case four-state four-state-case early-csp_bank early-csp_tracker early-csp_top \
	bus-plan bus-plan-case
ifdef CI
check-floorplan-csp_bank check-floorplan-case check-layout-case picture-case scan-shift-case scan-enable-case early-csp_bank: place-csp_bank
early-csp_tracker: synth-csp_tracker
early-csp_top bus-plan bus-plan-case: synth-csp_top
endif

.PHONY: revb-cone-check revb-cone-check-case
.PHONY: check-layout check-layout-case check-channels check-channels-case $(addprefix check-utilisation-,$(PARTITIONS)) check-utilisation-csp_bank-revb
.PHONY: $(addprefix check-slvt-,$(LEVELS)) $(addprefix check-clock-slew-,$(LEVELS))
.PHONY: bumps grid-drop flat-timing flat-clock flat-case flat-clock-case-csp_bank $(addprefix flat-clock-,$(PARTITIONS))
.PHONY: picture-case $(addprefix picture-,$(LEVELS)) $(addprefix congestion-,$(LEVELS))
.PHONY: four-state four-state-case scan-shift-case scan-enable-case $(addprefix scan-shift-,$(LEVELS))
.PHONY: revb-sources revb-patch bench-revb-csp_bank bench-revb-csp_top bench-revb-case bench-stash-case probed-runs
.PHONY: synth-revb eco-revb final-csp_top-revb eco-check eco-check-case eco-disturbance eco-disturbance-case
.PHONY: bus-plan bus-plan-case
.PHONY: signoff-summary-case ci ci-steps mutants coverage model model-tests check-floorplan-csp_top check-floorplan-case $(addprefix bench-,$(LEVELS)) $(addprefix early-,$(LEVELS))
ci:
	mkdir -p $(BUILD)
	touch $(CI_STAMP)
	$(MAKE) --no-print-directory -k -j 5 ci-steps CI=1

ci-steps: $(CI_STEPS)

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(BUILD)/$*
