source $::env(FLOW_DIR)/common/clock_util.tcl
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

# gates and memory clocks on the built tree
set tap [expr {[info exists ::env(CLOCK_GATE_TAP)] ? $::env(CLOCK_GATE_TAP) : "leaf"}]
if {$tap eq "sink"} {
  attach_gated_registers
  attach_free_buffers
} else {
  regate_registers $tap
}
attach_memory_clocks [expr {[info exists ::env(MEMORY_CLOCK_BUFFER)] ? $::env(MEMORY_CLOCK_BUFFER) : 0}]

# port budgets from the mean clock arrival
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# scan chains by clock leaf
if {[info exists ::env(SCAN_RESTITCH_CTS)] && $::env(SCAN_RESTITCH_CTS)} {
  source $::env(FLOW_DIR)/common/scan.tcl
  scan_restitch_by_leaf
  estimate_parasitics -placement
}

# delay cells for hold
# The SRAM inputs need about 50 ps of hold at every corner, and buffers alone took over 4,600 cells in
# the tracker, more than the rows beside its macros hold. The platform bars the HB delay cells with
# every other xp cell; hold repair may use them.
unset_dont_use [get_lib_cells HB*]

# clock nets kept out of repair
# Setup repair once put a BUFx2 on the root net ahead of three of its four branches, 65 ps late with
# 139 ps of slew, and two more after a gate (csp_bank-grt-14).
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
puts "[llength $clock_nets] clock nets held from repair"

# slew of the gates' shared nets
# Every copy of a split clock gate hangs on its original's enable and scan_mode nets, which the bank
# left unbuffered to 703 copies (17.3 ns of slew at the gates' SE pins in csp_bank-route-4's sign-off).
# The bank's scan_mode pins get a tree of their own when the gates are split (buffer_gate_test_pins).
repair_design_helper

# A trial may stop before timing repair, to read the built tree's timing.
if {[info exists ::env(POST_CTS_TREE_ONLY)]} {
  foreach net $clock_nets {
    $net setDoNotTouch 0
  }
  return
}

# clock cells and registers out of repair
# Setup repair took 11 tree buffers, 8 gate copies and 2 registers of csp_bank-cts-3 to SLVT, which
# the plan keeps off the clock tree and the registers. Only the tree's buffers are held whole, since
# hold repair buffers the gates' enable nets, and the gates and registers keep their flavour by the
# cells that repair may not use.
set clock_cells {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      lappend clock_cells $inst
    }
  }
}
set_dont_use [get_lib_cells {*DF*_ASAP7_75t_SL *DHL*_ASAP7_75t_SL *DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]
puts "[llength $clock_cells] clock buffers held from repair"

# inputs' hold margin
# Hold repair sees the inputs PORT_HOLD_MARGIN ps earlier than the budget until it is done, so that they
# keep that much more than the level's margin, which the scan links between neighbouring registers
# need no more than.
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(PORT_HOLD_MARGIN)}] [all_inputs -no_clocks]
}

# timing repair
# Without a flag repair_timing mends hold too, so a level that skips hold repair asks for setup alone.
set skip_hold [expr {[info exists ::env(SKIP_HOLD_REPAIR)] && $::env(SKIP_HOLD_REPAIR)}]
if {$skip_hold} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}

# hold at the ports
# The first pass keeps the setup margin and left the bank's port-fed registers up to 56 ps short of
# hold (csp_bank-cts-2). A second pass may spend setup slack down to zero.
if {!$skip_hold} {
  repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
  source $::env(LEVEL_SDC)
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement
