FLOW_HOME ?= /opt/orfs/flow
LEVELS := csp_bank csp_tracker csp_top
PARTITIONS := csp_bank csp_tracker
THREADS ?= 8
BUILD := $(CURDIR)/build

# one flow run per level, with its databases straight under build/LEVEL
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(BUILD)/$(1) \
	RESULTS_DIR=$(BUILD)/$(1) \
	LOG_DIR=$(BUILD)/$(1)/logs \
	REPORTS_DIR=$(BUILD)/$(1)/reports \
	OBJECTS_DIR=$(BUILD)/$(1)/objects \
	NUM_CORES=$(THREADS) \
	SET_RC_TCL=$(CURDIR)/flow/common/rc.tcl \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

.PHONY: all synth signoff ci
all: $(addprefix final-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

# stages
$(addprefix synth-,$(LEVELS)): synth-%:
	$(call orfs,$*) $(BUILD)/$*/1_2_yosys.v
	@grep -E "cells$$|Chip area" $(BUILD)/$*/reports/synth_stat.txt | tail -2

$(addprefix floorplan-,$(LEVELS)): floorplan-%: synth-%
	$(call orfs,$*) floorplan

$(addprefix place-,$(LEVELS)): place-%: floorplan-%
	$(call orfs,$*) $(BUILD)/$*/3_3_place_gp.odb
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/common/place_report.tcl RUN_LOG_NAME_STEM=3_3_place_report run

$(addprefix cts-,$(LEVELS)): cts-%: place-%
	$(call orfs,$*) cts

$(addprefix route-,$(LEVELS)): route-%: cts-%
	$(call orfs,$*) route

$(addprefix final-,$(LEVELS)): final-%: route-%
	$(call orfs,$*) finish

# checks
$(addprefix check-floorplan-,$(PARTITIONS)): check-floorplan-%:
	openroad -python -exit scripts/check_floorplan.py --level $* --odb build/$*/3_3_place_gp.odb

$(addprefix early-,$(LEVELS)): early-%:
	signoff run signoff/$*.toml --early $(if $(filter $*,$(PARTITIONS)),build/$*/3_3_place_gp.odb,build/$*/1_2_yosys.v)

signoff: all
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml &&) true

ci:
	.ci/run

$(addprefix clean-,$(LEVELS)): clean-%:
	rm -rf $(BUILD)/$*
