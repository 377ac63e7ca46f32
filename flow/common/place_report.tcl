source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PLACE_REPORT_ODB) 2_floorplan.sdc
estimate_parasitics -placement

# setup after placement, worst over corners and at the slow one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay max -corner slow -fields {fanout cap slew}
report_design_area
