source $::env(FLOW_DIR)/common/scan.tcl
scan_replace_flops
