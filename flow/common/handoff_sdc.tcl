source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
set handoff $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)

# netlists, once
if {$mode eq [lindex $::env(HANDOFF_MODES) 0]} {
  set physical [find_physical_only_masters]
  write_verilog -remove_cells $physical $handoff/$name.v
  write_verilog -include_pwr_gnd -remove_cells $physical $handoff/$name.pg.v
}

# parasitics ahead of the constraints
# The port budgets count from the registers' mean clock arrival, which the SDC measures as it is read,
# so the parasitics of every corner are in place and the tree is taken as built.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $handoff/${name}_$corner.spef
}
set ::clock_tree_built 1

# constraints of one mode, as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/${name}_$mode.sdc
