source $::env(FLOW_DIR)/common/floorplan_util.tcl

# partition outlines from their abstracts
lassign [master_size csp_bank] bank_width bank_height
lassign [master_size csp_tracker] tracker_width tracker_height
set channel $::env(PARTITION_CHANNEL)
set block_width [expr {2 * $bank_width + $tracker_width + 2 * $channel}]
set block_height [expr {2 * $bank_height + $channel}]
if {$tracker_height > $bank_height + $channel} {
  error "tracker $tracker_height um tall, more than a bank row and its channel"
}

# strip areas
# Only registers keep their unit's name after synthesis, so each strip gets the share of the top's cell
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
# The column and strips first take their areas, or the least width that routing needs. A flat outline then gets taller strips, and the column
# finally widens to make the outline 5:3 on the placement grid.
set column [expr {max($west_area / $block_height, $::env(COLUMN_MIN))}]
set host_strip [expr {max($host_area / $block_width, $::env(HOST_STRIP_MIN))}]
set engine_strip [expr {max($engine_area / $block_width, $::env(ENGINE_STRIP_MIN))}]
set width [expr {$column + $block_width}]
set height [expr {$host_strip + $engine_strip + $block_height}]
if {$width > 5.0 / 3.0 * $height} {
  set scale [expr {(0.6 * $width - $block_height) / ($host_strip + $engine_strip)}]
  set host_strip [expr {$scale * $host_strip}]
  set engine_strip [expr {$scale * $engine_strip}]
}
set host_strip [snap $host_strip 2.16]
set engine_strip [snap $engine_strip 2.16]
set height [expr {$host_strip + $engine_strip + $block_height}]
set column [snap [expr {max($column, 5.0 / 3.0 * $height - $block_width)}] 0.432]
set width [expr {$column + $block_width}]
set margin 1.08
outline $width $height $margin
puts [format "top core %.3f x %.3f um: column %.3f, host strip %.3f, engine strip %.3f, channels %.3f" \
  $width $height $column $host_strip $engine_strip $channel]

# partitions
# Banks face their pin edge to the strip that feeds them: the north row to the host strip, the south row
# to the engine strip. The copies east of the tracker are mirrored so that every bank's control pins
# stand next to the tracker or the centre region.
set west [expr {$margin + $column}]
set middle [expr {$west + $bank_width + $channel}]
set east [expr {$middle + $tracker_width + $channel}]
# Bank rows stand one channel apart whatever the tracker's height, which hangs from the north row's
# top edge into the centre region.
set south [expr {$margin + $engine_strip}]
set north [expr {$south + $bank_height + $channel}]
set top_edge [expr {$margin + $engine_strip + $block_height}]
place_macro -macro_name u_bank0 -location [list $west [expr {$top_edge - $bank_height}]] -orientation R0
place_macro -macro_name u_bank1 -location [list $east [expr {$top_edge - $bank_height}]] -orientation MY
place_macro -macro_name u_bank2 -location [list $west $south] -orientation MX
place_macro -macro_name u_bank3 -location [list $east $south] -orientation R180
place_macro -macro_name u_tracker -location [list $middle [expr {$top_edge - $tracker_height}]] -orientation R0

# plain channels
# Soft blockages keep logic out of the channels between partitions and leave them to routing and repeaters.
foreach region [list \
    [list [expr {$west + $bank_width}] $north $middle $top_edge] \
    [list [expr {$middle + $tracker_width}] $north $east $top_edge] \
    [list $west [expr {$south + $bank_height}] [expr {$west + $bank_width}] [expr {$top_edge - $bank_height}]] \
    [list $east [expr {$south + $bank_height}] [expr {$east + $bank_width}] [expr {$top_edge - $bank_height}]]] {
  create_blockage -region $region -soft
}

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
set control [concat rst_n clk_div_phase scan_en scan_mode [port_bits scan_in*] [port_bits scan_out*] cfg_rst_n]
set configuration [lsearch -all -inline -not -exact [port_bits cfg_*] cfg_rst_n]
pins_on_edge [concat [port_bits mem_*] $control $configuration] west M4 $margin [expr {$die_height - $margin}]
