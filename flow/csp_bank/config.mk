export DESIGN_NAME = csp_bank
export DESIGN_NICKNAME = csp_bank
export DESIGN_JSON = designs/csp_bank.json
include $(dir $(lastword $(MAKEFILE_LIST)))../common/setup.mk

# memories
export BANK_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_LEF)/$(macro).lef)
# the SRAM views are typical only and serve both corners
export SLOW_VIEWS = $(foreach macro,$(BANK_MACROS),$(PLATFORM_LIB)/$(macro).lib)
export FAST_VIEWS = $(SLOW_VIEWS)

# floorplan
# The outline is sized from the synthesised cells with scan. Placement repair, the clock tree and hold
# repair added about a quarter to them, and the routed partition must stay within the specification's 52%.
export CORE_UTILIZATION = 40
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PIN_LAYER = M5

# routing stays below the top's bank buses on M6 and M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# scan chains run north and south in column bands, so that they cross the macro row only at its ends
export SCAN_ORDER = columns

# placement
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# global route
# The band leaves a few thousand overflows over the macros beside the control column (csp_bank-grt-4);
# the global route keeps them and detailed routing takes them up.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# The incremental global route after repair_design had not ended after 50 minutes on that overflow, so
# the bank is routed by the project's own step (CONGESTED_LEVELS in the Makefile) and repaired by the ECO.
