# The kit's Liberty has timing groups on output pins, which OpenSTA ignores with one warning each.
suppress_msg 1212
foreach lib $flat_libs {
  read_liberty $lib
}

# the level's netlist with every partition copy linked in by its module
foreach netlist $flat_netlists {
  read_verilog $netlist
}
link_design $flat_top

# parasitics, each partition copy at its instance path
foreach {path spef} $flat_parasitics {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
report_parasitic_annotation

# constraints
# The SDC measures the built tree for its port budgets only when told that the tree exists.
set ::clock_tree_built $flat_propagated
set ::env(SIGNOFF_MODE) $flat_mode
read_sdc $flat_sdc
if {$flat_propagated} {
  set_propagated_clock [all_clocks]
}

# The SRAM views are typical only, so inside a partition copy they keep the doubled derate that the
# partition's own constraints give them, which the top's constraints do not repeat.
set memories [get_lib_cells -quiet */fakeram*]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

proc flat_ps {seconds} {
  format %.1f [expr {[sta::time_sta_ui $seconds]}]
}

# Swap an instance to another master and say so, or stop the session when the two don't match.
proc flat_swap {instance master} {
  set old [get_property $instance ref_name]
  if {[catch {replace_cell $instance $master} message]} {
    error "can't swap [get_full_name $instance] from $old to $master: $message"
  }
  puts "edit [get_full_name $instance] $old $master"
}
