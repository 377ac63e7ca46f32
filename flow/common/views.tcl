source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# placed or routed partition
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set views $::env(RESULTS_DIR)/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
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

# abstract, once
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
