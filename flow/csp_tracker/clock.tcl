source $::env(FLOW_DIR)/common/clock_util.tcl

# the tree and its repair keep to RVT and LVT buffers
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# memories join the register tree after it is built
detach_memory_clocks

# gates near their registers, and one tree for gated and free registers
split_clock_gates $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_SPLIT_CELL)
global_connect
ungate_registers
