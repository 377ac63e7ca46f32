source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# placed or routed partition
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set views $::env(RESULTS_DIR)/views
file mkdir $views

# constraints without the driving cell
# write_timing_model counts the clock port's driving cell into every arc, which would hide 25 ps of hold at
# the top, so the level's SDC leaves it out while VIEW_CORNER is set.
set ::env(VIEW_CORNER) $corner
read_sdc $::env(LEVEL_SDC)
source $::env(SET_RC_TCL)
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $::env(VIEW_SOURCE) eq "6_final.odb"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {[string index $::env(VIEW_SOURCE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# timing model of this corner
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

# output load
# The partition's outputs were closed against a 10 fF load, its port budget's, but the view let a pin
# drive any load: a bank's rsp_data pin drove 45.5 fF of wire at the top, 485.7 ps after the clock
# (csp_top-grt-10). Each output pin now carries that load as its limit, so that the top's repair puts a
# buffer beside the pin.
set model $views/$::env(DESIGN_NAME)_$corner.lib
set file [open $model]
set text [read $file]
close $file
set count [regsub -all {(\n(\s*)direction : output;)} $text "\\1\n\\2max_capacitance : $::env(VIEW_OUTPUT_LOAD);" text]
set file [open $model w]
puts -nonewline $file $text
close $file
puts "$count output pins and buses limited to $::env(VIEW_OUTPUT_LOAD) fF"

# abstract, once
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
