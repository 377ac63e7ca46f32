# slew after timing repair
# Setup repair after global route resizes and moves drivers without a second slew check, and the routed
# tracker kept 1,170 pins over the slow corner's slew limit (csp_tracker-route-3). Its global route
# database still had 86 such pins, which one more repair_design cleared with 40 buffers.
# With GRT_SLEW_PASSES at 2 the repair runs again on the rerouted nets. On the tracker, one pass left 17
# pins up to 521 ps, among them a net whose pins lie 66 um apart and which came back from the incremental
# route with 34 fF of wire.
# A pass runs only while pins fail, and only its new and resized cells move in legalisation, so the
# incremental route takes just the nets that it touched. With every cell free to move, the second pass's
# incremental route had not returned after 22 minutes (csp_tracker-grt-4).
set passes [expr {[info exists ::env(GRT_SLEW_PASSES)] ? $::env(GRT_SLEW_PASSES) : 1}]
set block [ord::get_db_block]
for {set pass 0} {$pass < $passes} {incr pass} {
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins [sta::max_capacitance_violation_count]
  puts "slew pass [expr {$pass + 1}]: $slew_pins slew and $cap_pins capacitance pins"
  if {$slew_pins == 0 && $cap_pins == 0} break

  array unset before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design_helper

  set held {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      incr changed
    }
  }
  puts "slew pass [expr {$pass + 1}]: $changed cells added or resized"
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
}
report_check_types -max_slew -max_capacitance -violators

# guides of the repaired route
write_guides $::env(RESULTS_DIR)/route.guide
