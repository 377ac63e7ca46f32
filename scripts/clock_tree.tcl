# Insertion and skew are nominal figures, so the derates come off.
unset_timing_derate

# the edge that clocks the register, from its clock-to-output arc
proc active_edge {vertex} {
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# {clock seconds}: the late arrival of each clock's edge at the pin, less the edge's ideal time
proc clock_arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    set source [sta::find_clock $clock]
    set time [expr {[$path arrival] - [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# A register that a generated clock reaches is a sink of that clock alone, not of its master as well.
proc sink_clock {arrivals} {
  set clocks [dict keys $arrivals]
  foreach clock $clocks {
    if {[[sta::find_clock $clock] is_generated]} {
      return $clock
    }
  }
  return [lindex $clocks 0]
}

# the clock buffer inside the given instance that drives the most sinks
proc busiest_clock_buffer {sinks within} {
  set loads {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    if {$within ne "" && ![string match $within/* $name]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set instance [get_cells -of_objects $driver]
      if {![regexp {^(BUF|CKINV|INV|HB)} [get_property $instance ref_name]]} continue
      dict incr loads [get_full_name $instance]
    }
  }
  if {![dict size $loads]} {
    error "no clock buffer drives a sink inside '$within'"
  }
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $loads]
  puts "case [lindex $ranked 0] drives [lindex $ranked 1] sinks"
  return [get_cells [lindex $ranked 0]]
}

# register and SRAM clock pins, the SRAMs' Liberty giving them a register each
set sinks [all_registers -clock_pins]
if {[dict exists $flat_case slow_clock_buffer]} {
  set edit [dict get $flat_case slow_clock_buffer]
  flat_swap [busiest_clock_buffer $sinks [dict get $edit within]] [dict get $edit master]
}

# arrivals at every sink
sta::find_timing
set unclocked 0
set late {}
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set arrivals [clock_arrivals $pin $edge]
  if {![dict size $arrivals]} {
    incr unclocked
    continue
  }
  set clock [sink_clock $arrivals]
  dict set late $clock [get_full_name $pin] [dict get $arrivals $clock]
}
puts "unclocked $unclocked"

dict for {clock pins} $late {
  set ranked [lsort -stride 2 -index 1 -real $pins]
  puts "insertion $clock [dict size $pins] [flat_ps [lindex $ranked 1]] [flat_ps [lindex $ranked end]] [lindex $ranked 0] [lindex $ranked end-1]"
}

# the latest arrival at the cells that a clock pin or port feeds first
proc first_cells {path} {
  set net [get_nets -quiet $path]
  if {$net eq ""} {
    error "no net on $path"
  }
  set first ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    dict for {clock time} [clock_arrivals $pin rise] {
      if {$first eq "" || $time > $first} {
        set first $time
      }
    }
  }
  if {$first eq ""} {
    error "no clock reaches the cells on $path"
  }
  return $first
}

# A partition alone is timed from the cells on its clock port, as a copy in the top is, past the
# driving cell and port wire that its constraints add.
if {![llength $flat_partitions]} {
  puts "port $flat_clock_port [flat_ps [first_cells $flat_clock_port]]"
}

# each partition copy: the trunk to the first cells on its clock pin, and its own part from there on
foreach instance $flat_partitions {
  set trunk [first_cells $instance/$flat_clock_port]
  set own {}
  dict for {clock pins} $late {
    dict for {pin time} $pins {
      if {[string match $instance/* $pin]} {
        lappend own [expr {$time - $trunk}]
      }
    }
  }
  if {![llength $own]} {
    error "no clocked sink inside $instance"
  }
  set own [lsort -real $own]
  puts "trunk $instance [flat_ps $trunk]"
  puts "partition $instance [llength $own] [flat_ps [lindex $own 0]] [flat_ps [lindex $own end]]"
}
