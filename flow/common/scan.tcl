proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc scan_is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

proc scan_is_buffer {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$inst isBlock]}]
}

# the cell pin that drives a net, if a cell drives it
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ties left without a load
proc scan_remove_idle_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![scan_is_tie $inst]} continue
    set net [[$inst getFirstOutput] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

# each plain flop becomes its scan twin of the same drive, under its own name
# The twin has the same inverted output, so the function keeps. SI stays on the flop's own QN until the
# chains are stitched, which leaves placement a two-pin net on one cell in place of a tie net across the core.
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set enable [scan_port_net scan_en]
  set replaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    # flops stay RVT or LVT
    if {$vt eq "SL"} {
      set vt L
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set place [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set pins {}
    foreach pin {CLK D QN} {
      lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    lassign $place location orient status
    $flop setLocation {*}$location
    $flop setOrient $orient
    $flop setPlacementStatus $status
    foreach {pin net} $pins {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect [scan_output_net [$flop findITerm QN]]
    incr replaced
  }

  # clock gates open in scan mode
  set mode [scan_port_net scan_mode]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set driver [scan_driver [$test getNet]]
    if {$driver ne "" && [scan_is_tie [$driver getInst]]} {
      $test disconnect
      $test connect $mode
      incr gates
    }
  }
  puts "scan: $replaced flops replaced, $gates clock gates on scan_mode, [scan_remove_idle_ties] ties removed"
}

# chains along a serpentine over the core, cut into chains of equal length
# Each chain runs from scan_in to scan_out at the level's indices from SCAN_FIRST_CHAIN on, and the last
# flop's QN takes over the buffer that the netlist's tie drove. Every flop inverts the shifted bit.
proc scan_stitch_chains {} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set first $::env(SCAN_FIRST_CHAIN)
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
  }
  set ordered [scan_serpentine $flops]

  # links
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$first + $chain}]
    set start [expr {$chain * $count / $chains}]
    set end [expr {($chain + 1) * $count / $chains - 1}]
    set previous [scan_input_buffer "scan_in\[$index\]"]
    foreach inst [lrange $ordered $start $end] {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [scan_output_net [$inst findITerm QN]]
    }
    scan_drive_output "scan_out\[$index\]" $previous
    puts "scan: chain $index of [expr {$end - $start + 1}] flops"
  }
  puts "scan: [scan_remove_idle_ties] ties removed"

  # enable trees
  # Placement leaves each port's whole fanout on one port buffer, and timing would read that net unrepaired.
  set enables {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend enables [$inst findITerm SE]
    } elseif {[string match ICG* $master]} {
      lappend gates [$inst findITerm SE]
    }
  }
  scan_fanout_tree scan_en $enables
  scan_fanout_tree scan_mode $gates
}

# instances along a serpentine of bands, north to south, or west to east where SCAN_ORDER is columns
# Bands are about as wide as the instances stand apart within one, so each step is short both ways. A
# partition whose macros stand in a row of tall columns takes column bands, since a row band crosses
# every macro, where no layer runs east to west.
proc scan_serpentine {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set count [llength $insts]
  set columns [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "columns"}]
  if {$columns} {
    set across [$core dx]
    set along_span [$core dy]
  } else {
    set across [$core dy]
    set along_span [$core dx]
  }
  set bands [expr {max(1, int(round(sqrt($count * double($across) / $along_span))))}]
  set band_width [expr {double($across) / $bands}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$columns} {
      set band [expr {max(0, min($bands - 1, int(($x - [$core xMin]) / $band_width)))}]
      set along [expr {$band % 2 ? $y - [$core yMin] : [$core yMax] - $y}]
    } else {
      set band [expr {max(0, min($bands - 1, int(([$core yMax] - $y) / $band_width)))}]
      set along [expr {$band % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
    }
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# buffers in levels of neighbours along the serpentine, each placed amid its loads
proc scan_fanout_tree {port loads} {
  set block [ord::get_db_block]
  set root [scan_port_net $port]
  while {[llength [$root getITerms]] == 1 && [scan_is_buffer [[lindex [$root getITerms] 0] getInst]]} {
    set root [[[[lindex [$root getITerms] 0] getInst] findITerm Y] getNet]
  }
  set loads [lmap iterm $loads {expr {[$iterm getNet] eq $root ? $iterm : [continue]}}]
  set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
  set fanout $::env(SCAN_FANOUT)
  set index 0
  while {[llength $loads] > $fanout} {
    set pins {}
    foreach iterm $loads {
      dict lappend pins [$iterm getInst] $iterm
    }
    set next {}
    set ordered [scan_serpentine [dict keys $pins]]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set buffer [odb::dbInst_create $block $buffer_master "${port}_buffer_$index"]
      set net [odb::dbNet_create $block "${port}_tree_$index"]
      incr index
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      foreach inst $group {
        foreach iterm [dict get $pins $inst] {
          $iterm disconnect
          $iterm connect $net
        }
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    set loads $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  puts "scan: $index buffers under $port"
}

# a buffer at each scan input
# The netlist leaves scan_in unread until the chains are stitched, so the flow's port buffering passes it by
# and the first flop's scan input would hang on the pin.
proc scan_input_buffer {name} {
  set block [ord::get_db_block]
  set net [scan_port_net $name]
  set bterm [$block findBTerm $name]
  # Every net that sign-off read without parasitics in csp_tracker-route-4 and csp_bank-route-4 touched
  # one of these buffers, then named with the port's bracketed index, so the index joins the name.
  set plain [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER)] "${plain}_buffer"]
  set output [odb::dbNet_create $block "${plain}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# the port's buffer, or the port itself, moves from the tie to the chain
proc scan_drive_output {name net} {
  set load ""
  set driver [scan_driver [scan_port_net $name]]
  while {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
    set load [[$driver getInst] getFirstInput]
    set driver [scan_driver [$load getNet]]
  }
  if {$driver eq "" || ![scan_is_tie [$driver getInst]]} {
    error "scan: $name is not tied in the netlist"
  }
  if {$load eq ""} {
    set bterm [[ord::get_db_block] findBTerm $name]
    $bterm disconnect
    $bterm connect $net
  } else {
    $load disconnect
    $load connect $net
  }
}

# chains again after the tree, leaf by leaf
# Stitched by location before the tree, neighbours in a chain often hang on different leaves, and at
# the top 5,442 of its 7,603 hold buffers went on scan inputs (csp_top-grt-44). Here each leaf's
# registers follow one another, the leaves follow a serpentine of their centres, and the chains keep
# their ports and lengths. Buffers that fed only the old scan inputs are removed.
proc scan_restitch_by_leaf {} {
  set block [ord::get_db_block]
  set chains $::env(SCAN_CHAINS)
  set first $::env(SCAN_FIRST_CHAIN)
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $flops]

  # chain ends
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$first + $chain}]
    set head [$block findNet "scan_in_${index}_buffered"]
    if {$head eq "NULL"} {
      error "scan: no net scan_in_${index}_buffered"
    }
    lappend heads $head
    set load ""
    set driver [scan_driver [scan_port_net "scan_out\[$index\]"]]
    while {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
      set load [[$driver getInst] getFirstInput]
      set driver [scan_driver [$load getNet]]
    }
    if {$driver eq "" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      error "scan: scan_out\[$index\] is not driven by a chain"
    }
    lappend tails [expr {$load eq "" ? [$block findBTerm "scan_out\[$index\]"] : $load}]
  }

  # old links
  set fed {}
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net ne "NULL"} {
      set driver [scan_driver $net]
      if {$driver ne "" && [scan_is_buffer [$driver getInst]] && [lsearch -exact $heads $net] < 0} {
        lappend fed [$driver getInst]
      }
    }
    $scan_input disconnect
  }
  foreach tail $tails {
    $tail disconnect
  }

  # leaves along a serpentine, registers along one within each
  set groups [dict create]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  set core [$block getCoreArea]
  set leaves [dict size $groups]
  set bands [expr {max(1, int(round(sqrt($leaves * double([$core dy]) / [$core dx]))))}]
  set band_width [expr {double([$core dy]) / $bands}]
  set keyed {}
  dict for {name members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set band [expr {max(0, min($bands - 1, int(([$core yMax] - $y) / $band_width)))}]
    set along [expr {$band % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
    lappend keyed [list $band $along [scan_serpentine $members]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }

  # links
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$first + $chain}]
    set start [expr {$chain * $count / $chains}]
    set end [expr {($chain + 1) * $count / $chains - 1}]
    set previous [lindex $heads $chain]
    foreach inst [lrange $ordered $start $end] {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net [$inst findITerm QN]]
    }
    [lindex $tails $chain] connect $previous
  }

  # buffers left without a load
  set removed 0
  while {[llength $fed]} {
    set next {}
    foreach inst [lsort -unique $fed] {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      set input [[$inst getFirstInput] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      if {$input ne "NULL"} {
        set driver [scan_driver $input]
        if {$driver ne "" && [scan_is_buffer [$driver getInst]]} {
          lappend next [$driver getInst]
        }
      }
    }
    set fed $next
  }
  puts "scan: $count flops on $leaves leaves stitched again in $chains chains, $removed buffers removed"
}
