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
set host_area [expr {[register_share {u_host_rx u_host_tx u_ingress u_snoop}] * $cells / $utilisation}]
set engine_area [expr {[register_share {u_eng_if}] * $cells / $utilisation}]

# outline
# The banks stand in two rows of two with the centre column between them, which holds the line select
# and the bank arbiters and carries the clock trunk. The tracker ends the north row on the east, where
# no east-west bus of the top has to cross its M6 obstruction, and the region below it joins the
# engine strip. The west column and the strips take their areas, or the least width that routing needs,
# and the centre column then widens until the outline is 5:3, or the strips grow where it is wider.
set block_height [expr {2 * $bank_height + $channel}]
set column [expr {max($west_area / $block_height, $::env(COLUMN_MIN))}]
set centre_column $::env(CENTRE_MIN)
set fixed_width [expr {2 * $bank_width + $tracker_width + $channel}]
set host_strip [expr {max($host_area / ($column + $fixed_width + $centre_column), $::env(HOST_STRIP_MIN))}]
set engine_strip [expr {max($engine_area / ($column + $fixed_width + $centre_column), $::env(ENGINE_STRIP_MIN))}]
set host_strip [snap $host_strip 2.16]
set engine_strip [snap $engine_strip 2.16]
set height [expr {$host_strip + $engine_strip + $block_height}]
set column [snap $column 0.432]
set centre_column [snap [expr {max($centre_column, 5.0 / 3.0 * $height - $column - $fixed_width)}] 0.432]
set width [expr {$column + $fixed_width + $centre_column}]
if {$width > 5.0 / 3.0 * $height + 2.16} {
  set extra [expr {0.6 * $width - $height}]
  set host_strip [snap [expr {$host_strip + $extra / 2}] 2.16]
  set engine_strip [snap [expr {$engine_strip + $extra / 2}] 2.16]
  set height [expr {$host_strip + $engine_strip + $block_height}]
}
set margin 1.08
outline $width $height $margin
puts [format "top core %.3f x %.3f um: column %.3f, centre %.3f, host strip %.3f, engine strip %.3f, channels %.3f" \
  $width $height $column $centre_column $host_strip $engine_strip $channel]

# partitions
# Banks face their pin edge to the strip that feeds them: the north row to the host strip, the south row
# to the engine strip. The copies east of the centre column are mirrored so that every bank's control
# pins, its clock among them, stand next to the centre column.
set west [expr {$margin + $column}]
set east [expr {$west + $bank_width + $centre_column}]
set tracker_x [expr {$east + $bank_width + $channel}]
set south [expr {$margin + $engine_strip}]
set north [expr {$south + $bank_height + $channel}]
set top_edge [expr {$north + $bank_height}]
place_macro -macro_name u_bank0 -location [list $west $north] -orientation R0
place_macro -macro_name u_bank1 -location [list $east $north] -orientation MY
place_macro -macro_name u_bank2 -location [list $west $south] -orientation MX
place_macro -macro_name u_bank3 -location [list $east $south] -orientation R180
place_macro -macro_name u_tracker -location [list $tracker_x [expr {$top_edge - $tracker_height}]] -orientation R0

# plain channels
# Soft blockages keep logic out of the channels between partitions and leave them to routing and repeaters.
foreach region [list \
    [list $west [expr {$south + $bank_height}] [expr {$west + $bank_width}] $north] \
    [list $east [expr {$south + $bank_height}] [expr {$east + $bank_width}] $north] \
    [list [expr {$east + $bank_width}] $north $tracker_x $top_edge]] {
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
# Host inputs stand west of the clock pin and host outputs east of it, engine requests west and
# responses east, so that each unit of a strip sits over its own pins.
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set centre [expr {$die_width / 2}]
set clock_gap 2.0
set inputs {}
set outputs {}
foreach name [port_bits host_*] {
  if {[[[ord::get_db_block] findBTerm $name] getIoType] eq "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
pins_on_edge $inputs north M5 $margin [expr {$centre - $clock_gap}]
pins_on_edge $outputs north M5 [expr {$centre + $clock_gap}] [expr {$die_width - $margin}]
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
pins_on_edge [port_bits eng_req_*] south M5 $margin [expr {$centre - $clock_gap}]
pins_on_edge [port_bits eng_rsp_*] south M5 [expr {$centre + $clock_gap}] [expr {$die_width - $margin}]
# A partition east of the die's centre takes its chains on the east edge, which no other port uses, in
# the order of the partitions from south to north. In func mode the scan ports keep every port's 470 ps
# budget, and from the west edge the chains into bank 3 missed by 1,227 ps (csp_top-grt-10).
set east_partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] > $centre} {
    lappend east_partitions [list [$box yMin] [$inst getName]]
  }
}
set east_scan {}
foreach entry [lsort -integer -index 0 $east_partitions] {
  set name [lindex $entry 1]
  foreach port [concat [port_bits scan_in*] [port_bits scan_out*]] {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $name} {
        lappend east_scan $port
      }
    }
  }
}
# They stay below the tracker, whose obstruction no east-west wire crosses.
set south_end [microns [[[[ord::get_db_block] findInst u_bank3] getBBox] yMin]]
set north_end [microns [[[[ord::get_db_block] findInst u_tracker] getBBox] yMin]]
pins_on_edge $east_scan east M4 $south_end $north_end
set west_scan {}
foreach port [concat [port_bits scan_in*] [port_bits scan_out*]] {
  if {$port ni $east_scan} {
    lappend west_scan $port
  }
}
set control [concat rst_n clk_div_phase scan_en scan_mode $west_scan cfg_rst_n]
set configuration [lsearch -all -inline -not -exact [port_bits cfg_*] cfg_rst_n]
pins_on_edge [concat [port_bits mem_*] $control $configuration] west M4 $margin [expr {$die_height - $margin}]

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
# The waiting line's registers stay out of the memory port's fence. They take the line from the bank
# pins in the cycle after its grant, and from the fence they were 350 to 590 um from the banks.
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

# line select
# The granted bank's line is selected from the four banks' pins in the cycle after the grant and goes to
# the host, engine, memory and tracker ports. Placed for wirelength, the select's last stage sat beside
# the south banks, so a north bank's line ran down to it and back up to the host port, and the memory
# port's waiting registers took it over most of the die's width (csp_top-grt-11, -581.1 ps). The last
# stage of each bit and the waiting registers are held in the centre column, level with the row channel.
if {[info exists ::env(LINE_SELECT_FENCE)] && $::env(LINE_SELECT_FENCE)} {
  set block [ord::get_db_block]
  set select {}
  for {set bit 0} {$bit < 512} {incr bit} {
    set net [$block findNet "shared_data\\\[$bit\\\]"]
    if {$net eq "NULL"} {
      error "no net shared_data\[$bit\]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend select [$iterm getInst]
      }
    }
  }
  foreach inst [unit_registers u_mem_port] {
    if {[string match u_mem_port.wait_data* [$inst getName]]} {
      lappend select $inst
    }
  }
  set select [lsort -unique $select]
  set west_box [[$block findInst u_bank2] getBBox]
  set east_box [[$block findInst u_bank3] getBBox]
  set x0 [microns [$west_box xMax]]
  set x1 [microns [$east_box xMin]]
  set middle [expr {[microns [$west_box yMax]] + $channel / 2}]
  set depth [expr {([register_area $select] / $fill + $blocked) / ($x1 - $x0)}]
  fence line_select [list $x0 [expr {$middle - $depth / 2}] $x1 [expr {$middle + $depth / 2}]] $select
}
