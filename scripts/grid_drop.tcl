# static drop on one supply net of a database with its grid, fed at the modelled bumps
read_db $::env(DROP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set name $::env(DROP_NET)
set net [$block findNet $name]
if {$net eq "NULL"} {
  error "no net $name"
}

# sheet and cut resistances
# These are the values that sign-off sets for the kit, whose LEF has none and whose platform leaves
# M8 and M9 at zero.
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# instance power
set count 0
set total 0.0
set file [open $::env(DROP_POWER)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] instance watts
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  incr count
  set total [expr {$total + $watts}]
}
close $file
puts [format "power: %d instances, %.2f mW" $count [expr {$total * 1e3}]]

# feed points
# Each point of the bumps file becomes a square of its strap's width. The solver feeds a net over
# its pins, so the squares are the only pins the net keeps.
set squares {}
set file [open $::env(DROP_BUMPS)]
while {[gets $file line] >= 0} {
  if {[regexp "^sources.$name = " $line]} {
    foreach {point layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $line] {
      lappend squares $layer [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    }
  }
}
close $file
if {$squares eq {}} {
  error "no sources for $name in $::env(DROP_BUMPS)"
}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net bump_feed]
}
set pin [odb::dbBPin_create $port]
set straps {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach {layer x y} $squares {
  set half ""
  foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
    lassign $strap x0 y0 x1 y1
    if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
      set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
      break
    }
  }
  if {$half eq ""} {
    error "feed point ($x, $y) on no $layer strap of $name"
  }
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
puts "sources: [expr {[llength $squares] / 3}] points on $name"

analyze_power_grid -net $name -voltage_file $::env(DROP_OUT)/$name.voltage.csv

# outlines for the summary
set file [open $::env(DROP_OUT)/blocks.txt w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $file
