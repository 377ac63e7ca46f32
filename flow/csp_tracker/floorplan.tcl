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

# tracks of a layer along one edge between two coordinates
# Pins stand at the layer's minimum legal pitch and keep off the tracks of the supply straps.
proc edge_tracks {edge layer_name from to} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set positions [$grid getGridX]
    set core_start [$core xMin]
    set die_end [$die xMax]
  } else {
    set positions [$grid getGridY]
    set core_start [$core yMin]
    set die_end [$die yMax]
  }
  set half_width [expr {[$layer getWidth] / 2}]
  set pitch [expr {max([$layer getPitch], [$layer getWidth] + [$layer getSpacing])}]

  set straps {}
  if {[info exists ::env(STRAPS_$layer_name)]} {
    lassign $::env(STRAPS_$layer_name) strap_width strap_spacing strap_offset strap_pitch
    set strap_width [expr {round($strap_width * $dbu)}]
    set clearance [expr {[$layer getSpacing $strap_width 0] + $half_width}]
    set pair [expr {2 * $strap_width + round($strap_spacing * $dbu)}]
    # the offset places the first strap's centre line
    set start [expr {$core_start + round($strap_offset * $dbu) - $strap_width / 2}]
    while {$start < $die_end} {
      lappend straps [list [expr {$start - $clearance}] [expr {$start + $pair + $clearance}]]
      set start [expr {$start + round($strap_pitch * $dbu)}]
    }
  }

  set found {}
  set last -1e9
  foreach position $positions {
    if {$position < $from * $dbu || $position > $to * $dbu || $position - $last < $pitch} continue
    set clear 1
    foreach strap $straps {
      lassign $strap low high
      if {$position > $low && $position < $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend found $position
      set last $position
    }
  }
  return $found
}

# pins spread evenly over the free tracks of several layers along one edge
proc pins_on_tracks {names edge layers from to} {
  set count [llength $names]
  if {$count == 0} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slots {}
  foreach layer $layers {
    foreach position [edge_tracks $edge $layer $from $to] {
      lappend slots [list $position $layer]
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set free [llength $slots]
  if {$count > $free} {
    error "$count pins on the $edge edge, but $layers have $free free tracks from $from to $to"
  }
  puts [format "%d pins on the %s edge on %s, %d of %d free tracks" $count $edge [join $layers /] $count $free]
  set step [expr {double($free) / $count}]
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] position layer
    set along [expr {double($position) / $dbu}]
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west { set location [list [microns [$die xMin]] $along] }
      east { set location [list [microns [$die xMax]] $along] }
    }
    set size [expr {$edge in {north south} ? [list $width 0.24] : [list 0.24 $width]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# pins
# Each line bus stands whole on the edge that faces its other end at the top: fills, snoop data and
# the north row's installs on the north edge toward the host strip, bank responses, engine fills and
# the south row's installs on the south edge toward the centre region and the engine strip. Only
# vertical M7 crosses the tracker at the top, so a bus split over both edges would have to cross it
# there. The buses are interleaved bit by bit over the west three quarters of each edge, and control
# takes the east quarter, nearest the entry array. Over nine tenths of the edge the overflow under the
# north pins spread along it and reached the control pins (csp_tracker-grt-3).
set north_buses {fill_data snp_data ins_data}
set south_buses {brsp_data eng_fill_data ins_data_south}
set north {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(\w+)\[\d+\]$} $name -> bus] && $bus in [concat $north_buses $south_buses]} continue
  switch -glob $name {
    fill_* - go_* - up_* - snp_* - ins_* - pf_alloc_* { lappend north $name }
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

set west [expr {$margin + $buffer_width + 1.0}]
set east [expr {$margin + $width - 1.0}]
set split [expr {$west + 0.75 * ($east - $west)}]
pins_on_tracks [line_bits $south_buses 0 511] south {M3 M5} $west $split
pins_on_tracks [lsort -dictionary $south] south {M3 M5} $split $east
pins_on_tracks [line_bits $north_buses 0 511] north {M3 M5} $west $split
pins_on_tracks [lsort -dictionary $north] north {M3 M5} $split $east
