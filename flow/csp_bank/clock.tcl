source $::env(FLOW_DIR)/common/clock_util.tcl

# memories join the register tree after it is built
detach_memory_clocks
