source $::env(FLOW_DIR)/common/clock_util.tcl

# gates and memory clocks on the built tree
regate_registers
attach_memory_clocks

# port budgets from the mean clock arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# delay cells for hold
# The SRAM inputs need about 50 ps of hold at every corner, and buffers alone took over 4,600 cells in
# the tracker, more than the rows beside its macros hold. The platform bars the HB delay cells with
# every other xp cell; hold repair may use them.
unset_dont_use [get_lib_cells HB*]

# timing repair
repair_timing_helper

# hold at the ports
# The first pass keeps the setup margin and left the bank's port-fed registers up to 56 ps short of
# hold (csp_bank-cts-2). A second pass may spend setup slack down to zero.
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement
