# SRAM clock pins, held apart while the register tree is built
proc detach_memory_clocks {} {
  set ::memory_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
    set iterm [$inst findITerm clk]
    lappend ::memory_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  puts "detached [llength $::memory_clocks] memory clock pins"
}

# each pin joins the net one level above the leaves whose driver stands nearest
# An SRAM needs 50 ps of hold at every input. Clocked one buffer ahead of the registers that feed it,
# it needs no delay cells there, and its read data gains the same time. Hung on the net above the
# nearest leaf instead, the tag macro's clock pin was 72 ps of wire from its driver, with 166 ps of slew.
# With MEMORY_CLOCK_BUFFER set, each pin gets a copy of that net's driver instead, placed beside the driver
# and fed from the driver's input. Hung on the shared net, the tracker's SRAM pins gave its other leaf
# buffers 120 ps of input slew, which made their registers 45 ps late (csp_tracker-route-4).
proc attach_memory_clocks {{own_buffer 0}} {
  set block [ord::get_db_block]
  set index 0
  foreach entry $::memory_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] -> x y
    set best ""
    set distance 1e18
    set candidates [dict create]
    foreach leaf [clock_leaf_nets $root] {
      dict set candidates [clock_parent_net $leaf] 1
    }
    foreach net [dict keys $candidates] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} continue
      lassign [$driver getAvgXY] -> driver_x driver_y
      set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $net
      }
    }
    if {$best eq ""} {
      set best $root
    }
    set driver [$best getFirstOutput]
    if {$own_buffer && $driver ne "NULL" && $driver ne "" && [clock_parent_net $best] ne $best} {
      set buffer [$driver getInst]
      set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_memory_$index"]
      set net [odb::dbNet_create $block "clknet_memory_$index"]
      $net setSigType CLOCK
      [$copy findITerm A] connect [[$buffer findITerm A] getNet]
      [$copy findITerm Y] connect $net
      $copy setLocation {*}[$buffer getLocation]
      $copy setPlacementStatus PLACED
      $iterm connect $net
      puts "[[$iterm getInst] getName] clock on [$copy getName], beside the driver of [$best getName], [format %.1f [expr {$distance / 1000.0}]] um away"
      incr index
      continue
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName] clock on [$best getName], [format %.1f [expr {$distance / 1000.0}]] um from its driver"
  }
  if {$index} {
    global_connect
  }
}

# nets of the tree below a root whose loads are registers, not behind a clock gate
# An SRAM hung on a gated leaf would lose the edges that its gate holds back (the routed tracker's
# lower buffer macro did, csp_tracker-route-1, found by sign-off's equivalence check).
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_gate $master]} {
        continue
      }
      if {[$master isSequential]} {
        incr registers
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# the net on a leaf buffer's input, or the leaf itself where a port or no buffer drives it
proc clock_parent_net {leaf} {
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return $leaf
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return $leaf
  }
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL"} {
    return $leaf
  }
  return $input
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# clock gates split by location
# Synthesis gives each enable one gate, which may clock hundreds of registers across the whole
# partition. The tree builder hangs gates on its macro tree and builds a deep tree below each, so gated
# registers were clocked up to 350 ps after free ones. Each gate's registers are cut in halves across
# their longer extent until no group has more than the limit or spans more than CLOCK_GATE_SPAN um
# (half perimeter), and each group gets a copy of the gate at its centre, strong enough to clock the
# group without a buffer. Groups of 12 spread across the tracker gave 106.7 ps of clock pin slew at the
# typical corner, where 60 are allowed (csp_tracker-route-3).
proc split_clock_gates {limit master_name {keep {}}} {
  set block [ord::get_db_block]
  set ::clock_gate_span [expr {round($::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_clock_gate $master] || ($keep ne {} && [string match $keep [$inst getName]])} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set master [[ord::get_db] findMaster $master_name]
    $inst swapMaster $master
    set groups [bisect_sinks $sinks $limit]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_copy$index"]
        set gate_net [odb::dbNet_create $block "[$net getName]_copy$index"]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect $gate_net
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $gate_net
        }
        incr copies
      }
      lassign [group_centre $group] x y
      $gate setLocation [expr {$x - [$master getWidth] / 2}] $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  puts "split clock gates: $copies copies, at most $limit registers a gate"
}

proc group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc bisect_sinks {iterms limit {span ""}} {
  if {$span eq ""} {
    set span $::clock_gate_span
  }
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $iterms] <= $limit && $extent <= $span} {
    return [list $iterms]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set low [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [bisect_sinks $low $limit $span] [bisect_sinks $high $limit $span]]
}

# gated registers on the register tree
# The tree builder hangs clock gates on its macro tree with a deeper tree below each, and the gated
# registers came out up to 180 ps later than free ones, beyond what hold repair at the ports could
# absorb. While the tree is built, each gate's registers are moved onto the gate's clock net and the
# gate is taken off it, so that one balanced tree reaches every register. Afterwards each gate takes
# the place of its registers on the leaf net that clocks most of them, and clocks them again, about
# 40 ps after the free registers. Hung one level higher instead, the gates loaded those nets with 40 to
# 50 pins, and their slow input slew made them 85 to 90 ps late.
proc ungate_registers {{keep {}}} {
  set ::gated_registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate [$inst getMaster]] || ($keep ne {} && [string match $keep [$inst getName]])} continue
    set clock [$inst findITerm CLK]
    set root [$clock getNet]
    set output [[$inst findITerm GCLK] getNet]
    if {$root eq "NULL" || $output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $root
    }
    $clock disconnect
    lappend ::gated_registers [list $inst $root $output $sinks]
  }
  puts "ungated [llength $::gated_registers] clock gates for the tree"
}

# With CLOCK_GATE_TAP = parent, each gate takes the input of that leaf's buffer instead, so that the gate's
# delay stands in for the buffer's. That suits gates split as small as the tracker's, whose nets above the
# leaves then carry about 15 pins, and its gated registers came 13 ps after the free ones on average
# instead of 35.
proc regate_registers {{tap leaf}} {
  foreach entry $::gated_registers {
    lassign $entry inst root output sinks
    set count [dict create]
    foreach iterm $sinks {
      dict incr count [[$iterm getNet] getName]
    }
    set leaf ""
    set most 0
    dict for {name number} $count {
      if {$number > $most} {
        set most $number
        set leaf $name
      }
    }
    set leaf_net [[ord::get_db_block] findNet $leaf]
    if {$tap eq "parent"} {
      set leaf_net [clock_parent_net $leaf_net]
    }
    [$inst findITerm CLK] connect $leaf_net
    $output setSigType CLOCK
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
  }
  puts "regated [llength $::gated_registers] clock gates on the tree's [expr {$tap eq "parent" ? "nets above the leaves" : "leaves"}]"
}

# gated registers apart from the tree
# Gate copies hung on the built tree after it was balanced without them loaded the nets above its
# leaves with up to 46 pins and 99 fF, and the bank's registers spread from 263 to 425 ps
# (csp_bank-cts-3). With the registers off their gates while the tree is built, the tree
# builder takes each gate copy as a sink and balances the gates' own clock pins. A gate copy clocks
# its registers without a buffer, so every gated register sits one gate delay below a leaf of the tree.
proc detach_gated_registers {} {
  set ::detached_registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate [$inst getMaster]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    foreach iterm $sinks {
      $iterm disconnect
    }
    lappend ::detached_registers [list $output $sinks]
  }
  puts "detached the registers of [llength $::detached_registers] clock gates"
}

proc attach_gated_registers {} {
  foreach entry $::detached_registers {
    lassign $entry output sinks
    $output setSigType CLOCK
    foreach iterm $sinks {
      $iterm connect $output
    }
  }
  puts "attached the registers of [llength $::detached_registers] clock gates"
}

# free registers in groups, each on a buffer of its own
# The registers that no gate clocks are grouped as a gate's are and each group gets a buffer at its
# centre, so that they too sit one cell below a leaf. Left to the tree builder as sinks of their own,
# they took a tree with one more level and arrived up to 355 ps (csp_bank-cts-3). The buffers stay
# off the tree until it is built.
proc buffer_free_registers {limit master_name} {
  set block [ord::get_db_block]
  set ::clock_gate_span [expr {round($::env(CLOCK_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $master_name]
  set roots [dict create]
  foreach inst [$block getInsts] {
    if {[is_clock_gate [$inst getMaster]]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        dict set roots $net 1
      }
    }
  }
  set ::free_buffers {}
  foreach net [dict keys $roots] {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink_master [[$iterm getInst] getMaster]
      if {[$sink_master isSequential] && ![is_clock_gate $sink_master] && ![$sink_master isBlock]} {
        lappend sinks $iterm
      }
    }
    foreach group [bisect_sinks $sinks $limit] {
      set index [llength $::free_buffers]
      set buffer [odb::dbInst_create $block $master "clkbuf_free_$index"]
      set output [odb::dbNet_create $block "clknet_free_$index"]
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      lassign [group_centre $group] x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      lappend ::free_buffers $buffer
    }
  }
  puts "free registers: [llength $::free_buffers] groups of at most $limit on their own buffers"
}

# each free register buffer joins the gate net whose driver stands nearest
# Every buffer already on a net counts as 5 um more distance. By distance alone 14 buffers joined one
# leaf net, whose registers then came last at 300.8 ps, against 295.1 ps with this spread and 301.0
# ps at 15 um (csp_bank-cts-3).
proc attach_free_buffers {} {
  set gate_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate [$inst getMaster]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict set gate_nets $net 1
    }
  }
  set crowding [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set added [dict create]
  foreach buffer $::free_buffers {
    lassign [[$buffer findITerm A] getAvgXY] -> x y
    set best ""
    set distance 1e18
    foreach net [dict keys $gate_nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $driver eq ""} continue
      lassign [$driver getAvgXY] -> driver_x driver_y
      set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {[dict exists $added $net]} {
        set d [expr {$d + $crowding * [dict get $added $net]}]
      }
      if {$d < $distance} {
        set distance $d
        set best $net
      }
    }
    [$buffer findITerm A] connect $best
    dict incr added $best
  }
  puts "attached [llength $::free_buffers] free register buffers beside the gates"
}

# the gates' scan_mode pins on a tree of their own
# Every copy of a split gate hangs on its original's net of the scan_mode tree, which was built over the
# original gates at placement, so one net reached up to 62 copies across the core. Repair buffered those
# nets from estimates that the routed wires exceeded, and the copies' SE pins reached 354 ps of slew at
# the slow corner against 320 (csp_bank-route-8). The pins are taken off the old tree, whose emptied
# buffers go, and are grouped by location like a gate's registers, each group on a buffer at its
# centre. The buffers are grouped again at twice the span, level by level, up to the port's buffer.
proc buffer_gate_test_pins {port master_name limit span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set root [scan_port_net $port]
  while {[llength [$root getITerms]] == 1 && [scan_is_buffer [[lindex [$root getITerms] 0] getInst]]} {
    set root [[[[lindex [$root getITerms] 0] getInst] findITerm Y] getNet]
  }

  # SE pins that the port reaches through buffers alone
  set loads {}
  set old_nets [dict create]
  foreach inst [$block getInsts] {
    if {![is_clock_gate [$inst getMaster]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    set above $net
    while {$above ne "NULL" && $above ne $root} {
      set driver [scan_driver $above]
      if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} {
        set above "NULL"
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
    }
    if {$above eq "NULL"} continue
    if {$net ne $root} {
      dict set old_nets $net 1
    }
    $pin disconnect
    lappend loads $pin
  }

  # old buffers left without a load, from the leaves up
  set removed 0
  set pending [dict keys $old_nets]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [scan_driver $net]
    if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} continue
    set input [[$driver getInst] findITerm A]
    set above [$input getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL" && $above ne $root} {
      lappend pending $above
    }
  }

  set level 0
  set index 0
  set reach [expr {round($span * $dbu)}]
  while {[llength $loads] > $limit} {
    set next {}
    foreach group [bisect_sinks $loads $limit $reach] {
      set buffer [odb::dbInst_create $block $master "${port}_gate_buffer_$index"]
      set net [odb::dbNet_create $block "${port}_gate_net_$index"]
      incr index
      [$buffer findITerm Y] connect $net
      foreach pin $group {
        $pin connect $net
      }
      lassign [group_centre $group] x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    set loads $next
    set reach [expr {2 * $reach}]
    incr level
  }
  foreach pin $loads {
    $pin connect $root
  }
  puts "gate test pins: $removed old buffers removed, $index buffers in $level levels under [$root getName]"
}
