set target $::env(ECO_SETUP_TARGET)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc eco_flavour {inst} {
  set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return {}
  }
  return [list $base $vt]
}

proc eco_swap {inst base vt} {
  set cell [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$vt] 0]
  if {$cell eq ""} {
    return 0
  }
  replace_cell $inst $cell
  return 1
}

proc eco_slack {pin delay} {
  set ends [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

proc eco_failing {target} {
  set pins {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
    lappend pins [get_full_name [$end pin]]
  }
  return [lsort -unique $pins]
}

# an endpoint by name, an output port as well as a pin
proc eco_endpoint {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports $name]
  }
  return $found
}

# cells of the path's data part
# A path's pins include its launch clock's tree, whose buffers stay LVT.
proc eco_path_insts {pin} {
  set insts {}
  set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  foreach path_pin [[$end path] pins] {
    if {[$path_pin is_top_level_port]} continue
    if {[sta::pin_direction $path_pin] ne "output"} continue
    set net [lindex [get_nets -quiet -of_objects $path_pin] 0]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    lappend insts [$path_pin instance]
  }
  return $insts
}

# logic on failing paths to SLVT
# Registers, clock gates and hold buffers keep their flavour here.
set swapped 0
for {set round 0} {$round < 10} {incr round} {
  set count 0
  foreach pin [eco_failing $target] {
    foreach inst [eco_path_insts [eco_endpoint $pin]] {
      lassign [eco_flavour $inst] base vt
      if {$vt in {"" SL}} continue
      if {[regexp {^(SDF|DFF|ICG|HB)} $base]} continue
      incr count [eco_swap $inst $base SL]
    }
  }
  incr swapped $count
  puts "ECO: round $round, $count cells to SLVT"
  if {!$count} break
}

# hold buffers on what still fails, one flavour step at a time
# Each step is kept only while the endpoint's own hold slack stays above the margin.
set stepped 0
foreach name [eco_failing $target] {
  set pin [eco_endpoint $name]
  foreach inst [eco_path_insts $pin] {
    lassign [eco_flavour $inst] base vt
    if {![string match HB* $base]} continue
    while {$vt ne "SL" && [eco_slack $pin max] < $target} {
      set faster [expr {$vt eq "R" ? "L" : "SL"}]
      eco_swap $inst $base $faster
      if {[eco_slack $pin min] < $hold_margin} {
        eco_swap $inst $base $vt
        break
      }
      set vt $faster
      incr stepped
    }
  }
  puts "ECO: $name setup [format %.1f [eco_slack $pin max]] ps, hold [format %.1f [eco_slack $pin min]] ps"
}
puts "ECO: $swapped logic cells to SLVT, $stepped hold buffer steps"

# slower flavours on paths that still fail hold
# A path within ECO_HOLD_MARGIN of a hold miss takes the next slower flavour of its logic cells and its
# launching register (LVT to RVT, never SLVT), one step at a time, each kept only while the worst setup
# path through the cell keeps ECO_SETUP_TARGET. No cell or wire moves. The margin covers the derates
# that sign-off adds: csp_tracker-route-7 read -2.1 ps here and -4.2 ps in sign-off.
proc eco_min_path_insts {pin} {
  set insts {}
  set end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  foreach path_pin [[$end path] pins] {
    if {[$path_pin is_top_level_port]} continue
    if {[sta::pin_direction $path_pin] ne "output"} continue
    set net [lindex [get_nets -quiet -of_objects $path_pin] 0]
    if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    lappend insts [list [$path_pin instance] [get_full_name $path_pin]]
  }
  return $insts
}

if {[env_var_equals ECO_HOLD_SWAPS 1]} {
  set slowed 0
  set failing {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend failing [get_full_name [$end pin]]
  }
  foreach name $failing {
    set pin [eco_endpoint $name]
    foreach entry [eco_min_path_insts $pin] {
      lassign $entry inst output
      lassign [eco_flavour $inst] base vt
      if {$vt in {"" R} || [regexp {^(ICG|HB)} $base]} continue
      if {$vt eq "SL" && [regexp {^(SDF|DFF)} $base]} continue
      while {$vt ne "R" && [eco_slack $pin min] < $hold_margin} {
        set slower [expr {$vt eq "SL" ? "L" : "R"}]
        eco_swap $inst $base $slower
        set through [lindex [find_timing_paths -through [get_pins $output] -path_delay max -group_path_count 1] 0]
        if {$through ne "" && [$through slack] * 1e12 < $target} {
          eco_swap $inst $base $vt
          break
        }
        set vt $slower
        incr slowed
      }
    }
    puts "ECO: $name hold [format %.1f [eco_slack $pin min]] ps, setup [format %.1f [eco_slack $pin max]] ps"
  }
  puts "ECO: $slowed flavour steps for hold"
}
