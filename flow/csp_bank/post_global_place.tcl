# bank global placement, last step (POST_GLOBAL_PLACE_TCL): the regions go, then the chains are stitched
source $::env(FLOW_DIR)/csp_bank/regions.tcl
regions_clear
source $::env(FLOW_DIR)/common/scan_chains.tcl
