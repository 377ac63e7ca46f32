source $::env(SCRIPTS_DIR)/load.tcl
# A second pass (ECO_SWAP_PASS) takes the first pass's result and swaps flavours only, so that the
# first pass's delay cells are timed on their extracted wires.
# A third pass (ECO_LADDER_PASS) repairs again what the swap pass's extraction still reads as failing.
set swap_pass [env_var_equals ECO_SWAP_PASS 1]
set input [expr {$swap_pass ? "5_4_eco.odb" : "5_3_fillcell.odb"}]
set stem [expr {$swap_pass ? "5_5_eco" : "5_4_eco"}]
# its delay cells take names of their own, since the first pass's are in the database
set eco_cell_prefix eco
if {[env_var_equals ECO_LADDER_PASS 1]} {
  set input 5_5_eco.odb
  set stem 5_6_eco
  set eco_cell_prefix eco_third
}
set ::env(ECO_STEM) $stem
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
# port budgets against sign-off's reference registers
# The SDC gives the ports' budgets against the register nearest the mean clock arrival. With both corners
# loaded, and before the parasitics, that is one register for both; sign-off reads one corner at a time
# and takes the register nearest that corner's mean. On csp_bank-eco-6 the ECO read 83 input-to-register
# paths at +5 to +11 ps of hold and sign-off at down to -23.4 ps. With ECO_PORT_BUDGET (the SDC's budget
# outside every pin, in ps) the delays are set again against the same register, shifted by the arrival of
# sign-off's register at the fast corner for hold and at the slow corner for setup.
if {[info exists ::env(ECO_PORT_BUDGET)]} {
  lassign [::clock_arrival::measure clk] name pins means
  set eco_reference ""
  foreach key [array names ::clock_arrival::chosen clk,*] {
    set eco_reference $::clock_arrival::chosen($key)
  }
  if {$eco_reference eq "" || ![dict size $means]} {
    error "ECO: no reference register for the port budgets"
  }
  set eco_times [::clock_arrival::at_vertex [lindex [$eco_reference vertices] 0] rise 1]
  array set port_shift {}
  dict for {corner mean} $means {
    set ranked {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising clk $corner]} continue
      lappend ranked [list [expr {abs([dict get $rising clk $corner] - $mean)}] [sta::get_full_name $pin] \
        [dict get $rising clk $corner]]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label time
    set port_shift($corner) [sta::time_sta_ui [expr {$time - [dict get $eco_times clk $corner]}]]
    puts [format "ECO: sign-off's reference at %s: %s, %.1f ps from the SDC's (%s)" $corner $label \
      $port_shift($corner) [sta::get_full_name $eco_reference]]
  }
  set budget $::env(ECO_PORT_BUDGET)
  set reference [list -clock clk -reference_pin $eco_reference]
  set inputs [all_inputs -no_clocks]
  set_input_delay {*}$reference -max [expr {$budget + $port_shift(slow)}] $inputs
  set_input_delay {*}$reference -min [expr {$port_shift(fast)}] $inputs
  set_output_delay {*}$reference -max [expr {$budget - $port_shift(slow)}] [all_outputs]
  set_output_delay {*}$reference -min [expr {-$port_shift(fast)}] [all_outputs]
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
