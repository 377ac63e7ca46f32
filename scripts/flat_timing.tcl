proc worst_end {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

proc drive_strength {name} {
  if {![regexp {x(\d*)p?(\d*)f?_ASAP7} $name -> whole fraction]} {
    return 1e9
  }
  if {$whole eq ""} {
    set whole 0
  }
  if {$fraction eq ""} {
    return $whole
  }
  return $whole.$fraction
}

# Each cell on the worst setup path goes to the weakest master of its function in the named threshold
# class, so that the case fails on any layout however much slack it has.
proc slow_worst_path {threshold} {
  set end [worst_end max]
  if {$end eq ""} {
    error "no setup path to slow down"
  }
  puts "case setup slack [format %.1f [get_property $end slack]] before the edit"
  set launch ""
  if {![get_property [get_property $end startpoint] is_port]} {
    set launch [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
  }
  set swapped 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set instance [get_cells -of_objects $pin]
    if {[get_full_name $instance] eq $launch} continue
    set cell [get_property $instance ref_name]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $cell -> function]} continue
    set weakest ""
    foreach candidate [get_lib_cells -quiet */${function}x*_ASAP7_75t_$threshold] {
      set name [get_name $candidate]
      if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_$threshold\$" $name]} continue
      if {$weakest eq "" || [drive_strength $name] < [drive_strength $weakest]} {
        set weakest $name
      }
    }
    if {$weakest eq "" || $weakest eq $cell} continue
    flat_swap $instance $weakest
    incr swapped
  }
  if {!$swapped} {
    error "no cell on the worst setup path has a weaker master"
  }
}

if {[dict exists $flat_case slow_path]} {
  slow_worst_path [dict get $flat_case slow_path threshold]
}

# registers without their active clock edge
sta::worst_slack_cmd max
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  if {$active eq ""} continue
  set clocked 0
  set paths [$vertex path_iterator $active max]
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set clocked 1
    }
  }
  $paths finish
  if {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "unclocked [llength $unclocked] [lindex $unclocked 0]"

# worst paths
foreach {side check} {max setup min hold} {
  set end [worst_end $side]
  if {$end eq ""} {
    puts "worst $check none"
    continue
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set group unclocked
  if {![catch {get_property $end endpoint_clock} clock] && $clock ne ""} {
    set group [get_name $clock]
  }
  puts "worst $check [format %.1f [get_property $end slack]] $group $start $finish"
  puts "tns $check [format %.1f [total_negative_slack -$side]]"
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 >> $flat_report
}
