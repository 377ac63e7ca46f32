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

# each pin joins the leaf net of its clock whose driver stands nearest
proc attach_memory_clocks {} {
  foreach entry $::memory_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] -> x y
    set best ""
    set distance 1e18
    foreach leaf [clock_leaf_nets $root] {
      lassign [[$leaf getFirstOutput] getAvgXY] -> leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $leaf
      }
    }
    if {$best eq ""} {
      set best $root
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName] clock on [$best getName]"
  }
}

# nets of the tree below a root whose loads are registers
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
      if {[[$inst getMaster] isSequential]} {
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
