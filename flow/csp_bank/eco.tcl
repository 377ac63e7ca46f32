source $::env(FLOW_DIR)/common/clock_util.tcl

# memory clocks on the built tree
attach_memory_clocks

# port budgets from the mean clock arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# timing repair
repair_timing_helper
detailed_placement
check_placement
