source /opt/signoff/sdc.tcl
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]

# core clock
set clk_period 1176
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set test [expr {$mode eq "shift" ? 1 : 0}]
  # signoff holds the scan controls per mode; the flow leaves them free so that shift paths get hold repair
  set_case_analysis $test [get_ports scan_en]
  # scan_mode follows scan_en in both modes
  set_case_analysis $test [get_ports scan_mode]
} else {
  # The flow times the scan controls against the functional clock, although they change only at the shift
  # rate. Their setup gets the eight core cycles that fit in a shift period, and hold stays at the same edge.
  # The scan shift simulation (make scan-shift-csp_tracker) fails if either control changes less than eight
  # core cycles before a clock edge.
  set_multicycle_path -setup 8 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold 7 -from [get_ports {scan_en scan_mode}]
}

# derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM views are typical only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# boundary
set inputs [all_inputs -no_clocks]
# The partition's timing views are written without the driving cell, because write_timing_model would
# count it into every arc and the top's own SDC already drives these pins.
if {![info exists ::env(VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# partition ports
# Every port is registered inside the tracker, and the top joins it to a register of its own or of a
# bank through wiring and arbitration only. Each end keeps 300 ps of the cycle inside its partition and the
# path's uncertainty is counted here, so 841 ps stand outside the pin and the top keeps 441 ps beside the
# skew limit's 100 ps.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 841 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 841 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
