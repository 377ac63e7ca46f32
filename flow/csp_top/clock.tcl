source $::env(FLOW_DIR)/common/clock_util.tcl

# the tree and its repair keep to RVT and LVT buffers
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# fences
# The fences only steer global placement. The clock gate copies and leaf buffers of the line select's
# registers landed inside its fence, where the legaliser could not move them out (DPL-0036), and with
# the port fences kept, 529 hold, repair and port buffers found no row outside them in the strips
# after the tree (csp_top-grt-15). Every fence is dropped before the tree.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# memories join the register tree after it is built
detach_memory_clocks

# gates near their registers, and one tree for gated and free registers
# The divider's gate is the source of cfg_clk and stays whole on its own branch.
split_clock_gates $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_SPLIT_CELL) *u_clk_div*
global_connect
ungate_registers *u_clk_div*

# clock wires on M5, as in timing and the views
source $::env(SET_RC_TCL)

proc trunk_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_box {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {trunk_um $value}]
}

proc trunk_blocked {x y} {
  foreach box $::trunk_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      return 1
    }
  }
  return 0
}

# Each new cell becomes a station, with its arrival estimated from the station that drives it: at the
# slow corner a BUFx12f_L stage takes about 28 ps and its M5 wire 0.27 ps/um.
proc trunk_cell {master x y input name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {[trunk_dbu $x] - [$master getWidth] / 2}] [expr {[trunk_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set start 0.0
  foreach station $::trunk_stations {
    if {[lindex $station 0] eq $input} {
      set start [expr {[lindex $station 3] + 28.0 + 0.27 * (abs([lindex $station 1] - $x) + abs([lindex $station 2] - $y))}]
    }
  }
  lappend ::trunk_stations [list $net $x $y $start]
  return $net
}

# buffers along a path, one every TRUNK_STEP um and the last at its end
proc trunk_path {input points prefix} {
  set step $::env(TRUNK_STEP)
  set net $input
  set done 0.0
  set index 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set position [expr {$step - $done}]
    while {$position < $length - 1.0} {
      set f [expr {$position / $length}]
      set net [trunk_cell $::env(TRUNK_BUFFER) [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}] \
        $net "${prefix}_[incr index]"]
      set position [expr {$position + $step}]
    }
    set done [expr {$length - ($position - $step)}]
  }
  lassign [lindex $points end] x y
  return [trunk_cell $::env(TRUNK_BUFFER) $x $y $net "${prefix}_[incr index]"]
}

# groups of registers for the leaf trees, cut in halves across the longer side
proc trunk_groups {points limit span} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $limit && $width + $height <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [trunk_groups [lrange $points 0 [expr {$half - 1}]] $limit $span] \
    [trunk_groups [lrange $points $half end] $limit $span]]
}

# the station whose branch reaches a point latest within a target, along an L whose buffers stay off
# the macros, or the earliest one where none is in time
# A station takes at most two branches. Hung on the partition trunk itself, 136 taps made the bank pins
# 80 ps late.
proc trunk_route {x y target} {
  set best {}
  set best_arrival 0
  set early {}
  set early_arrival 1e9
  foreach station $::trunk_stations {
    lassign $station net sx sy start
    if {[dict exists $::trunk_branches [$net getName]] && [dict get $::trunk_branches [$net getName]] >= 2} continue
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    set arrival [expr {$start + ceil($d / $::env(TRUNK_STEP) + 0.01) * 28.0 + 0.27 * $d}]
    foreach corner [list [list $x $sy] [list $sx $y]] {
      set path [list [list $sx $sy] $corner [list $x $y]]
      set clear 1
      for {set p $::env(TRUNK_STEP)} {$p < $d} {set p [expr {$p + $::env(TRUNK_STEP)}]} {
        if {[trunk_blocked {*}[trunk_along $path $p]]} {
          set clear 0
        }
      }
      if {!$clear} continue
      if {$arrival <= $target && $arrival > $best_arrival} {
        set best [list $net $path]
        set best_arrival $arrival
      }
      if {$arrival < $early_arrival} {
        set early [list $net $path]
        set early_arrival $arrival
      }
      break
    }
  }
  if {$best eq ""} {
    set best $early
  }
  dict incr ::trunk_branches [[lindex $best 0] getName]
  return $best
}

proc trunk_along {points position} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$position <= $length && $length > 0} {
      set f [expr {$position / $length}]
      return [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
    }
    set position [expr {$position - $length}]
  }
  return [lindex $points end]
}

# latest arrival over the loaded corners, which is the slow one
proc trunk_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set block [ord::get_db_block]

# macros
set ::trunk_macros {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lappend ::trunk_macros [trunk_box $inst]
  if {[$master getName] eq "csp_tracker"} {
    set tracker $inst
  } elseif {[$master getName] eq "csp_bank"} {
    lappend banks $inst
  }
}

# buffers that placement's repair put on the clock input
set port [$block findBTerm clk]
set root_net [$port getNet]
set removed 0
while 1 {
  set buffer ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      break
    }
  }
  if {$buffer eq ""} break
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
}
puts "removed $removed buffers from the clock input"

# sinks off the port net, until the trunk takes them back
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
    $iterm disconnect
  }
}

# spine centre
# The hub stands in the middle of the spine under the tracker, level with the spine's middle, and the
# bank arm runs along the spine just above the bank pins.
lassign [trunk_box $tracker] tx0 ty0 tx1 ty1
set bank_top 0.0
foreach bank $banks {
  lassign [trunk_box $bank] x0 y0 x1 y1
  set bank_top [expr {max($bank_top, $y1)}]
}
set xc [expr {($tx0 + $tx1) / 2}]
set yc [expr {($bank_top + $ty0) / 2}]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set px [trunk_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set py [expr {[trunk_um [$pin_box yMin]] - 5.0}]
puts [format "trunk hub x %.1f y %.1f, clock pin x %.1f" $xc $yc $px]

# root, feed and the arms to the four bank pins
# The clock pin stands beside the tracker, so the feed runs down beside it to the spine's middle and
# along the spine to the hub. The bank arm drops from the hub to just above the bank pins and runs
# west and east to them. The driver of an endpoint is no station.
proc trunk_feed {x y xc yc} {
  return [list [list $x $y] [list $x $yc] [list $xc $yc]]
}
set ::trunk_stations {}
set ::trunk_pad_count [dict create]
set_propagated_clock [all_clocks]
set ::trunk_endpoints {}
set root [trunk_cell $::env(TRUNK_BUFFER) $px $py $root_net trunk_root]
set hub [trunk_path $root [trunk_feed $px $py $xc $yc] trunk_feed]
set pin_y [expr {$bank_top + 2.5}]
set arm [trunk_path $hub [list [list $xc $yc] [list $xc $pin_y]] trunk_banks]
foreach bank $banks {
  set iterm [$bank findITerm clk]
  lassign [$iterm getAvgXY] -> bx by
  set bx [trunk_um $bx]
  set name "trunk_[$bank getName]"
  set net [trunk_path $arm [list [list $xc $pin_y] [list $bx $pin_y]] $name]
  $iterm connect $net
  set ::trunk_stations [lrange $::trunk_stations 0 end-1]
  set last [[$net getFirstOutput] getInst]
  lappend ::trunk_endpoints [list $name [$last findITerm A] [$bank getName]/clk bank]
  dict set ::trunk_pad_count $name 0
}

# tracker pin off the hub, along the row channel
set iterm [$tracker findITerm clk]
lassign [$iterm getAvgXY] -> bx by
set bx [trunk_um $bx]
set by [trunk_um $by]
set dy [expr {abs($by - $ty1) < abs($by - $ty0) ? 2.5 : -2.5}]
set net [trunk_path $hub [list [list $xc $yc] [list $bx $yc] [list $bx [expr {$by + $dy}]]] trunk_tracker]
$iterm connect $net
set ::trunk_stations [lrange $::trunk_stations 0 end-1]
set last [[$net getFirstOutput] getInst]
lappend ::trunk_endpoints [list trunk_tracker [$last findITerm A] [$tracker getName]/clk tracker]
dict set ::trunk_pad_count trunk_tracker 0

# register trunk
# The registers and the divider get a copy of the feed, which leaves the partition trunk unloaded, and
# arms along the host strip and the spine to both ends, from which the taps reach every region.
set ::trunk_stations {}
set ::trunk_branches [dict create]
set core [[ord::get_db_block] getCoreArea]
set ends [list [expr {[trunk_um [$core xMin]] + 15.0}] [expr {[trunk_um [$core xMax]] - 20.0}]]
set registers [trunk_cell $::env(TRUNK_BUFFER) $px [expr {$py - 1.0}] $root trunk_registers]
foreach end $ends direction {west east} {
  trunk_path $registers [list [list $px [expr {$py - 1.0}]] [list $end [expr {$py - 1.0}]]] "trunk_registers_host_$direction"
}
set hub [trunk_path $registers [trunk_feed $px [expr {$py - 1.0}] $xc $yc] trunk_registers_feed]
foreach end $ends direction {west east} {
  trunk_path $hub [list [list $xc $yc] [list $end $yc]] "trunk_registers_$direction"
}

# trunk timing, for the stations that the taps branch from
estimate_parasitics -placement
set bank_arrival 0
foreach endpoint $::trunk_endpoints {
  lassign $endpoint name iterm pin kind
  if {$kind eq "bank"} {
    set bank_arrival [expr {max($bank_arrival, [trunk_arrival $pin])}]
  }
}
set ::trunk_stations [lmap station $::trunk_stations {
  lassign $station net x y
  list $net $x $y [trunk_arrival [string range [$net getName] 0 end-4]/Y]
}]

# register taps
# Each group of registers gets a tap at its centre, nearest the root first, off the station that
# reaches it latest while leaving TRUNK_LEAF_DELAY for the leaf tree and its pad buffers.
set points {}
set divider ""
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getMaster] eq [$tracker getMaster]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set divider $iterm
    continue
  }
  if {[[$inst getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] -> x y
  lappend points [list $iterm [trunk_um $x] [trunk_um $y]]
}
set groups [trunk_groups $points $::env(TRUNK_GROUP_SINKS) $::env(TRUNK_GROUP_SPAN)]
set order {}
set index 0
foreach group $groups {
  set sx 0.0
  set sy 0.0
  foreach point $group {
    set sx [expr {$sx + [lindex $point 1]}]
    set sy [expr {$sy + [lindex $point 2]}]
  }
  set x [expr {$sx / [llength $group]}]
  set y [expr {$sy / [llength $group]}]
  if {[trunk_blocked $x $y]} {
    set best 1e9
    foreach point $group {
      set d [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$d < $best} {
        set best $d
        set nx [lindex $point 1]
        set ny [lindex $point 2]
      }
    }
    set x $nx
    set y $ny
  }
  lappend order [list [expr {abs($x - $px) + abs($y - $py)}] $index $x $y $group]
  incr index
}
set register_target [expr {$bank_arrival + $::env(TRUNK_REGISTER_OFFSET)}]
set tap_nets {}
set ::trunk_taps {}
foreach entry [lsort -real -index 0 $order] {
  lassign $entry -> index x y group
  set name "trunk_tap$index"
  lassign [trunk_route $x $y [expr {$register_target - $::env(TRUNK_LEAF_DELAY)}]] net path
  set input [trunk_path $net $path "${name}_path"]
  set tap [trunk_cell $::env(TRUNK_BUFFER) $x $y $input $name]
  set ::trunk_stations [lrange $::trunk_stations 0 end-1]
  foreach point $group {
    [lindex $point 0] connect $tap
  }
  lappend tap_nets [$tap getName]
  lappend ::trunk_taps [list $name [[[$tap getFirstOutput] getInst] findITerm A]]
  dict set ::trunk_pad_count $name 0
}
puts "[llength $groups] register taps"

# divider gate on a branch of its own
lassign [$divider getAvgXY] -> x y
set x [trunk_um $x]
set y [trunk_um $y]
set divider_target [expr {$register_target - $::env(TRUNK_DIVIDER_DELAY)}]
lassign [trunk_route $x $y $divider_target] net path
set input [trunk_path $net $path trunk_divider]
set ::trunk_stations [lrange $::trunk_stations 0 end-1]
$divider connect $input
set last [[$input getFirstOutput] getInst]
lappend ::trunk_endpoints [list trunk_divider [$last findITerm A] [[$divider getInst] getName]/CLK divider]
dict set ::trunk_pad_count trunk_divider 0

unset_propagated_clock [all_clocks]

# leaf trees below the taps and the divider
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat $tap_nets cfg_clk]]}"
