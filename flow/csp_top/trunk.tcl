proc trunk_pads {input count x y name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TRUNK_PAD_BUFFER)]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set inst [odb::dbInst_create $block $master "${name}_pad$i"]
    set output [odb::dbNet_create $block "${name}_pad${i}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {[trunk_dbu $x] - [$master getWidth] / 2}] [expr {[trunk_dbu [expr {$y + 0.27 * $i}]]}]
    $inst setPlacementStatus PLACED
    set net $output
  }
  return $net
}

# splice pad buffers ahead of an endpoint's last cell
proc trunk_pad_endpoint {endpoint count} {
  lassign $endpoint name iterm
  set current [dict get $::trunk_pad_count $name]
  if {$count == $current} return
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [trunk_um $x]
  set y [trunk_um $y]
  set net [$iterm getNet]
  for {set i $current} {$i >= 1} {incr i -1} {
    set pad [[ord::get_db_block] findInst "${name}_pad$i"]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    set net $input
  }
  $iterm disconnect
  $iterm connect [trunk_pads $net $count $x [expr {$y - 0.27 * ($count + 1)}] $name]
  dict set ::trunk_pad_count $name $count
}

# registers below each tap
set_propagated_clock [all_clocks]
set endpoints $::trunk_endpoints
foreach tap $::trunk_taps {
  lassign $tap name iterm
  set pins {}
  set pending [list [[[$iterm getInst] findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pins {*}[get_pins "[$inst getName]/[[$load getMTerm] getName]"]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  lappend endpoints [list $name $iterm $pins tap]
}

# pad buffers at the slow corner
# Bank pins meet the latest of them, and the tracker comes later by the difference in the partitions'
# insertion. The registers below each tap meet the bank pins plus TRUNK_REGISTER_OFFSET on average,
# and the divider the same less its gate and leaf tree. The tree builder stops with CTS-0065 when it
# runs a second time in a session, so the pads go in here, once the leaves are built.
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  if {$pass == 0} {
    set bank_arrival 0
    foreach endpoint $endpoints {
      lassign $endpoint name iterm pin kind
      if {$kind eq "bank"} {
        set bank_arrival [expr {max($bank_arrival, [trunk_arrival $pin])}]
      }
    }
  }
  set register_target [expr {$bank_arrival + $::env(TRUNK_REGISTER_OFFSET)}]
  set line "pass $pass, bank pins at [format %.1f $bank_arrival] ps:"
  set changes {}
  foreach endpoint $endpoints {
    lassign $endpoint name iterm pin kind
    switch $kind {
      bank { set target $bank_arrival }
      tracker { set target [expr {$bank_arrival + $::env(TRUNK_TRACKER_OFFSET)}] }
      tap { set target $register_target }
      divider { set target [expr {$register_target - $::env(TRUNK_DIVIDER_DELAY)}] }
    }
    if {$kind eq "tap"} {
      set sum 0.0
      foreach object $pin {
        set sum [expr {$sum + [get_property $object arrival_max_rise]}]
      }
      set arrival [expr {$sum / [llength $pin]}]
    } else {
      set arrival [trunk_arrival $pin]
    }
    append line [format " %s %.0f/%.0f" $name $arrival $target]
    set extra [expr {int(($target - $arrival) / $::env(TRUNK_PAD_DELAY) + ($target > $arrival ? 0.4 : -0.4))}]
    set count [dict get $::trunk_pad_count $name]
    if {$pass < 2 && $extra != 0 && $count + $extra >= 0} {
      lappend changes [list $endpoint [expr {$count + $extra}]]
    }
  }
  puts $line
  foreach change $changes {
    trunk_pad_endpoint {*}$change
  }
  if {![llength $changes]} break
}
unset_propagated_clock [all_clocks]

# gates, memories and repair
source $::env(FLOW_DIR)/common/post_cts.tcl
