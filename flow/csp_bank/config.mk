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

# synthesis
# Port widening stored the low slice's eight 256-bit queue lines as two words of 1,024 bits, so that
# the registers no longer had the RTL's names (sign-off's rtl check on csp_bank-route-4). The memories
# keep the words as written.
export SYNTH_MEMORY_ARGS = -nowiden

# clock gates
# With its port registers ungated the bank grew from 23,139 to 36,338 cells, the enables' muxes spread
# the line's selects over both channels, and global route overflowed by 8,235 (csp_bank-grt-10), so
# the bank keeps its port registers behind gates.
export UNGATED_PORT_REGISTERS = 0

# floorplan
# The outline is set by the top: two bank rows, a row channel and both strips make up three fifths of
# the top's width, so the bank is wider and shorter than its first outline (129.6 x 139.3 um). At the
# specification's 52% within its 16,800 um2 of die, none of three floorplans routed: 139.536 x 118.26 um
# with the control at the east end overflowed by 28,382 at global route, with the control between the
# macro pairs by 37,984, and 146.88 x 112.32 um with wider channels still by about 15,000 grid cells
# (csp_bank-grt-15 to -17), against 116 for csp_bank-route-5 at 44.8%. The bank therefore keeps
# csp_bank-route-5's die area (18,068 um2) in the shape that the top needs: wider channels for the
# vertical demand, which they cut by two thirds in csp_bank-grt-17, and bands of 112 and 40 rows for
# the crossings.
# The core is 141.912 x 125.28 um and leaves 11,098 um2 beside the macros, 46.4% for 5,150 um2 of cells.
export BANK_CORE_WIDTH = 141.912
export BANK_BAND_ROWS ?= 112
export BANK_SOUTH_ROWS ?= 40
# the stock sizing, which the width above overrides
export CORE_UTILIZATION = 36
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
# Each cell is placed in the part of the core of the data half or control that it feeds, so that short
# nets do not cross a macro (flow/csp_bank/regions.tcl); the port buffers are inserted there too.
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/csp_bank/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/csp_bank/post_global_place.tcl
# the flow drops the halo variables after the floorplan
export BANK_REGION_HALO_X = $(MACRO_ROWS_HALO_X)
export BANK_REGION_HALO_Y = $(MACRO_ROWS_HALO_Y)
export TNS_END_PERCENT = 100
# Repair after the clock tree aims 100 ps past zero, since the routed bank is only repaired again by the ECO
# stage and the tracker's estimates read about 130 ps better than its extracted routing (csp_tracker-eco-1).
export SETUP_SLACK_MARGIN = 100

# global route
# The band leaves a few thousand overflows over the macros beside the control column (csp_bank-grt-4);
# the global route keeps them and detailed routing takes them up.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# The incremental global route after repair_design had not ended after 50 minutes on that overflow, so
# the bank is routed by the project's own step (CONGESTED_LEVELS in the Makefile) and repaired by the ECO.

# detailed route
# From the 160 + 40-row floorplan the router reached 97 violations in 20 iterations and held at 52 from
# its 40th (csp_bank-route-4), so it stops at 20.
export DETAILED_ROUTE_END_ITERATION = 20

# ECO on the routed layout
# Net _01036_ (rsp_data[274] into the next scan flop) was routed on M4 across data macro 3 and shorts to
# its supply pins. Six north pins on M5 stand 12 nm beside a supply strap's end, and their wires ran down
# past it (M5.S.1, M5.S.2 at sign-off). The ECO routes these nets again with the nets that its repairs touch.
export ECO_REROUTE_NETS = _01036_ req_data[110] req_data[112] rsp_data[111] rsp_data[280] req_data[308] req_data[418]
