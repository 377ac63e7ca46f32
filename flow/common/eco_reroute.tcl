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
} else {
  # Swaps cannot drive a long wire harder: csp_bank-route-10 kept -69.9 ps after them, 218.5 ps of it in
  # a BUFx3 that drives a long wire to an rsp_data pin. Drivers on failing paths are sized up, and the
  # cells that move are legalised and their nets routed again below. Buffering is left out, since the
  # resizer stops on it while the incremental global route is open (RSZ-0074 on net rsp_take).
  # The new nets carry no parasitics here, so the finished database's extraction is the figure.
  if {[env_var_equals ECO_SETUP_REPAIR 1]} {
    # Registers, clock gates and clock buffers are held, since sizing takes SLVT cells (6 of them on
    # csp_bank-eco-4, clock buffers among them), which the plan keeps off the clock tree and registers.
    set held_flavour {}
    foreach inst [$block getInsts] {
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock || [[$inst getMaster] isSequential]} {
        lappend held_flavour [sta::find_instance [$inst getName]]
      }
    }
    set_dont_touch $held_flavour
    repair_timing -setup -setup_margin 10 -sequence sizeup -skip_pin_swap -skip_buffer_removal \
      -skip_gate_cloning
    unset_dont_touch $held_flavour
  }
  # slew pins by their drivers' size
  # Synthesis' BUFx2 drivers of 80 um nets to ten loads read up to 0.366 ns of slew against 0.32 ns in
  # sign-off's extraction of csp_bank-eco-5, where the flow's estimate had passed them. Buffers and
  # inverters on such nets step up one size a round, for three rounds.
  if {[env_var_equals ECO_SLEW_SIZING 1]} {
    set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    for {set round 0} {$round < 3} {incr round} {
      sta::redirect_string_begin
      report_check_types -max_slew -violators -format end
      set text [sta::redirect_string_end]
      set drivers {}
      foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} continue
        lappend drivers [$driver getInst]
      }
      set stepped 0
      foreach inst [lsort -unique $drivers] {
        if {![regexp {^((BUF|INV)x\d+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size family flavour]} continue
        set index [lsearch -exact $sizes $size]
        set next [lindex $sizes [expr {$index + 1}]]
        if {$index < 0 || ![string match $family* $next]} continue
        set sta_inst [sta::find_instance [$inst getName]]
        if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
        replace_cell $sta_inst ${next}_ASAP7_75t_$flavour
        incr stepped
      }
      puts "ECO: slew round $round, [llength [lsort -unique $drivers]] drivers, $stepped stepped up"
      if {!$stepped} break
    }
  }
  # Hold buffers only where hold still fails after the swaps, and never at the cost of setup, so
  # that a handful of endpoints do not pull the whole repair and reroute into a routed partition.
  if {[env_var_equals ECO_HOLD_REPAIR 1]} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 0
}

# delay cells sized to the slack they move
# With ECO_DELAY_LADDER, a register whose setup still fails gets a delay cell in front of its clock pin,
# and a data pin whose hold still fails gets one in front of it. A register's cell is the smallest that
# covers its setup miss at the slow corner without taking hold at the fast corner on any of its data
# pins, or setup on the paths it launches, past the margins; where none covers the miss, the largest that
# keeps those margins. A data pin's cell is the smallest that covers its hold miss at the fast corner and
# leaves its setup margin at the slow corner, or else the largest that leaves it. On csp_tracker-route-8
# the 43 setup misses (down to -52.5 ps at SS) were entry registers clocked up to 53 ps before the input
# ports' reference register, with 19 to 50 ps of hold at FF on their data pins, and the 70 hold misses
# (down to -27.4 ps at FF) were fill and allocation inputs with 46 to 123 ps of setup at SS (sign-off of
# csp_tracker-eco-4). The ladder's delays are the kit's Liberty figures at 20 ps of input slew and 0.72
# and 1.44 fF of load (eco_ladder.tcl, from scripts/ladder_delays.py), for the least and the most that a
# cell adds, rising edges alone on a clock pin, since the timer cannot read the new nets while the
# incremental global route is open.
source $::env(FLOW_DIR)/common/eco_ladder.tcl
proc eco_pin_slack {pin side {direction -to}} {
  set paths [sta::find_timing_paths -path_delay $side $direction $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
# Where a register's data pin cannot take a cell of its own, since its setup fails, the paths that the
# clock cell would leave short of hold may still take one further up, at the first gate input on each of
# them whose setup allows it. On csp_tracker-eco-5 the hold of g_entry[19]'s no_install flag came
# through a third input of its last gate from the entry's superseded flag, while its setup path came
# through another, so the clock cell stopped at HB2 and left -13.0 ps.
proc eco_upstream_companions {pin_name clock_fast_most hold_margin setup_margin} {
  global eco_data_ladder
  set limit [expr {$clock_fast_most + $hold_margin}]
  # the paths are read out first, since a later search frees them
  set paths {}
  foreach end [sta::find_timing_paths -path_delay min -to [get_pins $pin_name] -group_path_count 50 \
      -endpoint_path_count 50 -slack_max $limit] {
    lappend paths [list [expr {$clock_fast_most - [$end slack] * 1e12 + $hold_margin}] \
      [lmap pin [[$end path] pins] {get_full_name $pin}]]
  }
  set needs {}
  foreach path $paths {
    lassign $path short pins
    set entry ""
    # gate inputs only, after a register's output or an input port
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set pin [get_pins -quiet [lindex $pins $index]]
      if {$pin eq ""} break
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL" || $db_pin eq ""} break
      if {![$db_pin isInputSignal]} continue
      if {[[[$db_pin getInst] getMaster] isSequential]} break
      set setup [eco_pin_slack $pin max -through]
      foreach data_step $eco_data_ladder {
        lassign $data_step master slow_least slow_most fast_least fast_most
        if {$fast_least >= $short && $slow_most <= $setup - $setup_margin} {
          set entry [get_full_name $pin]
          break
        }
      }
      if {$entry ne ""} break
    }
    if {$entry eq ""} {
      return ""
    }
    if {![dict exists $needs $entry] || [dict get $needs $entry] < $short} {
      dict set needs $entry $short
    }
  }
  set companions {}
  dict for {entry short} $needs {
    set setup [eco_pin_slack [get_pins $entry] max -through]
    foreach data_step $eco_data_ladder {
      lassign $data_step master slow_least slow_most fast_least fast_most
      if {$fast_least >= $short && $slow_most <= $setup - $setup_margin} {
        lappend companions [list $entry $master]
        break
      }
    }
  }
  return $companions
}
proc is_clock_gate_master {master} {
  return [string match ICG* [$master getName]]
}
proc eco_insert_delay {block iterm master name} {
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType [$net getSigType]
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {[env_var_equals ECO_DELAY_LADDER 1]} {
  set setup_margin $::env(ECO_LADDER_SETUP_MARGIN)
  set hold_margin $::env(ECO_LADDER_HOLD_MARGIN)
  # every figure is read before the first edit
  set setup_ends {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    lappend setup_ends [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
  }
  set hold_ends {}
  # hold is read within the margin, since sign-off's extraction read up to 2 ps less than the flow's
  # (entry_addr[42] at +0.9 ps in csp_tracker-eco-5's ECO and -1.1 ps in its sign-off)
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    if {![[$end pin] is_top_level_port]} {
      lappend hold_ends [list [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    }
  }
  set clock_edits {}
  set companion_edits {}
  array set skewed {}
  array set edited {}
  foreach item $setup_ends {
    lassign $item name slack
    if {[get_pins -quiet $name] eq ""} {
      puts "ECO: ladder: $name ([format %.1f $slack] ps) is a port, left"
      continue
    }
    # the instance from the pin, since the database keeps bracketed names escaped
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    set sta_inst [get_full_name [[get_pins $name] instance]]
    if {$inst eq "NULL" || $inst eq "" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
        [is_clock_gate_master [$inst getMaster]] || [info exists skewed([$inst getName])]} {
      puts "ECO: ladder: $name ([format %.1f $slack] ps) is not a register's data pin, left"
      continue
    }
    set clock [$inst findITerm CLK]
    # each data pin's hold and setup, which bound the clock cell unless the pin takes a cell of its own
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set pin_name $sta_inst/[[$iterm getMTerm] getName]
        lappend pins [list $pin_name [eco_pin_slack [get_pins $pin_name] min] [eco_pin_slack [get_pins $pin_name] max]]
      }
    }
    set launch [eco_pin_slack [get_pins $sta_inst/CLK] max -from]
    set need [expr {-$slack + $setup_margin}]
    set pick ""
    set pick_companions {}
    set best ""
    set best_companions {}
    foreach step $eco_clock_ladder {
      lassign $step master slow_least slow_most fast_least fast_most
      if {$slow_most > $launch - $setup_margin} continue
      # a pin left with less hold than the margin takes the smallest data cell that restores it
      set companions {}
      set feasible 1
      foreach pin $pins {
        lassign $pin pin_name pin_hold pin_setup
        set short [expr {$fast_most - $pin_hold + $hold_margin}]
        if {$short <= 0} continue
        set companion ""
        foreach data_step $eco_data_ladder {
          lassign $data_step data_master data_slow_least data_slow_most data_fast_least data_fast_most
          if {$data_fast_least >= $short && $data_slow_most <= $pin_setup - $setup_margin} {
            set companion $data_master
            break
          }
        }
        if {$companion ne ""} {
          lappend companions [list $pin_name $companion]
          continue
        }
        set upstream [eco_upstream_companions $pin_name $fast_most $hold_margin $setup_margin]
        if {![llength $upstream]} {
          set feasible 0
          break
        }
        lappend companions {*}$upstream
      }
      if {!$feasible} continue
      if {$slow_least >= $need} {
        set pick $master
        set pick_companions $companions
        break
      }
      set best $master
      set best_companions $companions
    }
    if {$pick eq ""} {
      set pick $best
      set pick_companions $best_companions
    }
    set hold [expr {min(1e9, [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]])}]
    puts [format "ECO: ladder: %s setup %.1f ps, least hold %.1f ps, launch %.1f ps: %s on its clock%s" $name $slack $hold \
      $launch [expr {$pick eq "" ? "none" : $pick}] [join [lmap companion $pick_companions {format ", %s on %s" [lindex $companion 1] [lindex $companion 0]}] ""]]
    if {$pick ne ""} {
      set skewed([$inst getName]) 1
      lappend clock_edits [list [$inst getName] $pick]
      foreach companion $pick_companions {
        if {[info exists edited([lindex $companion 0])]} continue
        lappend companion_edits $companion
        set edited([lindex $companion 0]) 1
      }
    }
  }
  set data_edits $companion_edits
  foreach item $hold_ends {
    lassign $item name slack
    if {[info exists edited($name)]} continue
    set setup [eco_pin_slack [get_pins $name] max]
    set need [expr {-$slack + $hold_margin}]
    set pick ""
    set best ""
    foreach step $eco_data_ladder {
      lassign $step master slow_least slow_most fast_least fast_most
      if {$slow_most > $setup - $setup_margin} continue
      if {$fast_least >= $need} {
        set pick $master
        break
      }
      set best $master
    }
    if {$pick eq ""} {
      set pick $best
    }
    # a pin that cannot take a cell is delayed upstream, on each short path's first gate input that can
    set upstream {}
    if {$pick eq ""} {
      set upstream [eco_upstream_companions $name 0 $hold_margin $setup_margin]
    }
    puts [format "ECO: ladder: %s hold %.1f ps, setup %.1f ps: %s on it%s" $name $slack $setup [expr {$pick eq "" ? "none" : $pick}] \
      [join [lmap companion $upstream {format ", %s on %s" [lindex $companion 1] [lindex $companion 0]}] ""]]
    if {$pick ne ""} {
      lappend data_edits [list $name $pick]
    }
    foreach companion $upstream {
      if {[info exists edited([lindex $companion 0])]} continue
      lappend data_edits $companion
      set edited([lindex $companion 0]) 1
    }
  }
  set index 0
  foreach edit $clock_edits {
    lassign $edit name master
    eco_insert_delay $block [[$block findInst $name] findITerm CLK] $master ${eco_cell_prefix}_clock_delay_$index
    incr index
  }
  set index 0
  foreach edit $data_edits {
    lassign $edit name master
    eco_insert_delay $block [sta::sta_to_db_pin [get_pins $name]] $master ${eco_cell_prefix}_hold_delay_$index
    incr index
  }
  puts "ECO: ladder: [llength $clock_edits] clock delay cells, [llength $data_edits] data delay cells"
}

# hold cells at the pins that repair left
# The resizer would not buffer the tag macro's inputs that come from the request ports (csp_bank-route-9:
# -11.0 ps at FF on addr_in[0], against 50 ps of macro hold time), so a hold cell goes straight in front
# of each such pin. Timing is not read here, since the timer stops on the new nets while the incremental
# global route is open; the reports after the detailed route give it.
if {[info exists ::env(ECO_HOLD_CELL)]} {
  set hold_master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
  set added 0
  # the path ends are taken as names first, since each edit below frees them
  set failing {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    if {![[$end pin] is_top_level_port]} {
      lappend failing [get_full_name [$end pin]]
    }
  }
  foreach name $failing {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $hold_master eco_hold_$added]
    set out [odb::dbNet_create $block eco_hold_net_$added]
    $iterm disconnect
    $iterm connect $out
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    lassign [$iterm getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "ECO: hold cell at $name"
    incr added
  }
  puts "ECO: $added hold cells at pins"
}

# cells beside the supply at the router's last markers
# A marker between a signal net and a supply net that the router made again after a reroute is a pin
# beside a strap (csp_bank-route-9: a flop's QN under the M3 strap). The cell with the signal's nearest
# pin is mirrored about its vertical axis in its own footprint, which takes the pin to the cell's other
# side, and the reroute below connects it there. A move of 8 sites instead left an overlap that the
# legaliser could not clear among the held cells.
if {[env_var_equals ECO_DRC_FLIP 1]} {
  array set mirrored {R0 MY MY R0 MX R180 R180 MX}
  array set moved {}
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  set sources {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\)} $line -> marker_x marker_y]} continue
    set signal ""
    set supply 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || $net eq ""} continue
      if {[$net getSigType] in {POWER GROUND}} {
        set supply 1
      } else {
        set signal $net
      }
    }
    if {!$supply || $signal eq ""} continue
    set nearest ""
    set best 1e9
    foreach iterm [$signal getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] getPlacementStatus] ne "PLACED"} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {hypot($x / 1000.0 - $marker_x, $y / 1000.0 - $marker_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [$iterm getInst]
      }
    }
    if {$nearest eq "" || [info exists moved([$nearest getName])]} continue
    set moved([$nearest getName]) 1
    lassign [$nearest getLocation] x y
    set orient [$nearest getOrient]
    $nearest setOrient $mirrored($orient)
    $nearest setLocation $x $y
    puts "ECO: [$nearest getName] mirrored from $orient to $mirrored($orient), its pin [format %.3f $best] um from the marker on [$signal getName]"
  }
  close $report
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
# nets at pins that an earlier attempt's detailed route found without an access point (DRT-1231)
# The router stops on such a pin, though the ECO touched neither it nor its net (csp_bank-route-10: a
# queue data register's D pin); with the pin's net routed again as well, it finds one. The Makefile's eco
# target writes the file from the log of the attempt that stopped, and tries again.
set access_file $::env(RESULTS_DIR)/$::env(ECO_STEM)_access_pins.txt
if {[file exists $access_file]} {
  set stream [open $access_file]
  foreach name [split [read $stream] "\n"] {
    if {$name eq ""} continue
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || $inst eq ""} {
      error "ECO: no instance for the access pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
      error "ECO: no net at the access pin $name"
    }
    puts "ECO: net [[$iterm getNet] getName] routed again for the access pin $name"
    lappend listed [[$iterm getNet] getName]
  }
  close $stream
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
write_db $::env(RESULTS_DIR)/$::env(ECO_STEM)_unrouted.odb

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

