remove_fillers

# instances and connections before the edits
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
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

# clock nets held from repair
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}

global_route -start_incremental
# After flavour swaps only the listed nets are routed again.
if {![env_var_equals ECO_SWAP_ONLY 1]} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  # Hold repair may not spend setup slack: allowed to, it put five 120 ps delay cells on one path into
  # data_wdata[243] and took the bank's setup from -85.1 to -918.4 ps (csp_bank-route-7's first ECO).
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_buffer_removal
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# Only the new and resized cells move: the rest are held while the rows are legalised.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of the touched nets
# A net is rerouted when a cell on it was added, resized or moved, when its pins changed, or when it is
# listed in ECO_REROUTE_NETS. The wires go before the incremental global route ends, which then routes
# these nets again.
set touched_insts 0
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} continue
  incr touched_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne ""} {
      lappend touched_nets $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [eco_net_pins $net]} {
    lappend touched_nets $net
  }
}

# listed nets, and with ECO_REROUTE_DRC those of the router's last violations
# A pin taken off the net and put back marks it for the incremental global route, which would otherwise
# keep its old guides.
set listed [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : {}}]
if {[env_var_equals ECO_REROUTE_DRC 1]} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net ne "NULL" && $net ne "" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend listed $name
      }
    }
  }
  close $report
}
set listed [lsort -unique $listed]
puts "ECO: [llength $listed] listed nets to route again"
if {[llength $listed]} {
  foreach name $listed {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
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
puts "ECO: $touched_insts instances added, resized or moved, [array size rerouted] nets to route again"

global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# a copy to resume from should the detailed route be stopped
write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb

# With no net to route again the router does not run: on csp_tracker-route-7, whose ECO was flavour
# swaps alone, it stopped with DRT-1231 at a scan enable pin that nothing had touched.
set_thread_count $::env(NUM_CORES)
set iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
if {[array size rerouted]} {
  puts "ECO: detailed route of at most $iterations iterations"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1 -droute_end_iter $iterations
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

