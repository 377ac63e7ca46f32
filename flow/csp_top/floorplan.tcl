source $::env(FLOW_DIR)/common/floorplan_util.tcl

# partition outlines from their abstracts
lassign [master_size csp_bank] bank_width bank_height
lassign [master_size csp_tracker] tracker_width tracker_height
set channel $::env(PARTITION_CHANNEL)

# outline
# The four banks stand in one row along the south edge, their pin edges facing north into the spine,
# and the tracker stands above the spine at the middle under the host strip. The heights of the
# strips and the spine are set in the configuration, and the width follows at 5:3 within the die limit.
set engine_strip $::env(ENGINE_STRIP)
set spine $::env(SPINE_HEIGHT)
set host_strip $::env(HOST_STRIP)
set height [expr {$engine_strip + $bank_height + $spine + $tracker_height + $host_strip}]
set margin 1.08
set die_height [expr {$height + 2 * $margin}]
set die_width [expr {min(5.0 / 3.0 * $die_height, $::env(TOP_DIE_LIMIT) / $die_height)}]
set width [expr {floor(($die_width - 2 * $margin) / 0.108) * 0.108}]
set row_width [expr {4 * $bank_width + 3 * $channel}]
if {$width < $row_width + 2 * $::env(SIDE_MIN)} {
  error [format "core %.3f um wide, the bank row needs %.3f" $width [expr {$row_width + 2 * $::env(SIDE_MIN)}]]
}
outline $width $height $margin
set die_area [expr {($width + 2 * $margin) * $die_height}]
puts [format "top core %.3f x %.3f um, die %.0f um2: engine strip %.3f, bank row %.3f, spine %.3f, tracker row %.3f, host strip %.3f, channels %.3f, sides %.3f" \
  $width $height $die_area $engine_strip $bank_height $spine $tracker_height $host_strip $channel \
  [expr {($width - $row_width) / 2}]]

# partitions
# Banks 0 and 1 stand R0 and banks 2 and 3 MY, so that the control ends of banks 1 and 2, with their
# clock pins, face the middle. The tracker stands R0 against the host strip.
set middle [expr {$margin + $width / 2}]
set bank_y [expr {$margin + $engine_strip}]
set spine_y [expr {$bank_y + $bank_height}]
# The tracker's south edge stands on the top's M6 track grid (pitch 0.064 um from the die's edge, as in
# the tracker), so that the top's M6 wires over it run on the tracks of the tracker's own M6 wires and
# not 2 nm beside them, where each would take three of the top's tracks.
set tracker_y [expr {floor(($spine_y + $spine) / 0.064 + 1e-6) * 0.064}]
set host_y [expr {$tracker_y + $tracker_height}]
set bank_x [list \
  [expr {$middle - 1.5 * $channel - 2 * $bank_width}] [expr {$middle - 0.5 * $channel - $bank_width}] \
  [expr {$middle + 0.5 * $channel}] [expr {$middle + 1.5 * $channel + $bank_width}]]
foreach index {0 1 2 3} orientation {R0 R0 MY MY} {
  place_macro -macro_name u_bank$index -location [list [lindex $bank_x $index] $bank_y] -orientation $orientation
}
# TRACKER_SHIFT moves the tracker east of the middle and leaves the centre group centred on the middle,
# so that the centre group's west part has the open region above it. Under the tracker the top has
# only the spine for east-west wires. A shift of 29.376 um moved the column of overflow under the
# tracker's west end along with it (csp_top-grt-50).
set tracker_x [expr {$middle - $tracker_width / 2 + $::env(TRACKER_SHIFT)}]
place_macro -macro_name u_tracker -location [list $tracker_x $tracker_y] -orientation R0

# engine pins
set under_west [expr {$tracker_x + $::env(CENTRE_INSET)}]
set under_east [expr {$tracker_x + $tracker_width - $::env(CENTRE_INSET)}]

# tracker routing view
# Global routing takes half of the layer above a block's top obstruction, and all of it when that layer
# is the top's highest, so it saw no M7 over the tracker, the one layer the plan leaves the top there.
# On csp_top-grt-6's placement the trial global route overflowed by 396,096 with the tracker's view as
# read, three quarters of it over the tracker, and by 167,524 with its M6 obstruction moved. The tracker
# is read again without its M6 obstruction, and the top's block takes an M6 obstruction instead.
set tracker [[ord::get_db_block] findInst u_tracker]
set view $::env(OBJECTS_DIR)/csp_tracker_routing.lef
set in [open [lsearch -inline $::env(ADDITIONAL_LEFS) */csp_tracker.lef]]
set out [open $view w]
set obstruction 0
set skip 0
foreach line [split [read $in] \n] {
  if {[regexp {^  OBS} $line]} { set obstruction 1 }
  if {$obstruction && [regexp {^\s+LAYER (\S+)} $line -> layer]} { set skip [expr {$layer eq "M6"}] }
  if {[regexp {^  END} $line]} { set obstruction 0; set skip 0 }
  if {!$skip} { puts $out $line }
}
close $in
close $out
# The block's obstruction covers the whole tracker on M6, so that the supply grid keeps its M6 straps
# off it; with TRACKER_M6_ROUTING the global route step puts the tracker's own M6 shapes in its place.
read_lef -library $view
set bbox [$tracker getBBox]
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create [ord::get_db_block] $m6 [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]
$tracker swapMaster [[[ord::get_db] findLib csp_tracker_routing] findMaster csp_tracker]

# tracker fill taps
# host_rx's line register stands in the host strip and drives its line through one inverter, which
# synthesis shares between the ingress in the spine and the tracker's fill pins on its north edge.
# Placed with the ingress's six loads, that inverter took every bit from the host strip down round the
# tracker to the spine and back up to the tracker's north edge: 1,072 of the 2,319 overflow markers of
# the block at the tracker's north-east corner named the line (csp_top-grt-53). With TRACKER_FILL_TAPS
# each fill pin takes an inverter of its own on the register's output, placed at the pin, so that only
# the ingress's copy crosses the tracker's row.
if {$::env(TRACKER_FILL_TAPS)} {
  set taps 0
  foreach iterm [$tracker getITerms] {
    if {![regexp {^fill_data\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match INVx* [[$driver getMaster] getName]]} {
      error "fill_data\[$bit\] is not driven by an inverter"
    }
    set source ""
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} { set source [$other getNet] }
    }
    set tap [odb::dbInst_create [ord::get_db_block] [$driver getMaster] "fill_tap_$bit"]
    set tap_net [odb::dbNet_create [ord::get_db_block] "fill_tap_net_$bit"]
    [$tap findITerm A] connect $source
    [$tap findITerm Y] connect $tap_net
    $iterm disconnect
    $iterm connect $tap_net
    lassign [$iterm getAvgXY] found x y
    $tap setLocation $x [expr {[[$tracker getBBox] yMax] + 1080}]
    $tap setPlacementStatus PLACED
    incr taps
  }
  puts "tracker fill taps: $taps"
}

# pins
# The host lines stand bit by bit over the tracker's north line pins, inbound and outbound bits side by
# side, so that host_rx and host_tx sit between them in the host strip, with the inbound headers west
# of them and the outbound ones east. The clock pin stands beside the tracker, west of the host lines,
# so that its feed reaches the spine through the tracker's row without crossing the tracker.
set block [ord::get_db_block]
set die_height [expr {$height + 2 * $margin}]
proc iterm_span {inst pattern} {
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x
    if {!$found} continue
    set x [microns $x]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  if {$low eq ""} {
    error "[$inst getName] has no pin $pattern"
  }
  return [list $low $high]
}

proc line_pins {first second} {
  set names {}
  for {set bit 0} {$bit < 512} {incr bit} {
    lappend names "$first\[$bit\]" "$second\[$bit\]"
  }
  return $names
}

# A line takes at least two pin pitches of M5 for each pin and a tenth to spare.
proc line_span {names low high} {
  set pitch [microns [[[ord::get_db_tech] findLayer M5] getPitch]]
  set need [expr {1.1 * 2 * $pitch * [llength $names]}]
  set middle [expr {($low + $high) / 2}]
  set half [expr {max($high - $low, $need) / 2}]
  return [list [expr {$middle - $half}] [expr {$middle + $half}]]
}

set clock_x [expr {$tracker_x - $::env(CLOCK_PIN_OFFSET)}]
set host_lines [line_pins host_h2d_data_data host_d2h_data_data]
lassign [line_span $host_lines {*}[iterm_span $tracker fill_data*]] line_west line_east
set line_west [expr {max($line_west, $clock_x + 1.0)}]
pins_on_edge $host_lines north M5 $line_west $line_east
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
set header_span $::env(HEADER_PIN_SPAN)
set inbound {}
set outbound {}
foreach name [port_bits host_*] {
  if {$name in $host_lines} continue
  if {[string match host_h2d_* $name]} {
    lappend inbound $name
  } else {
    lappend outbound $name
  }
}
pins_on_edge $inbound north M5 [expr {$clock_x - 1.0 - $header_span}] [expr {$clock_x - 1.0}]
pins_on_edge $outbound north M5 [expr {$line_east + 1.0}] [expr {$line_east + 1.0 + $header_span}]

# Every engine pin stands under the tracker, request headers, lines and response headers from west
# to east, so that the lines rise on M7 over the inner ends of banks 1 and 2 straight into the centre
# group.
set engine_pins {}
foreach name [port_bits eng_req_*] {
  if {![string match eng_req_data* $name]} {
    lappend engine_pins $name
  }
}
lappend engine_pins {*}[line_pins eng_req_data eng_rsp_data]
foreach name [port_bits eng_rsp_*] {
  if {![string match eng_rsp_data* $name]} {
    lappend engine_pins $name
  }
}
pins_on_edge $engine_pins south M5 $under_west $under_east

# A partition whose scan pins stand east of the die's centre takes its chains on the east edge, which no
# other port uses, in the order of the partitions from west to east. In func mode the scan ports keep
# every port's 470 ps budget, and from the west edge the chains into bank 3 missed by 1,227 ps
# (csp_top-grt-10).
set east_partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [iterm_span $inst scan_in*] low high
  if {$low > $middle} {
    lappend east_partitions [list $low [$inst getName]]
  }
}
set east_scan {}
foreach entry [lsort -real -index 0 $east_partitions] {
  set name [lindex $entry 1]
  foreach port [concat [port_bits scan_in*] [port_bits scan_out*]] {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $name} {
        lappend east_scan $port
      }
    }
  }
}
pins_on_edge $east_scan east M4 [expr {$spine_y + 1.0}] [expr {$host_y - 1.0}]

# The memory write port and AXI4-Lite stand on the west edge above the bank row, the memory port
# lowest, facing the spine and the west region, and the other ports above it.
set west_scan {}
foreach port [concat [port_bits scan_in*] [port_bits scan_out*]] {
  if {$port ni $east_scan} {
    lappend west_scan $port
  }
}
set control [concat rst_n clk_div_phase scan_en scan_mode $west_scan cfg_rst_n]
set configuration [lsearch -all -inline -not -exact [port_bits cfg_*] cfg_rst_n]
set memory [port_bits mem_*]
set west_low [expr {$spine_y + 1.0}]
set west_high [expr {$die_height - $margin}]
set memory_top [expr {$west_low + ($west_high - $west_low) * [llength $memory] / \
  double([llength $memory] + [llength $control] + [llength $configuration])}]
pins_on_edge $memory west M4 $west_low $memory_top
pins_on_edge [concat $control $configuration] west M4 [expr {$memory_top + 1.0}] $west_high

# port fences
# Only registers keep their unit's name after synthesis, so a fence holds the registers of a port unit
# and those that meet its pins through at most one buffer or inverter, and the unit's logic follows them
# to the fence's edge. Every fence sits on the placement grid: a fence edge off the site grid left a
# register straddling it, which the detailed placement check rejects (DPL-0033).
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential]}]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc port_registers {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend found $inst
        continue
      }
      set through [signal_nets $inst]
      if {[llength $through] != 2} continue
      foreach other $through {
        if {$other eq $net} continue
        foreach next [$other getITerms] {
          if {[is_register [$next getInst]]} {
            lappend found [$next getInst]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc unit_registers {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [string match $unit.* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc register_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc fence {name box insts} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign $box x0 y0 x1 y1
  set x0 [expr {[$core xMin] + int(ceil((round($x0 * $units) - [$core xMin]) / double($site_width))) * $site_width}]
  set x1 [expr {[$core xMin] + int(floor((round($x1 * $units) - [$core xMin]) / double($site_width))) * $site_width}]
  set y0 [expr {[$core yMin] + int(ceil((round($y0 * $units) - [$core yMin]) / double($row_height))) * $row_height}]
  set y1 [expr {[$core yMin] + int(floor((round($y1 * $units) - [$core yMin]) / double($row_height))) * $row_height}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0) / double($units * $units)}]
  puts [format "fence %s: %d registers, %.1f um2 of %.1f um2, (%.3f %.3f) to (%.3f %.3f)" $name [llength $insts] \
    [register_area $insts] $area [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

proc pin_span {pattern axis} {
  set low {}
  set high {}
  foreach name [port_bits $pattern] {
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
      set box [$bpin getBBox]
      set value [microns [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
      if {$low eq "" || $value < $low} { set low $value }
      if {$high eq "" || $value > $high} { set high $value }
    }
  }
  return [list $low $high]
}

proc blockage_area {} {
  set area 0.0
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  return $area
}

# The registers take PORT_FENCE_FILL of a fence's area. The global placer counts every placement blockage
# of the block as fixed area inside each fence, whatever its position, and with the channels' 5,860 um2
# a smaller fence came out with negative free area and diverged (GPL-0302, GPL-0305). Each fence is
# enlarged by that area, and the row floorplan keeps no blockage.
set fill $::env(PORT_FENCE_FILL)
set blocked [blockage_area]

# The waiting line's registers stay out of the memory port's fence, in the memory write buffer's own
# (below). They take the line from the bank pins in the cycle after its grant, and from the port's
# fence they were 350 to 590 um from the banks.
if {"memory" in $::env(PORT_FENCES)} {
  set unit {}
  foreach inst [unit_registers u_mem_port] {
    if {![string match u_mem_port.wait_* [$inst getName]]} {
      lappend unit $inst
    }
  }
  set registers [lsort -unique [concat $unit [port_registers mem_*]]]
  lassign [pin_span mem_* y] low high
  set depth [expr {([register_area $registers] / $fill + $blocked) / ($high - $low)}]
  fence memory_port [list $margin $low [expr {$margin + $depth}] $high] $registers
}

# centre group
# The line select's centre stage, the muxes that feed every bank's request registers with the logic in
# front of them, and the registers of csp_eng_if and of the engine port share one fence across the
# centre group, under the ingress. A fence keeps every other cell out, and with the muxes' last stage
# alone in it their first stages stood beside the fence, east of the centre group, where 5,196 nets
# crossed the spine against the 1,489 that the bus plan counts there (csp_top-grt-22). The
# tracker's install, response and engine fill lines then drop straight into it, and each bank's
# request and response lines cross the spine once, between its pins and the centre group.
proc driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the registers that drive a bank's request pins, directly or through one buffer or inverter, with
# those buffers, and apart from them the cells that drive the registers' data
proc request_registers {bank} {
  set registers {}
  set drivers {}
  set pins 0
  foreach iterm [$bank getITerms] {
    if {![string match req_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
    incr pins
    set inst [driver [$iterm getNet]]
    if {$inst ne "" && ![is_register $inst] && [llength [signal_nets $inst]] == 2} {
      lappend registers $inst
      set inst [driver [lindex [lsearch -all -inline -not [signal_nets $inst] [$iterm getNet]] 0]]
    }
    if {$inst eq "" || ![is_register $inst]} continue
    lappend registers $inst
    set data [driver [[$inst findITerm D] getNet]]
    if {$data ne "" && ![is_register $data]} {
      lappend drivers $data
    }
  }
  set registers [lsort -unique $registers]
  set count 0
  foreach inst $registers {
    incr count [is_register $inst]
  }
  if {$count != $pins} {
    error "[$bank getName]: $count registers drive its $pins request pins"
  }
  return [list $registers [lsort -unique $drivers]]
}

# Each bank's request registers stand in a band over its own pins, and the muxes that feed them in the
# centre group, so that the 566 wires between the two cross the spine once and the centre keeps room.
set block [ord::get_db_block]
set band_top $spine_y
set muxes {}
if {$::env(REQUEST_FENCES)} {
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set bank [$block findInst $name]
    lassign [request_registers $bank] registers drivers
    set muxes [concat $muxes $drivers]
    lassign [iterm_span $bank req_*] low high
    set depth [expr {([register_area $registers] / $fill + $blocked) / ($high - $low)}]
    set y0 [expr {$spine_y + $::env(PORT_FENCE_GAP)}]
    fence request_$name [list $low $y0 $high [expr {$y0 + $depth}]] $registers
    set band_top [expr {max($band_top, $y0 + $depth)}]
  }
}

# Each pair stage of the line select stands in a band over the data pins of the pair's inner bank,
# bank 1 or bank 2, so that one merged line per pair runs on to the centre group.
proc instances_like {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

foreach pair {west east} name {u_bank1 u_bank2} {
  set members [instances_like "*u_pair_$pair*"]
  if {![llength $members]} continue
  lassign [iterm_span [$block findInst $name] rsp_data*] low high
  set y0 [expr {$band_top + $::env(PORT_FENCE_GAP)}]
  set depth [expr {([register_area $members] / $fill + $blocked) / ($high - $low)}]
  fence pair_$pair [list $low $y0 $high [expr {$y0 + $depth}]] $members
  set pair_top($pair) [expr {$y0 + $depth}]
}
foreach pair [array names pair_top] {
  set band_top [expr {max($band_top, $pair_top($pair))}]
}

# The spine under the tracker's south pins stays clear of fences for FRONT_CLEAR, since the tracker's
# 1,536 line wires and the lines that drop past them turn there on M3 and M5. With the ingress fenced
# against the tracker, its cells, repair and hold buffers took those tracks, and after the tree the
# global route overflowed vertically in a band under the tracker (csp_top-grt-24).
set centre_top [expr {$tracker_y - $::env(FRONT_CLEAR)}]

# the combinational cells that feed the given cells, up to a depth, stopping at registers, partitions
# and cells that another fence holds
proc fanin_cone {insts depth taken} {
  set found {}
  set front $insts
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set source [driver [$iterm getNet]]
        if {$source eq "" || [is_register $source] || [[$source getMaster] isBlock]} continue
        if {[dict exists $taken [$source getName]]} continue
        dict set taken [$source getName] 1
        lappend found $source
        lappend next $source
      }
    }
    set front $next
  }
  return $found
}

if {$::env(CENTRE_FENCE)} {
  set select {}
  for {set bit 0} {$bit < 512} {incr bit} {
    set net [$block findNet "shared_data\\\[$bit\\\]"]
    if {$net eq "NULL"} {
      error "no net shared_data\[$bit\]"
    }
    lappend select [driver $net]
  }
  set engine [concat [unit_registers u_eng_if] [port_registers eng_*]]
  foreach bterm [$block getBTerms] {
    if {[string match eng_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      set inst [driver [$bterm getNet]]
      if {$inst ne "" && ![is_register $inst]} {
        lappend engine $inst
      }
    }
  }
  set members [lsort -unique [concat $select $muxes $engine]]
  set taken [dict create]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      dict set taken [$inst getName] 1
    }
  }
  foreach inst $members {
    dict set taken [$inst getName] 1
  }
  # The engine's registers and the drivers of its response pins take their fan-in too. Outside the
  # fence, 2,326 of those 4,054 cells stood in the clear band under the tracker's pins and 783 beside
  # the fence (csp_top-grt-26).
  set members [concat $members [fanin_cone [concat $select $muxes $engine] $::env(CENTRE_CONE_DEPTH) $taken]]

  # The centre group and the ingress stand one over the other under the tracker's south line pins,
  # centred on them and widened evenly until both fit at CENTRE_FENCE_FILL between the bands and the
  # clear band. Spread over banks 1 and 2 (266 um against the pins' 112 um), the cells of more than
  # a quarter of the bits on each side stood beyond the pins' ends, and the lines they took across the
  # spine there overflowed it in a column under each end (csp_top-grt-25).
  set ingress_area 0.0
  if {$::env(INGRESS_FENCE)} {
    set ingress_area [expr {[register_area [unit_registers u_ingress]] / $::env(CENTRE_FENCE_FILL) + $blocked}]
  }
  set centre_area [expr {[register_area $members] / $::env(CENTRE_FENCE_FILL) + $blocked}]
  set height [expr {$centre_top - $band_top - 2 * $::env(PORT_FENCE_GAP)}]
  lassign [iterm_span [$block findInst u_tracker] ins_data_south*] low high
  set centre_width [expr {max($high - $low, ($centre_area + $ingress_area) / $height)}]
  set centre_west [expr {($low + $high - $centre_width) / 2 - $::env(TRACKER_SHIFT)}]
  set centre_east [expr {$centre_west + $centre_width}]
  # With INGRESS_ABOVE_CENTRE the ingress takes the top of the stack, under the clear band, and the
  # centre group stands under it, over the request and pair bands. With the centre group on top, every
  # bank's request and pair line crossed the ingress between the centre group and its bank: of the nets
  # in the band of vertical overflow between the two fences, 3,643 were grant_req_data bits and 2,657
  # pair-line bits (csp_top-grt-41). With the ingress on top only the tracker's line wires cross it, and
  # the host flit line still drops into it over the tracker.
  if {$::env(INGRESS_FENCE) && $::env(INGRESS_ABOVE_CENTRE)} {
    set ingress_top $centre_top
    set centre_top [expr {$ingress_top - $ingress_area / $centre_width - $::env(PORT_FENCE_GAP)}]
  }
  set centre_bottom [expr {$centre_top - $centre_area / $centre_width}]
  if {$centre_bottom < $band_top + $::env(PORT_FENCE_GAP) - 0.01} {
    error [format "centre fence reaches %.2f um, under the bands' top at %.2f" $centre_bottom $band_top]
  }
  fence centre [list $centre_west $centre_bottom $centre_east $centre_top] $members
}

# ingress
# The ingress queue holds six lines and stands under the tracker, over the centre group with
# INGRESS_ABOVE_CENTRE and under it without, so that the flit line drops to it from host_rx over the
# tracker on M7 and its head reaches the request muxes.
# In the east region against the host strip, the flit line ran 100 um along the host strip and across
# the tracker to it, which overflowed there (csp_top-grt-21).
if {$::env(INGRESS_FENCE)} {
  set registers [unit_registers u_ingress]
  set depth [expr {$ingress_area / $centre_width}]
  set y1 [expr {$centre_bottom - $::env(PORT_FENCE_GAP)}]
  if {$::env(INGRESS_ABOVE_CENTRE)} {
    set y1 $ingress_top
  }
  if {$y1 - $depth < $band_top + $::env(PORT_FENCE_GAP) - 0.01} {
    error [format "ingress fence %.2f um deep, %.2f um left above the bands" $depth [expr {$y1 - $band_top}]]
  }
  fence ingress [list $centre_west [expr {$y1 - $depth}] $centre_east $y1] $registers
}

# host port
# The registers of host_rx, the snoop unit and host_tx stand in the host strip over the tracker, between
# the host lines and the tracker's north pins. Placed for wirelength, the snoop unit straddled the
# tracker, half in the west region and half in the east, and the line select's output crossed the
# tracker on no horizontal track (csp_top-grt-19).
# Synthesis names csp_host_tx's hold address after its net, request_hold_addr, so the unit's prefix
# misses it. Left out, its 38 registers stood east of the tracker with their loads west of it, on the
# way to csp_mem_wr's address check, and the 38 nets crossed the tracker on no horizontal track
# (csp_top-grt-26).
if {$::env(HOST_FENCE)} {
  set hold {}
  foreach inst [instances_like request_hold_addr*] {
    if {[is_register $inst]} {
      lappend hold $inst
    }
  }
  set registers [lsort -unique [concat [unit_registers u_host_rx] [unit_registers u_snoop] [unit_registers u_host_tx] \
    [port_registers host_*] $hold]]
  set x0 [expr {$tracker_x - $::env(HEADER_PIN_SPAN)}]
  set x1 [expr {$tracker_x + $tracker_width + $::env(HEADER_PIN_SPAN)}]
  set y0 [expr {$host_y + $::env(PORT_FENCE_GAP)}]
  set depth [expr {min(([register_area $registers] / $fill + $blocked) / ($x1 - $x0), $host_strip - 2 * $::env(PORT_FENCE_GAP))}]
  fence host [list $x0 $y0 $x1 [expr {$y0 + $depth}]] $registers
}

# memory write buffer and table
# The waiting line and csp_mem_wr's table stand in the spine west of bank 1, where the line
# from the select arrives, and the line's full cycle to the memory port's registers runs west along
# the spine. In the west region against the tracker, the select's line reached them across the
# tracker, on no horizontal track (csp_top-grt-20), and placed for wirelength the table sat in the
# spine east of the centre group, pulled by the host side's addresses (csp_top-grt-19).
# With MEMORY_BUFFER_FENCE set to place, the registers are spread evenly over that box, held there
# through global placement (FIRM from pre_global_place.tcl, since the macro placer refuses a fixed
# standard cell) and released for repair and legalisation (post_global_place.tcl). As a fence its group
# converged last and diverged in csp_top-grt-30 to -32 and -34.
proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc place_spread {box insts} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign $box x0 y0 x1 y1
  set x0 [expr {[$core xMin] + int(ceil((round($x0 * $units) - [$core xMin]) / double($site_width))) * $site_width}]
  set x1 [expr {[$core xMin] + int(floor((round($x1 * $units) - [$core xMin]) / double($site_width))) * $site_width}]
  set first_row [expr {int(ceil((round($y0 * $units) - [$core yMin]) / double($row_height)))}]
  set rows [expr {int(floor((round($y1 * $units) - [$core yMin]) / double($row_height))) - $first_row}]
  set columns [expr {int(ceil([llength $insts] / double($rows)))}]
  set step [expr {(($x1 - $x0) / $site_width) / $columns * $site_width}]
  foreach row [$block getRows] {
    set orient([lindex [$row getOrigin] 1]) [$row getOrient]
  }
  set held [open $::env(OBJECTS_DIR)/held_registers.txt w]
  set index 0
  foreach inst $insts {
    set row [expr {$first_row + $index % $rows}]
    set column [expr {$index / $rows}]
    set y [expr {[$core yMin] + $row * $row_height}]
    $inst setOrient $orient($y)
    $inst setLocation [expr {$x0 + $column * $step}] $y
    $inst setPlacementStatus PLACED
    puts $held [$inst getName]
    incr index
  }
  close $held
  puts [format "held: %d registers in %d rows and %d columns, %.3f um apart, (%.3f %.3f) to (%.3f %.3f)" \
    [llength $insts] $rows $columns [expr {$step / double($units)}] [microns $x0] [microns [expr {[$core yMin] + $first_row * $row_height}]] \
    [microns $x1] [microns [expr {[$core yMin] + ($first_row + $rows) * $row_height}]]]
}

if {$::env(MEMORY_BUFFER_FENCE) ne "0"} {
  set waiting {}
  foreach inst [unit_registers u_mem_port] {
    if {[string match u_mem_port.wait_* [$inst getName]]} {
      lappend waiting $inst
    }
  }
  set members [concat $waiting [unit_registers u_mem_wr]]
  set x1 [expr {[lindex $bank_x 1] - $::env(PORT_FENCE_GAP)}]
  if {[info exists centre_west]} {
    set x1 [expr {min($x1, $centre_west - $::env(PORT_FENCE_GAP))}]
  }
  set y0 [expr {$band_top + $::env(PORT_FENCE_GAP)}]
  set y1 [expr {$tracker_y - $::env(PORT_FENCE_GAP)}]
  set depth [expr {([register_area $members] / $fill + $blocked) / ($y1 - $y0)}]
  if {$::env(MEMORY_BUFFER_FENCE) eq "place"} {
    place_spread [list [expr {$x1 - $depth}] $y0 $x1 $y1] [lsort -dictionary -command compare_names $members]
  } else {
    fence memory_buffer [list [expr {$x1 - $depth}] $y0 $x1 $y1] $members
  }
}
