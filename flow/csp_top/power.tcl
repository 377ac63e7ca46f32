# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails and M5 straps feed the strips' cells. M6 and M7 straps are sparse, so that the bank buses keep
# their tracks, and the M8 and M9 mesh, above the signal layers, carries the supply from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The offset puts an M6 pair on the first rows above the tracker and above the north banks. The rows
# along the tracker's north edge hold the top's densest logic, and with their first pair 12.5 um up
# they read 4.1% of drop against 2.8% with a pair on them (csp_top-ir-1).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.65 -extend_to_boundary
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default vias from M6 upward stand closer than the deck allows, so their cuts are spread
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tracker
# Its supply pins are M6 straps, met by the top's M7.
define_pdn_grid -name tracker -voltage_domains CORE -macro -cells csp_tracker -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid tracker -layers {M6 M7} -cut_pitch 0.078

# banks
# A bank's supply pins are full-height M5 straps, which the drop analysis feeds at their south ends and
# middles. Each bank gets a grid of its own, in which M6 pairs stand at a 24th of the bank's height, so
# that one pair crosses the pins' south ends and one their middles, and the last stops short of the
# signal pins on the north edge. An M7 pair stands over every pin pair, except under the engine pins,
# where the engine lines rise on M7 over banks 1 and 2 and the grid keeps the top's M7 pitch. Neither
# layer carries the top's signals over a bank elsewhere.
source $::env(FLOW_DIR)/common/floorplan_util.tcl
set block [ord::get_db_block]
set engine_west Inf
set engine_east -Inf
foreach bterm [$block getBTerms] {
  if {[string match eng_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set engine_west [expr {min($engine_west, [microns [$box xMin]])}]
    set engine_east [expr {max($engine_east, [microns [$box xMax]])}]
  }
}
if {$engine_west == Inf} {
  error "no engine pins"
}

# The top's M7 pairs stand 21.6 um apart from 2.7 um into the core. A pair's ground strap is centred
# at its offset, and the pair reaches 0.272 um west of it and 0.912 um east.
set core_west [microns [[$block getCoreArea] xMin]]

foreach name [instances_of csp_bank] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set west [microns [[$inst getBBox] xMin]]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    error "$name stands $orient"
  }

  # pin straps in die microns, ground then supply
  set pins {}
  foreach net {VSS VDD} {
    set xs {}
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[microns [expr {[$box yMax] - [$box yMin]}]] < $height / 2} continue
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend xs [expr {$orient eq "R0" ? $west + $x : $west + $width - $x}]
      }
    }
    lappend pins [lsort -real $xs]
  }
  lassign $pins ground supply
  set pitch [expr {[lindex $supply 1] - [lindex $supply 0]}]
  set first [expr {([lindex $ground 0] + [lindex $supply 0]) / 2 - 0.32}]

  # M7 pairs over the pin pairs clear of the engine pins, and at the top's positions under them
  set dense {}
  for {set x $first} {$x < $west + $width} {set x [expr {$x + $pitch}]} {
    if {$x + 0.912 < $engine_west - 0.5 || $x - 0.272 > $engine_east + 0.5} {
      lappend dense [expr {$x - $west}]
    }
  }
  set sparse {}
  for {set x [expr {$core_west + 2.7}]} {$x < $west + $width} {set x [expr {$x + 21.6}]} {
    if {$x - 0.272 < $west || $x + 0.912 > $west + $width || $x + 0.912 < $engine_west || $x - 0.272 > $engine_east} continue
    set clear 1
    foreach other $dense {
      if {abs($west + $other - $x) < 1.28} {
        set clear 0
      }
    }
    if {$clear} {
      lappend sparse [expr {$x - $west}]
    }
  }

  define_pdn_grid -name $name -voltage_domains CORE -macro -instances $name -halo {0.54 0.54 0.54 0.54}
  # The first pair stands 0.048 um below the south ends, so that its ground strap overlaps them by enough
  # for a via.
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$height / 24}] -offset -0.048 \
    -number_of_straps 24
  foreach group [list $dense $sparse] step [list $pitch 21.6] {
    if {$group eq {}} continue
    if {abs([lindex $group end] - [lindex $group 0] - ([llength $group] - 1) * $step) > 0.001} {
      error "$name: M7 pairs at $group are not evenly spaced"
    }
    add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.096 -pitch $step -offset [lindex $group 0] \
      -number_of_straps [llength $group]
  }
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078
}
