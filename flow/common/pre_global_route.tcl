# layer adjustments again, since the floorplan's are kept in the database
source $::env(FLOW_DIR)/common/fastroute.tcl

# legalisation after the repairs at global route takes the level's own reach
# The tracker's pins over its buffer macros put long-wire buffers over the macros, up to about 650 sites
# from the nearest row, beyond the stock 500 (DPL-0036 on wire15522, csp_tracker-grt-6).
if {[info exists ::env(DETAIL_PLACEMENT_ARGS)] && [info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    ::stock_detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS) {*}$args
  }
}
