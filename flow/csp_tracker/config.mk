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
# The tracker stands above the top's spine, where the top's east-west buses need not cross it. Its
# height is that of the two buffer macros: with the bank's height (109.08 x 118.26 um) its global
# route overflowed over the whole core (csp_tracker-grt-1). Utilisation is counted over the
# core less the macros and their halos (3,394 um2 at this height) and held between 54.0% and 55.5%.
# The width is derived at 54.75% from the cells after the tree and the 140 um2 that global route's
# repairs added on csp_tracker-route-6. The new netlist's tree held 5,289 um2 of cells at a width of
# 140.022 um and 5,183 um2 at 138.888 um (csp_tracker-route-7's first two starts), so about 5,320 um2
# ask 9,711 um2 of placeable core. The stash match added 247 um2 at synthesis (6,985 against 6,738 um2
# with the macros), so about 5,570 um2 ask 10,173 um2, and the core is 141.588 um wide (die 142.668 x
# 96.93 um, 13,829 um2).
export TRACKER_CORE_HEIGHT = 95.85
export TRACKER_CORE_WIDTH = 141.588
# the stock sizing, which the outline above overrides
export CORE_UTILIZATION = 34
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# supply straps: width, spacing between the pair, offset from the core edge, pitch
# The floorplan keeps pins off the tracks that these straps take where they reach the edges.
export STRAPS_M5 = 0.12 0.072 0.3 5.4
export STRAPS_M6 = 0.288 0.096 0.513 5.4
# The abstract's M6 obstruction is the tracker's own shapes there (flow/common/views.tcl), so that the
# top can route between them: its supply straps and its own wires cover 24.7% of the layer
# (csp_top-grt-57).
export VIEW_DETAIL_LAYERS = M6

# routing
# With a quarter of every layer held back, the low half's wires from the north pins and the high half's
# from the south pins, which cross the middle of the core to their buffer macros, overflowed M3 and M5
# in a band at the upper macro's lower end (csp_tracker-grt-5). M3 to M5 keep less in reserve, as in the
# bank, and the adjustments are set again ahead of global route.
export LAYER_ADJUSTMENTS = M3 0.15 M4 0.15 M5 0.15
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/pre_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.64
# Buffers on the wires from the pins over the buffer macros are legalised up to the macros' width away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}
export LEGALISE_REACH = 1000 200
# Every repair of slew and capacitance aims 35% under the Liberty limit. The extracted routing of
# csp_tracker-route-4 read up to 1.51 times the slew that global route's estimate had given the same pins
# (net2123, 17.3 fF estimated against 23.5 fF extracted), and left 1,169 pins over 320 ps at SS.
export SLEW_MARGIN = 35
export GRT_SLEW_PASSES = 2
export TNS_END_PERCENT = 100
# Repair after the clock tree and global route aims 100 ps past zero: on csp_tracker-eco-1 the global
# route's estimate read about 130 ps better than the extracted routing (-79 against -211 ps).
export SETUP_SLACK_MARGIN = 100
# The sign-off run on csp_tracker-route-4 found hold 1.8 ps short at FF on an input port with the flow at
# 10, so the inputs keep 10 ps more after the tree. At 20 for every endpoint, 3,578 scan links between
# neighbouring registers fell under the margin, against 940 at 10, and the hold buffers after the tree
# took 640 um2, against 348 um2 with the inputs alone at 20 (both on csp_tracker-route-6's placement).
export HOLD_SLACK_MARGIN = 10
export PORT_HOLD_MARGIN = 10

# clock tree
# In trials of the tree on one placement, the largest tree buffers, LVT gates hung on the nets above the
# leaves and a buffer of its own for each SRAM clock took the estimated insertion below the clock port from
# 277 to 219 ps, and the skew from 81 to 50 ps (those trials used SLVT buffers, which the plan keeps off
# the clock tree). The routed tree of csp_tracker-route-4 had 286 and 98 ps.
export CTS_ARGS += -buf_list BUFx24_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export CLOCK_GATE_SPLIT_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_TAP = parent
export MEMORY_CLOCK_BUFFER = 1

# ECO on the routed layout
# The tracker's misses are a few paths of small logic cells and two input ports' hold buffers, which a
# flavour swap mends without moving a cell or a wire: the top is routed on the tracker's LEF as it stands.
export ECO_SWAP_ONLY = 1
export ECO_SETUP_TARGET = 20
# The router's violations are left to the ECO: after 43 iterations two M3 spacing markers against the
# supply's via stacks remained, and its later iterations took 9 minutes each (csp_tracker-route-6's
# first start), so the router stops at 20 and the ECO routes the nets of its last violations again.
export DETAILED_ROUTE_END_ITERATION = 20
export ECO_REROUTE_DRC = 1
export ECO_HOLD_MARGIN = 10
# csp_tracker-route-7 kept 12 hold misses of up to 4.2 ps at FF after the swaps, eleven of them inputs
# into gated entry registers and one scan link behind an HB4 hold cell. Hold buffers and a reroute of
# their nets, as in the bank, stopped the router on a scan enable pin beside them (DRT-1231, no access
# point), so the tracker mends them by slower flavours on the failing paths and keeps its wires.
export ECO_HOLD_SWAPS = 1
# On csp_tracker-route-8 the swaps left hold -23.0 ps at FF, on the fill data inputs into registers
# clocked 70 ps after the ports' reference (fill_data[41], -17.6 ps). The resizer's hold buffers there
# cost more setup than its estimate of the new nets showed: an HB4 of 151.8 ps on fill_data[56] took the
# finished tracker to -72.4 ps (csp_tracker-eco-4's first ECO), so the tracker takes no hold buffers.
# The swaps left -57.6 ps of setup, go_state through nine SLVT levels into the entries' no_install
# flags. Drivers on what still fails are sized up, and their nets routed again.
export ECO_SETUP_REPAIR = 1
# The setup that sizing leaves is entry registers clocked up to 53 ps before the ports' reference, with
# 19 to 50 ps of hold at FF on their data pins, and the hold misses are inputs with 46 to 123 ps of setup
# at SS (sign-off of csp_tracker-eco-4). A delay cell sized to each goes on the register's clock pin or in
# front of the data pin (flow/common/eco_reroute.tcl), within 5 ps of setup and 4 ps of hold.
export ECO_DELAY_LADDER = 1
export ECO_LADDER_SETUP_MARGIN = 5
export ECO_LADDER_HOLD_MARGIN = 4
