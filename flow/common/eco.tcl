source $::env(SCRIPTS_DIR)/load.tcl
# A second pass (ECO_SWAP_PASS) takes the first pass's result and swaps flavours only, so that the
# first pass's delay cells are timed on their extracted wires.
set swap_pass [env_var_equals ECO_SWAP_PASS 1]
set input [expr {$swap_pass ? "5_4_eco.odb" : "5_3_fillcell.odb"}]
set stem [expr {$swap_pass ? "5_5_eco" : "5_4_eco"}]
load_design $input 5_route.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*]

# parasitics of the routed layout, by the flow's extraction rules, read for both corners
# The extraction runs in a session of its own. In this one it rewrites every net's wires in its own order,
# which the router then reads as shorts and spacing errors by the thousand: 53,413 markers in a 30 um
# square of the tracker (none before), and the million violations that stopped the reroutes of
# csp_tracker-eco-1 and of the bank's ECO on csp_bank-route-5.
set ::env(ECO_EXTRACT_ODB) $::env(RESULTS_DIR)/$input
set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/${stem}_input.spef
exec $::env(OPENROAD_EXE) -no_splash -exit $::env(FLOW_DIR)/common/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
}
# clock cells back to LVT
# The tree builder's repair of the clock nets took SLVT buffers even from an LVT buffer list
# (csp_bank-grt-18), and the plan keeps registers and clock cells RVT or LVT. The twins share their
# footprint and pins, so no wire moves.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock && ![[$inst getMaster] isSequential]} continue
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  incr swapped
}
puts "ECO: $swapped SLVT registers and clock cells swapped to LVT"

puts "ECO: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

if {$swap_pass} {
  source $::env(FLOW_DIR)/common/eco_swap.tcl
  puts "ECO: after the swap pass, extracted parasitics"
} elseif {[env_var_equals ECO_SWAP_ONLY 1]} {
  source $::env(FLOW_DIR)/common/eco_swap.tcl
  if {[info exists ::env(ECO_REROUTE_NETS)] || [env_var_equals ECO_REROUTE_DRC 1] || [env_var_equals ECO_HOLD_REPAIR 1] ||
      [env_var_equals ECO_SETUP_REPAIR 1] || [env_var_equals ECO_DELAY_LADDER 1]} {
    source $::env(FLOW_DIR)/common/eco_reroute.tcl
  }
  puts "ECO: after repair, extracted parasitics"
} else {
  source $::env(FLOW_DIR)/common/eco_reroute.tcl
  estimate_parasitics -global_routing
  puts "ECO: after repair, global-route parasitics"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -format end

write_db $::env(RESULTS_DIR)/$stem.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$stem.sdc
