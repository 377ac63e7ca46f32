export PLATFORM = asap7
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export PLATFORM_LIB = $(PLATFORM_DIR)/lib/NLDM
export PLATFORM_LEF = $(PLATFORM_DIR)/lef

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(shell python3 $(PROJECT_DIR)/scripts/design_files.py $(PROJECT_DIR) $(DESIGN_JSON))
export SDC_FILE = $(FLOW_DIR)/sdc/$(DESIGN_NAME).sdc
export LEVEL_SDC = $(SDC_FILE)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = $(FLOW_DIR)/common/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_DONT_USE = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8
export UNGATED_PORT_REGISTERS ?= 1
# Groups of 24 registers behind an ICGx4 gave clock pins 155.6 ps of slew at the typical corner (the
# tracker's sign-off run on csp_tracker-route-2, 60 ps allowed); groups of up to 12 stayed under.
export CLOCK_GATE_SINKS = 12
export CLOCK_GATE_SPAN = 20
export CLOCK_GATE_SPLIT_CELL = ICGx4_ASAP7_75t_R

# corners
export CORNERS = slow fast
export ADDITIONAL_LIBS = $(SLOW_VIEWS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_VIEWS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_VIEWS)
# the typical corner serves only the partitions' timing views and sign-off's typical checks
export TYPICAL_VIEWS ?= $(SLOW_VIEWS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYPICAL_VIEWS)

# floorplan and power
export FOOTPRINT_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/power.tcl
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export GPL_TIMING_DRIVEN = 0
export SKIP_REPORT_METRICS = 0

# clock tree
# The clock gates that synthesis adds are split so that none clocks more than CLOCK_GATE_SINKS registers,
# and stand aside while the register tree is built (clock.tcl). What the tree builder still takes as
# macro sinks, the top's partitions and its divider gate, it clusters in groups of up to 16 rather than
# four. Timing repair after the tree stopped on the bank with ODB-0445 while the tree's non-default rule
# stood, so the tree has none.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 16 -macro_clustering_max_diameter 40 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/$(DESIGN_NAME)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/post_global_route.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# scan
# Flops become scan flops ahead of the outline, which the partitions size from their cell area, and the
# chains are stitched by location after global placement. A level's chains take scan_in and scan_out
# from SCAN_FIRST_CHAIN on.
export SCAN_CHAINS = 8
export SCAN_FIRST_CHAIN = 0
export SCAN_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_FANOUT = 24
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_chains.tcl
