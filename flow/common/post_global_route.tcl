# slew after timing repair
# Setup repair after global route resizes and moves drivers without a second slew check, and the routed
# tracker kept 1,170 pins over the slow corner's slew limit (csp_tracker-route-3). Its global route
# database still had 86 such pins, which one more repair_design cleared with 40 buffers.
# With GRT_SLEW_PASSES at 2 the repair runs again on the rerouted nets. On the tracker, one pass left 17
# pins up to 521 ps, among them a net whose pins lie 66 um apart and which came back from the incremental
# route with 34 fF of wire.
set passes [expr {[info exists ::env(GRT_SLEW_PASSES)] ? $::env(GRT_SLEW_PASSES) : 1}]
for {set pass 0} {$pass < $passes} {incr pass} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design_helper
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_check_types -max_slew -max_capacitance -violators

# guides of the repaired route
write_guides $::env(RESULTS_DIR)/route.guide
