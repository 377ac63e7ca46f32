# layer adjustments again, since the floorplan's are kept in the database
source $::env(FLOW_DIR)/common/fastroute.tcl

# global route's own reserve where it differs from the one that placement was judged with
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# legalisation after the repairs at global route takes the level's own reach
# The tracker's pins over its buffer macros put long-wire buffers over the macros, up to about 650 sites
# from the nearest row, beyond the stock 500 (DPL-0036 on wire15522, csp_tracker-grt-6).
# The flow drops DETAIL_PLACEMENT_ARGS outside its own stage, so the reach has a name of its own.
if {[info exists ::env(LEGALISE_REACH)] && [info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    ::stock_detailed_placement -max_displacement $::env(LEGALISE_REACH) {*}$args
  }
}

# slew repair at global route keeps a level's own margin below the limit
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}
