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
# Utilisation is counted over the core less the macros and their halos, and the bank is held between
# 52.0% and 53.5%. It keeps the height of csp_bank-route-5 (core 128.52 x 138.24 um), the only one of
# its shapes that came near routing, with bands of 160 and 40 rows: about 1,100 nets cross the macro
# row east to west at its middle (placement of csp_bank-route-6), against about 1,650 horizontal tracks
# on M2 and M4 in 54 um of bands, where the 112 and 40 rows of csp_bank-route-6 gave about 1,250 and
# overflowed by 2,306 over the macro row. The width comes from the cells of csp_bank-route-8, 4,872 um2
# at 51.2% of 9,509 um2: held at 52.65%, they need 9,253 um2 beside the 8,347 um2 of macros and halos,
# which is 127.3 um over 138.24 um. At 127.44 um (a multiple of 0.216 um) they stand at 52.6% of
# 9,270 um2, and revision B's 160 or so cells keep the bank within 53.5%. The narrowing comes off the
# two channels, which stay at 16.6 um.
export BANK_CORE_WIDTH = 127.44
export BANK_BAND_ROWS ?= 160
export BANK_SOUTH_ROWS ?= 40
# the stock sizing, which the width above overrides
export CORE_UTILIZATION = 36
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PIN_LAYER = M5
export BANK_CENTRE_PINS = rsp_ready
# the M5 straps of flow/csp_bank/power.tcl, whose tracks the pins keep off
export STRAPS_M5 = 0.12 0.072 0.3 5.4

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
# With a quarter of every layer held back, about 30 nets of the bands spilled across the data macros at
# their middle, where no horizontal layer is free (920 horizontal overflows after 20 congestion
# iterations, 254 vertical at the channels' north ends), most of them check bits between the channels
# and the check macro's west pins. The horizontal layers and M3 keep less in reserve, as the detailed
# router found room for the 116 overflows of csp_bank-route-5 and left 16 violations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# The adjustments are set again ahead of global route, since the floorplan's were kept in the database.
export LAYER_ADJUSTMENTS = M3 0.15 M4 0.15 M5 0.15
# On the 127.44 um core the north band is 1.7 um shorter for the same cells, and global route kept 10
# overflows of one track each after its 30 iterations, 8 of them on M4 in the band above channel B
# (csp_bank-route-9's first global route). Global route alone keeps 12% of M3 to M5 in reserve.
export GRT_LAYER_ADJUSTMENTS = M3 0.12 M4 0.12 M5 0.12
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/pre_global_route.tcl
# The extracted slews of csp_bank-route-8 read 12% above a global route's estimates at the median and 46%
# above them at the 99th percentile, most on long nets detoured around the macros, and 90 pins that repair
# at global route had passed failed after routing (the worst 424 ps against 320, 211 to 423 ps in a
# fresh global route of the same layout). Slew repair at global route stops 30% below the limit.
export GRT_SLEW_MARGIN = 30

# detailed route
# From the 160 + 40-row floorplan the router reached 97 violations in 20 iterations and held at 52 from
# its 40th (csp_bank-route-4), so it stops at 20.
export DETAILED_ROUTE_END_ITERATION = 20

# clock tree
# The tree of csp_bank-route-6 reached 394.9 ps at its latest registers (the line's data registers),
# 255.1 ps at its earliest, against the plan's 250 ps and 100 ps inside a partition. The tracker's tree,
# with the gate copies hung on the nets above the leaves after the build, spread the bank's sinks from
# 251 to 425 ps, since its 708 gate copies loaded those nets with up to 46 pins (csp_bank-cts-3). The
# bank's tree is built to the gate copies' clock pins instead, with the free registers in like groups
# on buffers of their own, and reached 230 to 295 ps. Each SRAM clock keeps a buffer of its own. With the
# clock pin over the root (flow/csp_bank/floorplan.tcl) the routed tree reached 186 to 273 ps, 21 ps of
# it from the pin, against 220 to 290 ps and 45 ps (csp_bank-route-9 and -8, extracted, slow corner).
# The tree builder took SLVT buffers where it was given none (csp_bank-grt-18's tree), which the plan
# keeps off the clock tree.
export CTS_ARGS += -buf_list BUFx24_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export CLOCK_GATE_SPLIT_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_TAP = sink
export CLOCK_FREE_BUFFER = BUFx8_ASAP7_75t_L
export MEMORY_CLOCK_BUFFER = 1

# ECO on the routed layout
# The extracted routed bank of csp_bank-route-7 (0 router violations) had setup -85.1 ps and hold -113.0
# ps on 1,001 endpoints, the registers behind gate copies clocked up to 180 ps after the input ports'
# reference. The repair and reroute of 758 to 1,126 cells took setup to -918 ps (hold repair allowed to
# spend setup) and -327 ps (not allowed), with 23 and 32 router violations, since the paths into the
# late registers carry both the hold and the setup misses. The bank keeps its routing and takes
# flavour swaps only, and the hold misses stay open with the tree's skew, their cause.
export ECO_SWAP_ONLY = 1
# csp_bank-route-9 kept ten hold misses of up to 27.9 ps at FF after the swaps (req_set[1] into the
# queue's entry_set registers, whose leaf buffer sits at the end of a long wire), and one M3 spacing
# marker, since mirrored in its flop's own footprint. The HB2 hold cells that closed them on the tag
# macro's request inputs cost 108 ps of setup on ce_in at 841 ps outside each pin (-50.4 ps, csp_bank-eco-5),
# so hold misses now take the delay ladder's cells, sized to the slack they move.
# With the ladder alone 288 data cells went in, and the reroute of their 397 nets ran some of them round
# the channels: req_data[315]'s gate drove 43.8 fF over a 35 um span (-169.6 ps before the swap pass,
# csp_bank-eco-6's first ECO). Slower flavours on the short paths come first, as in the tracker, so
# that fewer nets are routed again.
export ECO_HOLD_SWAPS = 1
export ECO_DELAY_LADDER = 1
export ECO_LADDER_SETUP_MARGIN = 5
export ECO_LADDER_HOLD_MARGIN = 4
# At 841 ps outside each pin the swaps left -69.9 ps on csp_bank-route-10, rsp_ready through four wire
# buffers into the response register's gate enables and the response register's long wires to the
# rsp_data pins. Drivers on such paths are sized up, and their nets routed again.
export ECO_SETUP_REPAIR = 1
export ECO_SLEW_SIZING = 1
export ECO_REROUTE_DRC = 1
export ECO_DRC_FLIP = 1
export ECO_SETUP_TARGET = 20
export ECO_HOLD_MARGIN = 10
# The ports' budgets against sign-off's reference register at each corner (flow/common/eco.tcl): the ECO of
# csp_bank-eco-6 read its 83 input-to-register hold paths at +5 to +11 ps, and sign-off at down to -23.4 ps.
# The figure is the SDC's budget outside every pin.
export ECO_PORT_BUDGET = 841
