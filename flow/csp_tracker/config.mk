export DESIGN_NAME = csp_tracker
export DESIGN_NICKNAME = csp_tracker
export DESIGN_JSON = designs/csp_tracker.json
include $(dir $(lastword $(MAKEFILE_LIST)))../common/setup.mk

# memories
export TRACKER_MACROS = fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(TRACKER_MACROS),$(PLATFORM_LEF)/$(macro).lef)
# the SRAM views are typical only and serve both corners
export SLOW_VIEWS = $(foreach macro,$(TRACKER_MACROS),$(PLATFORM_LIB)/$(macro).lib)
export FAST_VIEWS = $(SLOW_VIEWS)

# floorplan
# The outline is sized from the synthesised cells with scan. Placement repair, the clock tree and hold
# repair added about a quarter to them, and the routed partition must stay within the specification's 54%.
# The tracker is wider still, since the top's north-south buses cross it on M7 alone: at 42% a global
# route trial of the top overflowed over it (csp_top-grt-2).
export CORE_UTILIZATION = 34
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# supply straps: width, spacing between the pair, offset from the core edge, pitch
# The floorplan keeps pins off the tracks that these straps take where they reach the edges.
export STRAPS_M5 = 0.12 0.072 0.3 5.4
export STRAPS_M6 = 0.288 0.096 0.513 5.4

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.64
export TNS_END_PERCENT = 100
# Repair after the clock tree and global route aims 100 ps past zero: on csp_tracker-eco-1 the global
# route's estimate read about 130 ps better than the extracted routing (-79 against -211 ps).
export SETUP_SLACK_MARGIN = 100
