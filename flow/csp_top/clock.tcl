source $::env(FLOW_DIR)/common/clock_util.tcl

# memories join the register tree after it is built
detach_memory_clocks

# gates near their registers, and one tree for gated and free registers
# The divider's gate is the source of cfg_clk and stays whole on its own branch.
split_clock_gates $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_SPLIT_CELL) *u_clk_div*
global_connect
ungate_registers *u_clk_div*
