export DESIGN_NAME = csp_top
export DESIGN_NICKNAME = csp_top
export DESIGN_JSON = design.json
include $(dir $(lastword $(MAKEFILE_LIST)))../common/setup.mk

# partitions
# Each is read as its own abstract, so synthesis leaves them as black boxes in the top's netlist.
export PARTITIONS = csp_bank csp_tracker
export BUILD_HOME ?= $(PROJECT_DIR)/build
# The partitions' SRAM models are read so that their wrappers resolve, and the clock gate and reset
# synchroniser wrappers hold kit cells, which come from Liberty.
export VERILOG_FILES = $(shell python3 $(PROJECT_DIR)/scripts/design_files.py $(PROJECT_DIR) $(DESIGN_JSON) --models)
export MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
export KIT_CELLS = ICGx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
export SYNTH_BLACKBOXES = $(PARTITIONS) $(MEMORIES) $(KIT_CELLS)
# Their views are read once the partitions are built, so that synthesis of the top can start earlier.
export ADDITIONAL_LEFS = $(wildcard $(foreach block,$(PARTITIONS),$(BUILD_HOME)/$(block)/views/$(block).lef))
export SLOW_VIEWS = $(wildcard $(foreach block,$(PARTITIONS),$(BUILD_HOME)/$(block)/views/$(block)_slow.lib))
export FAST_VIEWS = $(wildcard $(foreach block,$(PARTITIONS),$(BUILD_HOME)/$(block)/views/$(block)_fast.lib))
export TYPICAL_VIEWS = $(wildcard $(foreach block,$(PARTITIONS),$(BUILD_HOME)/$(block)/views/$(block)_typical.lib))
export ADDITIONAL_GDS = $(foreach block,$(PARTITIONS),$(BUILD_HOME)/$(block)/6_final.gds)
# Synthesis leaves the partitions' Liberty out: the reader passes their generate variables as parameters,
# which a Liberty cell lacks, so only timing reads these views.
export ADDITIONAL_LIBS =

# synthesis
# The reader keeps the hierarchy where it can, so that the line select's pair stages (csp_rsp_pair,
# marked keep_hierarchy) stay modules of their own, which the floorplan finds by instance name. The
# flatten step of synthesis then removes every other level.
export SYNTH_SLANG_ARGS = --best-effort-hierarchy

# clock gates
# The top's line storage takes its data from the pins, and muxes in place of its gates would cost three
# cells for each of several thousand registers (the bank went from 23,139 to 36,338 cells), which the
# top's cell limit does not leave. Its port registers stay gated.
export UNGATED_PORT_REGISTERS = 0

# clock tree
# The top builds its own trunk (clock.tcl): a feed from the clock pin beside the tracker to a hub at
# the spine's centre, an arm along the spine just above the four bank pins, the tracker pin off the
# hub, and a copy of the feed with arms along the host strip and the spine and taps for groups of
# the top's registers and for the divider's gate. The tree builder grows only the leaves below the taps, and pad buffers after it (trunk.tcl)
# balance the taps against the partitions. The stock tree clocked the bank pins 1,302 to 1,382 ps after
# the clock pin at the slow corner, and the top's registers 595 to 897 ps.
# The trunk and the leaves are LVT, as in the partitions. Timed alone on this floorplan, BUFx12f in LVT
# 112 um apart reaches the bank pins in 306 ps at the slow corner, against 322 ps 110 um apart, where
# the feed ends in two buffers 2 um apart, and 315 ps with BUFx16f (csp_top-trunk-1).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list BUFx24_ASAP7_75t_L \
	-root_buf BUFx24_ASAP7_75t_L
export POST_CTS_TCL = $(FLOW_DIR)/csp_top/trunk.tcl
export CLOCK_GATE_TAP = parent
export TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
export TRUNK_STEP = 112
export TRUNK_PAD_BUFFER = BUFx4_ASAP7_75t_L
export TRUNK_PAD_DELAY = 26
export TRUNK_GROUP_SINKS = 1000
export TRUNK_GROUP_SPAN = 170
# Offsets from the bank pins at the slow corner. The final partitions carry about the same insertion
# (csp_bank-route-9 185.7 to 273.0 ps, csp_tracker-route-7 182.0 to 254.9 ps, nominal on the extracted
# layouts), so the tracker pin is clocked with the bank pins; with the 63 ps that the earlier views asked
# for, its registers would reach 618 ps against the 590 ps limit. The top's registers are aimed 230 ps
# after the bank pins on average, the middle of the bank's own registers, which leaves about 100 ps
# below the 590 ps limit for the spread of the leaves. A tap branches where the trunk reaches it at least
# TRUNK_LEAF_DELAY ahead of its registers, which leaves room for its leaf tree (70 to 170 ps) and pads.
# The divider's gate and the cfg_clk leaves take about 125 ps.
export TRUNK_TRACKER_OFFSET = 0
export TRUNK_REGISTER_OFFSET = 230
export TRUNK_LEAF_DELAY = 230
export TRUNK_DIVIDER_DELAY = 125

# scan
# The partitions' chains take scan_in and scan_out [39:0], and the top's own flops the eight above.
export SCAN_FIRST_CHAIN = 40
# The chains are stitched again by clock leaf once the tree is built, which took the hold buffers from
# 7,603 to 2,562, 514 of them on scan inputs against 5,442 (csp_top-cts-1).
export SCAN_RESTITCH_CTS = 1

# floorplan
# The four banks stand in one row along the south edge with their pins facing north into a spine of the
# top's logic, and the tracker stands above the spine at the middle under the host strip (floorplan.tcl).
# The bus plan (bus_plan.toml, make bus-plan) needs a spine of 61.7 um, at which its fullest cut,
# through the middle of the centre group, stands at 70%. The spine takes the rest of the die goal's
# height instead, 71.01 um, where that cut's 2,126 wires use 61% of 3,496 tracks. The engine strip holds only the
# engine pins and their via stacks, and the host strip the host port's registers, as in
# csp_top-grt-17. In two rows of two every bank line turned along its pin edge and ran on M6 over the
# bank, and global route overflowed by 33,175 horizontally there (csp_top-grt-17).
export CORE_UTILIZATION = 40
export PARTITION_CHANNEL = 5.4
export ENGINE_STRIP = 10.8
export SPINE_HEIGHT = 71.01
export HOST_STRIP = 21.6
export SIDE_MIN = 5.4
export TOP_DIE_LIMIT = 195000
# the tracker east of the die's middle (floorplan.tcl); 29.376 um moved the overflow with it
# (csp_top-grt-50)
export TRACKER_SHIFT = 0
# one inverter for each tracker fill pin on host_rx's line register, at the pin (floorplan.tcl)
export TRACKER_FILL_TAPS = 1
# the engine pins' span inside the tracker's edges
export CENTRE_INSET = 4.32
export CLOCK_PIN_OFFSET = 3.0
# length of the edge beside each host line bus that its headers take
export HEADER_PIN_SPAN = 30
export MACRO_PLACE_HALO = 1.08 1.08
# The channels between the banks keep no rows. With rows there, the placer filled the channel between
# banks 1 and 2 with 1,257 of the engine ports' input buffers, midway between their pins on the south
# edge and their registers in the spine, and the lines converging on them overflowed the tracks over
# both banks by about 3,000 (csp_top-grt-40). A halo of 2.8 um on each side leaves no row in a 5.4 um
# channel, and the ports' buffers go to the engine strip or the spine.
export MACRO_ROWS_HALO_X = 2.8
# Rows cut at the grids' 0.54 um halo left each partition edge's first rail without M5 vias (csp_top-ir-1).
export MACRO_ROWS_HALO_Y = 1.08

# timing repair
# Repair worked on the worst tenth of the endpoints while the bank responses reached the shared bus and
# the banks' rsp_ready across the die in one cycle (6,398 endpoints after the tree, csp_top-route-1),
# which left the ingress head into the bank request registers unsized (-453.8 ps over 910 endpoints in
# csp_top-grt-9, through a BUFx2 on 50 fF and a NAND2x1 at 308 ps). With the response path registered
# (commit 02ad1df) it works on every endpoint again.
# On the stock register tree (580 to 875 ps of insertion at the fast corner) hold repair met 11,177
# endpoints, so csp_top-route-1 was routed with SKIP_HOLD_REPAIR = 1. On the top's own trunk it met 6,308
# and cleared them with 6,523 delay cells.

# final report with the supply mesh's resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/csp_top/final.tcl

# routing
# The buses between the strips and the partitions run on M4 to M7, whose wide pitch and few pins
# leave detailed routing room, so global routing keeps only a tenth of their tracks in reserve. With
# a quarter kept on M4 and M5 as on M2 and M3, the global route of csp_top-grt-44's tree kept 6,288
# of overflow at its sixth iteration, against 2,217 with a tenth, and 1,087 after twelve
# (csp_top-grt-51).
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export LAYER_ADJUSTMENTS = M4 0.1 M5 0.1 M6 0.1 M7 0.1
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# The north row's crossings exceed the tracks over the tracker (csp_top-grt-8), so the top is globally
# routed by the project's step that keeps the overflow (CONGESTED_LEVELS in the Makefile). Its first
# detailed route (csp_top-route-1, from a global route overflow of 1,261) was stopped after four
# iterations with 11,909 violations left; from the frozen RTL's overflow of 278 (csp_top-grt-11),
# seven iterations left 2,627 (csp_top-route-2), still falling at the last, so the
# router now has twenty. Global routing gets twelve congestion iterations, with a report after each:
# on this floorplan and RTL (make-signoff-1) the reports' overflow markers fell to 3,092 at the
# twelfth and stayed between 3,176 and 3,542 up to the twenty-first, while an iteration's time grew
# from 3 to 19 minutes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 12 -congestion_report_iter_step 1 -verbose
# The top's east-west wires may cross the tracker on M6 between the tracker's own M6 shapes
# (flow/csp_top/tracker_m6.tcl). With the whole layer obstructed, the wires that the spine under the
# tracker's west end cannot take were routed over the tracker's west end at capacity 0: on one
# repaired placement the total overflow fell from 1,997 to 376 with the routed tracker's 8,111 M6
# shapes (csp_top-grt-55, csp_top-grt-57).
export TRACKER_M6_ROUTING = 1
export DETAILED_ROUTE_END_ITERATION = 19

# placement
# In routability mode the placer inflated the top's cells to 2.7 times their area against a congestion
# of 1.43 and then diverged (GPL-0305), so the top is placed for wirelength alone until its buses are
# planned onto M6 and M7.
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
# In global placement the fences' groups converge first, and on the way to the stock overflow of 0.1
# the other cells' wire can grow from 1.69 to 3.19 m while 10,000 of them leave the spine for the
# regions beside the tracker (csp_top-grt-43, csp_top-grt-45). csp_top-grt-44's run ended at the
# placer's divergence check before that spread; an overflow target of 0.3 also prevents it, but
# routed worse (csp_top-grt-48). On the partitions of this round the placer stopped at that check with
# an error (GPL-0305, csp_top-cts-2's first global placement), so the target of 0.3 is set, with which
# csp_top-cts-2 was placed.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.3

# detailed placement
# Repair buffers on the buses land over the partitions and must reach a channel or strip, up to half a
# bank's height (48 um) away, beyond the detailed placer's default reach of 100 rows. The reach is in
# microns.
export DETAIL_PLACEMENT_ARGS = -max_displacement {800 200}

# port fences
# The memory write port's registers missed their west pins by up to 954 ps, placed in the centre region
# after the buses that feed them (csp_top-grt-10). They get a fence along the west edge with a quarter
# of its area in registers. The centre group and the memory port's waiting line get fences of their own
# (floorplan.tcl).
export PORT_FENCES = memory
export PORT_FENCE_FILL = 0.25
export PORT_FENCE_GAP = 2.16
export CENTRE_FENCE = 1
# The centre group and the ingress fill their fences to 40%. At 48%, just under the placement density,
# they stood closest to the span of the tracker's line pins, but their own wiring and the lines through
# them overflowed 19,713 tracks at the third congestion iteration against 15,138 at 40% with the rest
# unchanged (csp_top-grt-46, csp_top-grt-48); 34% gained nothing more (csp_top-grt-49).
export CENTRE_FENCE_FILL = 0.40
export CENTRE_CONE_DEPTH = 4
export FRONT_CLEAR = 10.8
export REQUEST_FENCES = 1
export INGRESS_FENCE = 1
# the ingress over the centre group, under the tracker's clear band (floorplan.tcl)
export INGRESS_ABOVE_CENTRE = 1
export HOST_FENCE = 1
# The memory write buffer has a fence. Its registers can be held in place through global placement
# instead (place, with the hooks below); held, and with the overflow target, they routed worse
# (csp_top-grt-48) than fenced (csp_top-grt-44).
export MEMORY_BUFFER_FENCE = 1
ifeq ($(MEMORY_BUFFER_FENCE),place)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/csp_top/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/csp_top/post_global_place.tcl
endif
