source $::env(FLOW_DIR)/common/scan.tcl
scan_stitch_chains

source $::env(FLOW_DIR)/common/connect.tcl
