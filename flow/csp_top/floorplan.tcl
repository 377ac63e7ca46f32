source $::env(FLOW_DIR)/common/floorplan_util.tcl

# partition outlines from their abstracts
lassign [master_size csp_bank] bank_width bank_height
lassign [master_size csp_tracker] tracker_width tracker_height
set channel $::env(PARTITION_CHANNEL)
if {$tracker_height > $bank_height} {
  error "tracker $tracker_height um tall, more than a bank row"
}

# strip areas
# Only registers keep their unit's name after synthesis, so each region gets the share of the top's cell
# area that its units hold of the named registers.
proc register_share {prefixes} {
  set named 0
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    incr named
    foreach prefix $prefixes {
      if {[string match $prefix.* [$inst getName]]} {
        incr found
        break
      }
    }
  }
  return [expr {double($found) / $named}]
}
set utilisation $::env(STRIP_UTILISATION)
set cells [standard_cell_area]
set west_area [expr {[register_share {u_mem_port u_mem_wr u_cfg}] * $cells / $utilisation}]
set host_area [expr {[register_share {u_host_rx u_host_tx u_snoop}] * $cells / $utilisation}]
set engine_area [expr {[register_share {u_eng_if}] * $cells / $utilisation}]

# outline
# The banks stand in two rows of two, their pins facing the row channel. The middle column holds the
# tracker between two plain channels at the top of the north row and the centre region below it,
# which takes every bank's lines beside its control end. Side columns of equal width keep the middle
# column and the clock pin on the die's centre line: the west one holds the memory and configuration
# units, the east one only the east scan ports. The strips take their areas, or the least height that
# routing needs, and the side columns then widen until the outline is 5:3, or the strips grow where it
# is wider.
set block_height [expr {2 * $bank_height + $channel}]
set middle [expr {max($tracker_width + 2 * $channel, $::env(CENTRE_MIN))}]
set fixed_width [expr {2 * $bank_width + $middle}]
set column [expr {max($west_area / $block_height, $::env(COLUMN_MIN))}]
set host_strip [expr {max($host_area / (2 * $column + $fixed_width), $::env(HOST_STRIP_MIN))}]
set engine_strip [expr {max($engine_area / (2 * $column + $fixed_width), $::env(ENGINE_STRIP_MIN))}]
set host_strip [snap $host_strip 2.16]
set engine_strip [snap $engine_strip 2.16]
set height [expr {$host_strip + $engine_strip + $block_height}]
set column [snap [expr {max($column, (5.0 / 3.0 * $height - $fixed_width) / 2)}] 0.432]
set width [expr {2 * $column + $fixed_width}]
if {$width > 5.0 / 3.0 * $height + 2.16} {
  set extra [expr {0.6 * $width - $height}]
  set host_strip [snap [expr {$host_strip + $extra / 2}] 2.16]
  set engine_strip [snap [expr {$engine_strip + $extra / 2}] 2.16]
  set height [expr {$host_strip + $engine_strip + $block_height}]
}
set margin 1.08
set die_area [expr {($width + 2 * $margin) * ($height + 2 * $margin)}]
if {$die_area > $::env(TOP_DIE_LIMIT)} {
  error [format "top die %.0f um2, above %s um2" $die_area $::env(TOP_DIE_LIMIT)]
}
outline $width $height $margin
puts [format "top core %.3f x %.3f um, die %.0f um2: side columns %.3f, middle column %.3f, host strip %.3f, engine strip %.3f, channels %.3f" \
  $width $height $die_area $column $middle $host_strip $engine_strip $channel]

# partitions
# Bank 0 stands MX and bank 2 R0, so that their pins face the row channel and their control ends the
# middle column, and the east banks mirror them. The tracker stands R0 against the host strip.
set site 0.054
set west [expr {$margin + $column}]
set east [snap [expr {$west + $bank_width + $middle}] $site]
set south [expr {$margin + $engine_strip}]
set north [expr {$south + $bank_height + $channel}]
set top_edge [expr {$north + $bank_height}]
set tracker_x [snap [expr {$west + $bank_width + ($middle - $tracker_width) / 2}] $site]
set tracker_y [expr {$top_edge - $tracker_height}]
place_macro -macro_name u_bank0 -location [list $west $north] -orientation MX
place_macro -macro_name u_bank1 -location [list $east $north] -orientation R180
place_macro -macro_name u_bank2 -location [list $west $south] -orientation R0
place_macro -macro_name u_bank3 -location [list $east $south] -orientation MY
place_macro -macro_name u_tracker -location [list $tracker_x $tracker_y] -orientation R0

# plain channels
# Soft blockages keep logic out of the channels between partitions and leave them to routing and repeaters.
foreach region [list \
    [list $west [expr {$south + $bank_height}] [expr {$west + $bank_width}] $north] \
    [list $east [expr {$south + $bank_height}] [expr {$east + $bank_width}] $north] \
    [list [expr {$west + $bank_width}] $tracker_y $tracker_x $top_edge] \
    [list [expr {$tracker_x + $tracker_width}] $tracker_y $east $top_edge]] {
  create_blockage -region $region -soft
}

# tracker routing view
# Global routing takes half of the layer above a block's top obstruction, and all of it when that layer
# is the top's highest, so it saw no M7 over the tracker, the one layer the plan leaves the top there.
# On csp_top-grt-6's placement the trial global route overflowed by 396,096 with the tracker's view as
# read, three quarters of it over the tracker, and by 167,524 with its M6 obstruction moved. The tracker
# is read again without that obstruction, which the top's block takes instead, where detailed routing
# keeps to it as before. The tracker stands R0, so the obstruction keeps its offsets.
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
read_lef -library $view
set bbox [$tracker getBBox]
foreach box [[$tracker getMaster] getObstructions] {
  if {[[$box getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_create [ord::get_db_block] [$box getTechLayer] [expr {[$bbox xMin] + [$box xMin]}] \
      [expr {[$bbox yMin] + [$box yMin]}] [expr {[$bbox xMin] + [$box xMax]}] [expr {[$bbox yMin] + [$box yMax]}]
  }
}
$tracker swapMaster [[[ord::get_db] findLib csp_tracker_routing] findMaster csp_tracker]

# pins
# The host and engine lines stand bit by bit above and below the tracker's line pins, inbound and
# outbound bits side by side, so that host_rx, the snoop unit, host_tx and csp_eng_if sit between
# them and the strips carry the lines straight across. Their headers stand beside them, inbound on
# the west. The clock pin keeps the die's centre.
set block [ord::get_db_block]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set centre [expr {$die_width / 2}]
set clock_gap 2.0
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

set host_lines [line_pins host_h2d_data_data host_d2h_data_data]
lassign [line_span $host_lines {*}[iterm_span $tracker fill_data*]] line_west line_east
# the clock pin splits the host lines, each part with its share of the span
set west_length [expr {$centre - $clock_gap - $line_west}]
set east_length [expr {$line_east - $centre - $clock_gap}]
if {$west_length <= 0 || $east_length <= 0} {
  error "host lines from $line_west to $line_east do not straddle the clock pin at $centre"
}
set split [expr {2 * round([llength $host_lines] / 2 * $west_length / ($west_length + $east_length))}]
pins_on_edge [lrange $host_lines 0 [expr {$split - 1}]] north M5 $line_west [expr {$centre - $clock_gap}]
pins_on_edge [lrange $host_lines $split end] north M5 [expr {$centre + $clock_gap}] $line_east
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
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
pins_on_edge $inbound north M5 [expr {$line_west - 1.0 - $header_span}] [expr {$line_west - 1.0}]
pins_on_edge $outbound north M5 [expr {$line_east + 1.0}] [expr {$line_east + 1.0 + $header_span}]

set engine_lines [line_pins eng_req_data eng_rsp_data]
lassign [line_span $engine_lines {*}[iterm_span $tracker eng_fill_data*]] line_west line_east
pins_on_edge $engine_lines south M5 $line_west $line_east
set requests {}
set responses {}
foreach name [port_bits eng_*] {
  if {$name in $engine_lines} continue
  if {[string match eng_req_* $name]} {
    lappend requests $name
  } else {
    lappend responses $name
  }
}
pins_on_edge $requests south M5 [expr {$line_west - 1.0 - $header_span}] [expr {$line_west - 1.0}]
pins_on_edge $responses south M5 [expr {$line_east + 1.0}] [expr {$line_east + 1.0 + $header_span}]

# A partition whose scan pins stand east of the die's centre takes its chains on the east edge, which no
# other port uses, in the order of the partitions from south to north. In func mode the scan ports keep
# every port's 470 ps budget, and from the west edge the chains into bank 3 missed by 1,227 ps
# (csp_top-grt-10).
set east_partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [iterm_span $inst scan_in*] low high
  if {$low > $centre} {
    lappend east_partitions [list [[$inst getBBox] yMin] [$inst getName]]
  }
}
set east_scan {}
foreach entry [lsort -integer -index 0 $east_partitions] {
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
pins_on_edge $east_scan east M4 $south $top_edge

# The memory port stands at the south end of the west edge, where the engine strip brings the memory
# write line from the centre region under bank 2, and the other ports above it.
set west_scan {}
foreach port [concat [port_bits scan_in*] [port_bits scan_out*]] {
  if {$port ni $east_scan} {
    lappend west_scan $port
  }
}
set control [concat rst_n clk_div_phase scan_en scan_mode $west_scan cfg_rst_n]
set configuration [lsearch -all -inline -not -exact [port_bits cfg_*] cfg_rst_n]
set memory_top [expr {$south + $bank_height}]
pins_on_edge [port_bits mem_*] west M4 $margin $memory_top
pins_on_edge [concat $control $configuration] west M4 [expr {$memory_top + 1.0}] [expr {$die_height - $margin}]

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
# enlarged by that area.
set fill $::env(PORT_FENCE_FILL)
set blocked [blockage_area]
set engine_top $margin
if {"engine" in $::env(PORT_FENCES)} {
  set registers [lsort -unique [concat [unit_registers u_eng_if] [port_registers eng_*]]]
  set depth [expr {([register_area $registers] / $fill + $blocked) / $width}]
  set engine_top [expr {$margin + $depth}]
  fence engine_port [list $margin $margin [expr {$margin + $width}] $engine_top] $registers
}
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
  set low [expr {max($low, $engine_top + $::env(PORT_FENCE_GAP))}]
  set depth [expr {([register_area $registers] / $fill + $blocked) / ($high - $low)}]
  fence memory_port [list $margin $low [expr {$margin + $depth}] $high] $registers
}

# line select and request registers
# The granted bank's line is selected from the four banks' pins in the cycle after the grant and goes to
# the host, engine, memory and tracker ports. Placed for wirelength, the select's last stage sat beside
# the south banks, so a north bank's line ran down to it and back up to the host port (csp_top-grt-11,
# -581.1 ps), and each bank's request registers and their muxes followed its pins over the bank and
# into the row channel. The select's last stage and every bank's request registers, with the cells that
# drive them, share one fence across the centre region, level with the row channel, so that each bank's
# lines end beside its control end.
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
# those cells and the cells that drive the registers
proc request_registers {bank} {
  set registers {}
  set cells {}
  set pins 0
  foreach iterm [$bank getITerms] {
    if {![string match req_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
    incr pins
    set inst [driver [$iterm getNet]]
    if {$inst ne "" && ![is_register $inst] && [llength [signal_nets $inst]] == 2} {
      lappend cells $inst
      set inst [driver [lindex [lsearch -all -inline -not [signal_nets $inst] [$iterm getNet]] 0]]
    }
    if {$inst eq "" || ![is_register $inst]} continue
    lappend registers $inst
    set data [driver [[$inst findITerm D] getNet]]
    if {$data ne "" && ![is_register $data]} {
      lappend cells $data
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] != $pins} {
    error "[$bank getName]: [llength $registers] registers drive its $pins request pins"
  }
  return [concat $registers $cells]
}

set block [ord::get_db_block]
set west_box [[$block findInst u_bank2] getBBox]
set east_box [[$block findInst u_bank3] getBBox]
set centre_west [microns [$west_box xMax]]
set centre_east [microns [$east_box xMin]]
if {[info exists ::env(LINE_SELECT_FENCE)] && $::env(LINE_SELECT_FENCE)} {
  set select {}
  for {set bit 0} {$bit < 512} {incr bit} {
    set net [$block findNet "shared_data\\\[$bit\\\]"]
    if {$net eq "NULL"} {
      error "no net shared_data\[$bit\]"
    }
    lappend select [driver $net]
  }
  set requests {}
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set requests [concat $requests [request_registers [$block findInst $name]]]
  }
  set members [lsort -unique [concat $select $requests]]
  set level [expr {[microns [$west_box yMax]] + $channel / 2}]
  set depth [expr {([register_area $members] / $fill + $blocked) / ($centre_east - $centre_west)}]
  fence line_select [list $centre_west [expr {$level - $depth / 2}] $centre_east [expr {$level + $depth / 2}]] $members
}

# memory write buffer
# The waiting line stands in the south-west corner of the centre region, where the engine strip leads
# west under bank 2 to the memory port's registers. It takes the line from the select a cycle before
# the port registers take it from here, so only this full cycle crosses the west bank column.
if {[info exists ::env(MEMORY_BUFFER_FENCE)] && $::env(MEMORY_BUFFER_FENCE)} {
  set waiting {}
  foreach inst [unit_registers u_mem_port] {
    if {[string match u_mem_port.wait_* [$inst getName]]} {
      lappend waiting $inst
    }
  }
  set x0 $centre_west
  set x1 [expr {($centre_west + $centre_east) / 2}]
  set y0 [microns [$west_box yMin]]
  set depth [expr {([register_area $waiting] / $fill + $blocked) / ($x1 - $x0)}]
  fence memory_buffer [list $x0 $y0 $x1 [expr {$y0 + $depth}]] $waiting
}
