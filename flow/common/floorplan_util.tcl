proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc outline {width height margin} {
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  source $::env(MAKE_TRACKS)
}

# bus bits by index, so that a range of a bus can be given
proc port_bits {pattern {low 0} {high 100000}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {[regexp {\[(\d+)\]$} $name -> bit] && ($bit < $low || $bit > $high)} continue
    lappend found $name
  }
  return [lsort -dictionary $found]
}

# pins spread evenly along one edge, on every second track or wider
proc pins_on_edge {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} return
  set die [[ord::get_db_block] getDieArea]
  set pitch [expr {($to - $from) / $count}]
  set track [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  if {$pitch < 2 * $track} {
    error "$count pins need [expr {2 * $track * $count}] um on the $edge edge, $from to $to gives [expr {$to - $from}]"
  }
  set size [expr {$edge in {north south} ? {0.024 0.24} : {0.24 0.024}}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    switch $edge {
      north { set location [list $along [microns [$die yMax]]] }
      south { set location [list $along [microns [$die yMin]]] }
      west { set location [list [microns [$die xMin]] $along] }
      east { set location [list [microns [$die xMax]] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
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

# pins spread evenly over the free tracks along one edge
# Each span names its layers and its ends.
proc pins_on_tracks {names edge spans} {
  set count [llength $names]
  if {$count == 0} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slots {}
  foreach span $spans {
    lassign $span layers from to
    foreach layer $layers {
      foreach position [edge_tracks $edge $layer $from $to] {
        lappend slots [list $position $layer]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set free [llength $slots]
  if {$count > $free} {
    error "$count pins on the $edge edge, but $spans have $free free tracks"
  }
  puts [format "%d pins on the %s edge, %d of %d free tracks (%.0f%%) in %s" $count $edge $count $free \
    [expr {100.0 * $count / $free}] $spans]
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
