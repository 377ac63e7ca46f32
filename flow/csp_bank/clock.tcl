source $::env(FLOW_DIR)/common/clock_util.tcl

# the tree and its repair keep to RVT and LVT buffers
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# memories join the register tree after it is built
detach_memory_clocks

# gates near their registers, and a tree that ends at the gates
split_clock_gates $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_SPLIT_CELL)
source $::env(FLOW_DIR)/common/scan.tcl
buffer_gate_test_pins scan_mode $::env(SCAN_BUFFER) $::env(SCAN_FANOUT) $::env(CLOCK_GATE_SPAN)
global_connect
buffer_free_registers $::env(CLOCK_GATE_SINKS) $::env(CLOCK_FREE_BUFFER)
detach_gated_registers
