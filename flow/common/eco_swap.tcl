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
