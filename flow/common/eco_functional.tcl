source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)
read_sdc $::env(ECO_BASE_SDC)
set block [ord::get_db_block]

# patch from the new netlist
exec $::env(OPENROAD_EXE) -no_splash -python -exit $::env(FLOW_DIR)/common/eco_patch.py --odb $::env(ECO_BASE) \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v --liberty {*}$::env(LIB_FILES) --anchor $::env(ECO_ANCHOR) \
  --prefix $::env(ECO_PREFIX) --out $::env(RESULTS_DIR)/eco_patch.tcl >@ stdout 2>@ stderr

# connections before the patch
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [eco_net_pins $net]
}
array set insts_before {}
foreach inst [$block getInsts] {
  set insts_before([$inst getName]) 1
}

# commands of the patch
set ::eco_added {}
array set ::eco_leaves {}
proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}
proc eco_cell {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
}
proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}
proc eco_remove {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
proc eco_clock {inst_name leaves} {
  set ::eco_leaves($inst_name) $leaves
}

global_route -start_incremental
source $::env(RESULTS_DIR)/eco_patch.tcl
global_connect
puts "ECO: [llength $::eco_added] cells added"

# legal sites for the new cells
# Fill and decap cells are taken out and placed again after the route. Every other cell is held while the
# rows are legalised, so that only new cells move.
remove_fillers
proc eco_legalise {movable} {
  array set free {}
  foreach inst $movable {
    set free([$inst getName]) 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists free([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # A site is kept free on each side of a new gate, which leaves its pins room for access.
  set cells [get_cells [lmap inst $movable {$inst getName}]]
  set_placement_padding -instances $cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
array set ::eco_new {}
foreach inst $::eco_added {
  set ::eco_new([$inst getName]) 1
}
eco_legalise $::eco_added

# repair of the patch
# Only the new cells and the nets that they read or drive may change. Every other net and cell is held, so
# that repair cannot reach beyond the patch. Unrepaired, the patch put 18 fF of new wire on a NAND2x1 40 um
# away and missed setup by 255 ps on the extracted layout of csp_bank-route-8.
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
proc eco_hold_beyond {cells} {
  set block [ord::get_db_block]
  array set own {}
  foreach inst $cells {
    set own([$inst getName]) 1
  }
  array set patch_nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set patch_nets([$net getName]) 1
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![info exists patch_nets([$net getName])] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  # the cells on those nets stay free too, since a buffer can only take loads that may be reconnected
  foreach inst [$block getInsts] {
    if {[info exists own([$inst getName])] || [$inst isDoNotTouch]} continue
    set on_patch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists patch_nets([$net getName])]} {
        set on_patch 1
      }
    }
    if {!$on_patch} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}
set held [eco_hold_beyond $::eco_added]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
puts "ECO: patch placed, placement parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && [$inst getPlacementStatus] eq "PLACED" &&
      ![info exists insts_before([$inst getName])] && ![info exists ::eco_new([$inst getName])]} {
    lappend ::eco_added $inst
    set ::eco_new([$inst getName]) 1
  }
}
puts "ECO: [llength $::eco_added] cells added with repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
eco_legalise $::eco_added

# clock leaves
# Each new flop takes the nearest existing leaf net of the clock tree whose flops see the same enable,
# and no clock cell is added.
proc eco_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
foreach {name leaves} [array get ::eco_leaves] {
  set flop [$block findInst $name]
  set best ""
  foreach leaf $leaves {
    set net [$block findNet $leaf]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set distance [eco_distance $flop [$iterm getInst]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  [$flop findITerm CLK] connect [lindex $best 1]
  puts "ECO: $name on clock net [[lindex $best 1] getName]"
}

# scan chains
# Each new flop goes into the chain of the nearest scan flop, between it and its successor, and shares
# that flop's scan enable net.
foreach {name leaves} [array get ::eco_leaves] {
  set flop [$block findInst $name]
  set best ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm QN] getNet]
    set successors [lmap iterm [$output getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
    if {[llength $successors] != 1} continue
    set distance [eco_distance $flop $inst]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst [lindex $successors 0]]
    }
  }
  lassign $best distance previous successor
  [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
  puts "ECO: $name in the scan chain after [$previous getName]"
}

# wires of the changed nets, and of those that cross a new cell
# The nets of the given cells, every net whose pins differ from pins_before and the nets that pass over
# the cells' sites in the given database lose their wires, and the incremental global route and the
# detailed route take them again.
proc eco_route {cells crossed_odb unrouted_odb} {
  set block [ord::get_db_block]
  set boxes [open $::env(RESULTS_DIR)/eco_boxes.txt w]
  foreach inst $cells {
    set box [$inst getBBox]
    puts $boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $boxes
  set crossing [exec $::env(OPENROAD_EXE) -no_splash -python -exit $::env(FLOW_DIR)/common/eco_patch.py \
    --odb $crossed_odb --overlaps $::env(RESULTS_DIR)/eco_boxes.txt 2>@ stderr]
  set touched_nets {}
  foreach {label name} [regexp -all -inline -line {^ECO crossing: (.*)$} $crossing] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend touched_nets $net
    }
  }
  puts "ECO: [llength $touched_nets] nets cross the new cells"
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [$iterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists ::pins_before($name)] || $::pins_before($name) ne [eco_net_pins $net]} {
      lappend touched_nets $net
    }
  }
  array set rerouted {}
  foreach net [lsort -unique $touched_nets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    set rerouted([$net getName]) 1
  }
  puts "ECO: [array size rerouted] nets to route again"

  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  write_db $unrouted_odb

  # detailed route
  # The repair passes stopped ten minutes in with DRT-1231 (a pin without access point) on the scan input
  # of a flop 14 um from the patch, whose net the ECO had not touched. A net named in that error loses its
  # wires, and the route is run again.
  set_thread_count $::env(NUM_CORES)
  set attempts 0
  set route [list detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  while {[catch {tee -variable route_log $route} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {[incr attempts] > 4 || $pins eq ""} {
      error $message
    }
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
      puts "ECO: [$net getName] loses its wires for $pin, and the route starts again"
    }
  }
  if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
  }
}
eco_route $::eco_added $::env(ECO_BASE) $::env(RESULTS_DIR)/5_4_eco_unrouted.odb

# repair of the patch on the extracted layout
# Placement parasitics read the worst path through the patch on csp_bank-route-8 105 ps better than its
# extracted layout, where the patch's loads on the roots of the issue pointer's buffer trees cost up to
# 88 ps. The routed layout is extracted in a session of its own, since an extraction in this one rewrites
# the wires, and the patch's nets alone are repaired on those parasitics. The cells that the repair adds
# or resizes, their nets and the nets over their sites are routed again.
set routed_odb $::env(RESULTS_DIR)/5_4_eco_routed.odb
write_db $routed_odb
set ::env(ECO_EXTRACT_ODB) $routed_odb
set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_4_eco_routed.spef
exec $::env(OPENROAD_EXE) -no_splash -exit $::env(FLOW_DIR)/common/eco_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_EXTRACT_SPEF)
}
# The ports' reference register is chosen again on the extracted clock nets, and the final SDC keeps it.
# Chosen on placement estimates, it put the ports' clock 7 ps early at FF, and a request port's path read
# -0.03 ps of hold against +4.6 ps with the reference of the extracted layout.
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
puts "ECO: patch routed, extracted parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

array unset pins_before
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [eco_net_pins $net]
}
array set masters_before {}
foreach inst [$block getInsts] {
  set masters_before([$inst getName]) [[$inst getMaster] getName]
}
global_route -start_incremental
set held [eco_hold_beyond $::eco_added]
repair_design -slew_margin 10 -cap_margin 10
# sizing only, since buffering stops the resizer while the incremental global route is open (RSZ-0074
# on u_queue.after[0], revision B on csp_bank-eco-6)
repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -repair_tns 100 -sequence sizeup -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning
foreach object $held {
  $object setDoNotTouch 0
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists masters_before($name)]} {
    lappend changed $inst
    lappend ::eco_added $inst
  } elseif {$masters_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells added or resized on extracted parasitics, [llength $::eco_added] cells added in all"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[llength $changed]} {
  eco_legalise $changed
  eco_route $changed $routed_odb $::env(RESULTS_DIR)/5_4_eco_unrouted_repair.odb
} else {
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
