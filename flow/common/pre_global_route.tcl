# layer adjustments again, since the floorplan's are kept in the database
source $::env(FLOW_DIR)/common/fastroute.tcl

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
