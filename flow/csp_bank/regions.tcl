# placement regions for the bank's global placement (PRE_GLOBAL_PLACE_TCL)
# The data macros block M1 to M4 and the bank routes only to M5, so a net between two cells on either side
# of a macro runs up to the band along the north edge and back down, however short it looks to the
# placer. Without regions the placer put about 800 cells of each data half in the control column and as
# many control cells in the channels (csp_bank-route-1: 4,034 overflow over the macros). Here every cell
# is given to one of three owners by the registers, macros and ports that it feeds: the low half of the
# line (channel A), the high half (channel B) and the control (the column at the east end). Each owner
# gets the macro-free rectangles of its part of the core, and each cell the nearest of its owner's
# rectangles with room, by a first placement without regions. The regions are removed after global
# placement (regions_clear, POST_GLOBAL_PLACE_TCL), so that repair and detailed placement move freely.
source $::env(FLOW_DIR)/common/floorplan_util.tcl

proc region_sequential {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [string match DFF* $name] || [string match SDF* $name] \
    || [string match ICG* $name] || [string match DHL* $name] || [string match DLL* $name]}]
}

# owner of a register, macro or port by its name
proc region_owner_of_name {name} {
  if {[regexp {^u_slice_low\.} $name]} { return low }
  if {[regexp {^u_slice_high\.} $name]} { return high }
  if {[regexp {^g_data\\?\[([0-3])\\?\]} $name -> index]} { return [expr {$index < 2 ? "low" : "high"}] }
  if {[regexp {^(data_wdata|rsp_data|req_data)\\?\[(\d+)\\?\]} $name -> bus bit]} {
    return [expr {$bit < 256 ? "low" : "high"}]
  }
  return ctl
}

# marks every combinational cell in the fan-in of a net, up to registers, with an owner
proc region_mark_fanin {net owner} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} return
  set inst [$driver getInst]
  if {[region_sequential [$inst getMaster]]} return
  set name [$inst getName]
  if {[info exists ::region_marks($name)] && $owner in $::region_marks($name)} return
  lappend ::region_marks($name) $owner
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set input [$iterm getNet]
    if {$input ne "NULL" && $input ne ""} { region_mark_fanin $input $owner }
  }
}

proc region_owners {} {
  set block [ord::get_db_block]
  array unset ::region_marks
  array unset ::region_owner
  foreach inst [$block getInsts] {
    if {![region_sequential [$inst getMaster]]} continue
    set owner [region_owner_of_name [$inst getName]]
    set ::region_owner([$inst getName]) $owner
    set check [string match *u_sram_check* [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
      # the check bits' encoders belong to the half whose words they encode, 32 bits a half
      set pin_owner $owner
      if {$check && [regexp {^wd_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
        set pin_owner [expr {$bit < 32 ? "low" : "high"}]
      }
      region_mark_fanin $net $pin_owner
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    region_mark_fanin [$bterm getNet] [region_owner_of_name [$bterm getName]]
  }
  # a cell that feeds one half and the control goes with the half; one that feeds both halves is control
  foreach name [array names ::region_marks] {
    set owners [lsort -unique $::region_marks($name)]
    set halves [lsearch -all -inline -not -exact $owners ctl]
    set ::region_owner($name) [expr {[llength $halves] == 1 ? [lindex $halves 0] : "ctl"}]
  }

  # a control cell fed by one half only goes with that half, so that only its result crosses
  # The error flags of each word are reduced from syndromes computed beside the macros.
  set moved 1
  while {$moved} {
    set moved 0
    foreach name [array names ::region_marks] {
      if {$::region_owner($name) ne "ctl"} continue
      set inst [$block findInst $name]
      set sources {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
          set bterms [$net getBTerms]
          lappend sources [expr {[llength $bterms] ? [region_owner_of_name [[lindex $bterms 0] getName]] : "ctl"}]
        } else {
          set source [[$driver getInst] getName]
          if {[string match *u_sram_check* $source] && [regexp {^rd_out\[(\d+)\]$} [[$driver getMTerm] getName] -> bit]} {
            lappend sources [expr {$bit < 32 ? "low" : "high"}]
          } else {
            lappend sources [expr {[info exists ::region_owner($source)] ? $::region_owner($source) : "ctl"}]
          }
        }
      }
      set sources [lsort -unique $sources]
      if {[llength $sources] == 1 && $sources ne "ctl"} {
        set ::region_owner($name) $sources
        set moved 1
      }
    }
  }
}

# the macro-free rectangles of each owner, in microns, from the placed macros
proc region_rectangles {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set left [microns [$core xMin]]
  set bottom [microns [$core yMin]]
  set right [microns [$core xMax]]
  set top [microns [$core yMax]]
  set hx $::env(BANK_REGION_HALO_X)
  set hy $::env(BANK_REGION_HALO_Y)
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set edges [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[regexp {g_data\\?\[([0-3])\\?\]} $name -> index]} {
      set data($index) $edges
    } elseif {[string match *u_sram_check* $name]} {
      set check $edges
    } elseif {[string match *u_sram_tag* $name]} {
      set tag $edges
    }
  }
  set band [expr {[lindex $data(0) 3] + $hy}]
  set split [expr {([lindex $data(1) 2] + [lindex $data(2) 0]) / 2}]
  set east [expr {[lindex $data(3) 2] + $hx}]
  # a band along the south edge, where the floorplan leaves one below the macro row, is shared the same way
  set floor $bottom
  if {[lindex $data(0) 1] - $hy > $bottom + 1.0} {
    set floor [expr {[lindex $data(0) 1] - $hy}]
  }
  set rectangles(low) [list \
    [list [expr {[lindex $data(0) 2] + $hx}] $floor [expr {[lindex $data(1) 0] - $hx}] $band] \
    [list $left $band $split $top]]
  set rectangles(high) [list \
    [list [expr {[lindex $data(2) 2] + $hx}] $floor [expr {[lindex $data(3) 0] - $hx}] $band] \
    [list $split $band $east $top]]
  set rectangles(ctl) [list \
    [list $east $floor [expr {[lindex $check 0] - $hx}] $band] \
    [list $east $band $right $top] \
    [list [expr {[lindex $check 0] - $hx}] [expr {[lindex $tag 3] + $hy}] $right $band]]
  if {$floor > $bottom} {
    lappend rectangles(low) [list $left $bottom $split $floor]
    lappend rectangles(high) [list $split $bottom $east $floor]
    lappend rectangles(ctl) [list $east $bottom $right $floor]
  }
  return [array get rectangles]
}

proc region_distance {x y rectangle} {
  lassign $rectangle x1 y1 x2 y2
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0.0)}]
  return [expr {$dx + $dy}]
}

proc regions_create {density} {
  set block [ord::get_db_block]
  region_owners
  array set rectangles [region_rectangles]
  set fill 0.92
  foreach owner {low high ctl} {
    set index 0
    foreach rectangle $rectangles($owner) {
      lassign $rectangle x1 y1 x2 y2
      set room($owner,$index) [expr {($x2 - $x1) * ($y2 - $y1) * $density * $fill}]
      set used($owner,$index) 0.0
      set members($owner,$index) {}
      incr index
    }
  }
  # cells of an owner in order of their distance to its nearest rectangle, nearest first
  foreach owner {low high ctl} { set order($owner) {} }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    set owner [expr {[info exists ::region_owner($name)] ? $::region_owner($name) : "ctl"}]
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set distances {}
    foreach rectangle $rectangles($owner) { lappend distances [region_distance $x $y $rectangle] }
    set ranked [lsort -real -indices $distances]
    lappend order($owner) [list [lindex $distances [lindex $ranked 0]] $inst $ranked \
      [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
  }
  foreach owner {low high ctl} {
    foreach entry [lsort -real -index 0 $order($owner)] {
      lassign $entry distance inst ranked area
      set chosen [lindex $ranked end]
      foreach index $ranked {
        if {$used($owner,$index) + $area <= $room($owner,$index)} { set chosen $index; break }
      }
      set used($owner,$chosen) [expr {$used($owner,$chosen) + $area}]
      lappend members($owner,$chosen) $inst
    }
    set index 0
    foreach rectangle $rectangles($owner) {
      lassign $rectangle x1 y1 x2 y2
      # a region without cells stops the global placer (GPL-0304)
      if {![llength $members($owner,$index)]} {
        puts [format "region bank_%s_%d (%.1f %.1f %.1f %.1f): no cells, not made" $owner $index $x1 $y1 $x2 $y2]
        incr index
        continue
      }
      set region [odb::dbRegion_create $block "bank_${owner}_$index"]
      odb::dbBox_create $region [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
        [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]
      set group [odb::dbGroup_create $block "bank_${owner}_$index"]
      $region addGroup $group
      foreach inst $members($owner,$index) { $group addInst $inst }
      puts [format "region bank_%s_%d (%.1f %.1f %.1f %.1f): %d cells, %.0f of %.0f um2 at density %.2f" \
        $owner $index $x1 $y1 $x2 $y2 [llength $members($owner,$index)] $used($owner,$index) \
        [expr {$room($owner,$index) / $fill}] $density]
      incr index
    }
  }
}

proc regions_clear {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    if {[string match bank_* [$group getName]]} { odb::dbGroup_destroy $group }
  }
  foreach region [$block getRegions] {
    if {[string match bank_* [$region getName]]} { odb::dbRegion_destroy $region }
  }
  puts "bank placement regions removed"
}
