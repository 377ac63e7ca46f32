# global route that keeps its overflow
# The flow's global route step repairs and routes incrementally afterwards, and every incremental pass
# stops on the overflow (GRT-0116). A level listed in CONGESTED_LEVELS is routed here once, with the
# overflow kept for detailed routing, and its repair waits for the ECO stage on the routed database.
# A floorplan trial routes the global placement instead (GRT_SOURCE = 3_3_place_gp): the netlist
# before the tree, repair and legalisation, with the clock as one plain net, which puts the overflow
# where the buses run in half an hour less.
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[info exists ::env(GRT_SOURCE)] ? $::env(GRT_SOURCE) : "4_cts"}]
set result [expr {[info exists ::env(GRT_RESULT)] ? $::env(GRT_RESULT) : "5_1_grt"}]
if {$source eq "4_cts"} {
  load_design 4_cts.odb 4_cts.sdc
  set_propagated_clock [all_clocks]
  pin_access
} else {
  load_design $source.odb 2_floorplan.sdc
}

if {[info exists ::env(TRACKER_M6_ROUTING)] && $::env(TRACKER_M6_ROUTING)} {
  source $::env(FLOW_DIR)/csp_top/tracker_m6.tcl
}

# The layer adjustments are stored with the floorplan, so they are set again from the configuration.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$result.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$source eq "4_cts"} {
  write_guides $::env(RESULTS_DIR)/route.guide
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$result.sdc
}
write_db $::env(RESULTS_DIR)/$result.odb
