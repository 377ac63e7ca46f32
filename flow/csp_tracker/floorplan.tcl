source $::env(FLOW_DIR)/common/floorplan_util.tcl

# outline
# The two buffer macros stand one above the other along the west edge and set the height, and the
# width leaves the routed cells at the utilisation target beside them.
set row [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
lassign [master_size fakeram7_64x256] buffer_width buffer_height
set halo $::env(MACRO_ROWS_HALO_Y)
set stack [expr {2 * $buffer_height + 2 * $halo}]
set height [snap [expr {max($stack, $::env(TRACKER_CORE_HEIGHT))}] $row]
set width $::env(TRACKER_CORE_WIDTH)
set macro_area [expr {2 * $buffer_width * $buffer_height}]
set cell_area [standard_cell_area]
set margin 0.54
outline $width $height $margin
puts [format "tracker core %.3f x %.3f um, synthesised cells %.1f um2, %.1f%% of the area beside the macros" \
  $width $height $cell_area [expr {100.0 * $cell_area / ($width * $height - $macro_area)}]]

# buffer macros, pins east toward the entry array
# The low half of the line sits in the lower macro and the high half in the upper one.
set y [expr {$margin + $row * floor(($height - $stack) / 2 / $row)}]
foreach inst {u_tbuf.u_low u_tbuf.u_high} {
  place_macro -macro_name $inst -location [list $margin $y] -orientation MY
  set y [expr {$y + $buffer_height + 2 * $halo}]
}

# pins
# Each line bus stands whole on the edge that faces its other end at the top: fills and snoop data on
# the north edge toward the host strip, bank responses, engine fills and installs on the south edge
# toward the spine and the engine strip. Only vertical M7 crosses the tracker at the top, so a bus
# split over both edges would have to cross it there. The buses are interleaved bit by bit over the
# whole of each edge, over the buffer macros too on M5, whose wires descend over the macros and turn on
# M6, and the control pins stand among them, the install's with its line on the south edge.
# With the line pins over 75 um east of the macros, the global route overflowed by 1,205 under the north
# pins (csp_tracker-grt-2), and spread over nine tenths of the edge east of the macros the overflow
# spread with them (csp_tracker-grt-3): the wiring under the pins, not the pin pitch, was short.
set north_buses {fill_data snp_data}
set south_buses {brsp_data eng_fill_data ins_data_south}
set north {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(\w+)\[\d+\]$} $name -> bus] && $bus in [concat $north_buses $south_buses]} continue
  switch -glob $name {
    clk { }
    fill_* - go_* - up_* - snp_* - pf_alloc_* { lappend north $name }
    default { lappend south $name }
  }
}

proc line_bits {buses low high} {
  set found {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    foreach bus $buses {
      lappend found "$bus\[$bit\]"
    }
  }
  return $found
}

# control pins among the line pins
# With control in the east fifth of each edge, the engine tag lookups, their registers and 383 hold
# buffers gathered in the south-east corner and overflowed every layer there (csp_tracker-grt-5).
proc mixed {line control} {
  set step [expr {double([llength $line]) / [llength $control]}]
  set found {}
  set next 0
  foreach name $line index [lsearch -all $line *] {
    while {$next < [llength $control] && $index >= int(($next + 0.5) * $step)} {
      lappend found [lindex $control $next]
      incr next
    }
    lappend found $name
  }
  return [concat $found [lrange $control $next end]]
}

set over [expr {$margin + 1.0}]
set west [expr {$margin + $buffer_width + $::env(MACRO_ROWS_HALO_X)}]
set east [expr {$margin + $width - 1.0}]
set spans [list [list M5 $over $west] [list {M3 M5} $west $east]]

# clock pin under the middle of the logic, where the tree's root stands
# At 26 um along the south edge, over the lower buffer macro, it stood 111 um of wire from the root,
# and the clock took 64 ps at the slow corner to reach the root buffer (csp_tracker-route-6).
proc insert_near {names name edge spans x} {
  set slots {}
  foreach span $spans {
    lassign $span layers from to
    foreach layer $layers {
      lappend slots {*}[edge_tracks $edge $layer $from $to]
    }
  }
  set slots [lsort -integer $slots]
  set step [expr {double([llength $slots]) / ([llength $names] + 1)}]
  set target [expr {$x * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set best 0
  for {set index 0} {$index <= [llength $names]} {incr index} {
    set position [lindex $slots [expr {int(($index + 0.5) * $step)}]]
    if {abs($position - $target) < abs([lindex $slots [expr {int(($best + 0.5) * $step)}]] - $target)} {
      set best $index
    }
  }
  return [linsert $names $best $name]
}

set south_pins [mixed [line_bits $south_buses 0 511] [lsort -dictionary $south]]
set south_pins [insert_near $south_pins clk south $spans [expr {($west + $east) / 2}]]
pins_on_tracks $south_pins south $spans
pins_on_tracks [mixed [line_bits $north_buses 0 511] [lsort -dictionary $north]] north $spans
