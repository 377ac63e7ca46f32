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
