export DESIGN_NAME = csp_top
export DESIGN_NICKNAME = csp_top
export DESIGN_JSON = design.json
include $(dir $(lastword $(MAKEFILE_LIST)))../common/setup.mk

# partitions
# Each is read as its own abstract, so synthesis leaves them as black boxes in the top's netlist.
export PARTITIONS = csp_bank csp_tracker
# The partitions' SRAM models are read so that their wrappers resolve, and the clock gate and reset
# synchroniser wrappers hold kit cells, which come from Liberty.
export VERILOG_FILES = $(shell python3 $(PROJECT_DIR)/scripts/design_files.py $(PROJECT_DIR) $(DESIGN_JSON) --models)
export MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256
export KIT_CELLS = ICGx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
export SYNTH_BLACKBOXES = $(PARTITIONS) $(MEMORIES) $(KIT_CELLS)
# Their views are read once the partitions are built, so that synthesis of the top can start earlier.
export ADDITIONAL_LEFS = $(wildcard $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/$(block).lef))
export SLOW_VIEWS = $(wildcard $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/$(block)_slow.lib))
export FAST_VIEWS = $(wildcard $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/$(block)_fast.lib))

# floorplan
export CORE_UTILIZATION = 40

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
