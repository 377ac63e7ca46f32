source /opt/signoff/sdc.tcl
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

# core clock
set clk_period 1176
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# configuration clock
# The gate in the divider passes every second core pulse, so cfg_clk rises with clk and stays high for half a core period.
if {$mode eq "func"} {
  set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *clk_div*]
  create_generated_clock -name cfg_clk -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $divider_gate -filter "direction == output"]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# tied partition outputs
# The tracker ties live_count[5] (at most 24 live entries) and up_opcode[0] (it never issues read-own) low,
# so its timing views give those pins no arc; holding them at 0 keeps their readers constrained.
set_case_analysis 0 [get_pins {u_tracker/live_count[5] u_tracker/up_opcode[0]}]

# test mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test [expr {$mode eq "shift" ? 1 : 0}]
  # signoff holds the scan controls per mode; the flow leaves them free so that shift paths get hold repair
  set_case_analysis $test [get_ports scan_en]
  # scan_mode follows scan_en in both modes, and in shift it opens the divider gate and bypasses the reset synchronisers
  set_case_analysis $test [get_ports scan_mode]
} else {
  # The flow times the scan controls against the functional clock, although they change only at the shift
  # rate. Their setup gets the eight core cycles that fit in a shift period, and hold stays at the same edge.
  # The scan shift simulation (make scan-shift-csp_top) fails if either control changes less than eight
  # core cycles before a clock edge.
  # Both count capture cycles: a hold multiple counts launch cycles by default between clocks, which put
  # the hold edge of the cfg_clk registers 8.2 ns late (csp_top-route-1, -9,176.8 ps at cfg_rst_q_n).
  set_multicycle_path -setup -end 8 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold -end 7 -from [get_ports {scan_en scan_mode}]
  # cfg_clk exists only in func, where signoff holds both controls, so its registers take no hold from them
  set_false_path -hold -from [get_ports {scan_en scan_mode}] -to [get_clocks cfg_clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set core [at_mean_arrival clk]

# host link
set_input_delay {*}$core -max 470 [get_ports -filter "direction == input" host_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$core -max 470 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" host_*]

# engine port
set_input_delay {*}$core -max 590 [get_ports -filter "direction == input" eng_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" eng_*]
set_output_delay {*}$core -max 590 [get_ports -filter "direction == output" eng_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" eng_*]

# memory write
set_input_delay {*}$core -max 530 [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" mem_*]
set_output_delay {*}$core -max 530 [get_ports -filter "direction == output" mem_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" mem_*]

# configuration
# In shift there is no cfg_clk, and the AXI4-Lite registers shift on clk.
set configuration $core
if {$mode eq "func"} {
  set configuration [at_mean_arrival cfg_clk]
}
set_input_delay {*}$configuration -max 1060 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$configuration -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$configuration -max 1060 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$configuration -min 0 [get_ports -filter "direction == output" cfg_*]

# clock phase, resets and scan
set control [get_ports {clk_div_phase rst_n scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max 470 $control
set_input_delay {*}$core -min 0 $control
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
