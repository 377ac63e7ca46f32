# global route that keeps its overflow
# The flow's global route step repairs and routes incrementally afterwards, and every incremental pass
# stops on the overflow (GRT-0116). A level listed in CONGESTED_LEVELS is routed here once, with the
# overflow kept for detailed routing, and its repair waits for the ECO stage on the routed database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
