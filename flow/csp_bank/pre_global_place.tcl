# bank global placement, first step (PRE_GLOBAL_PLACE_TCL): port buffers, a placement without regions
# that gives each cell its nearest rectangle, then the regions of flow/csp_bank/regions.tcl. The flow's
# own buffer_ports is off for the bank (DONT_BUFFER_PORTS), since its buffers must be in the regions too.
source $::env(FLOW_DIR)/csp_bank/regions.tcl
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
regions_create $::env(PLACE_DENSITY)
