# ECO stage on a routed level
#
# Reads the routed and filled database (5_3_fillcell.odb), extracts its parasitics, repairs slew,
# capacitance, setup and hold against them, places the new and resized cells with every other cell
# held, routes every signal net again from the updated guides, fills again and writes
# 5_4_eco.odb. 'make eco-LEVEL' copies it to 5_route.odb, so that the flow's finishing steps (metal
# fill, final report, GDS) run on the patched layout.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*]

# parasitics of the routed layout, by the flow's extraction rules, read for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_input.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "ECO: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

# what every instance was before the edits
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -skip_pin_swap -skip_buffer_removal
# Only the new and resized cells move: the rest are held while the row is legalised.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# every signal net is routed again from the guides
# Rerouting only the touched nets left the detailed router with over a million violations and a broken
# connection on a scan input (csp_tracker-eco-1), and destroying
# every wire ahead of the incremental global route left that route running for over 20 minutes. The
# guides are therefore updated first, and then every signal wire is destroyed.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![info exists before($name)] || $before($name) ne $now} {
    incr touched
  }
}
puts "ECO: $touched instances added, resized or moved"
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
  -droute_end_iter [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

estimate_parasitics -global_routing
puts "ECO: after repair, global-route parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc
