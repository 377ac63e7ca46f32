source $::env(FLOW_DIR)/common/floorplan_util.tcl

# outline
# The macros take the full height but for a band of rows along the north edge, which carries the pins'
# wiring to both channels and the control logic, and a narrower one along the south edge. Only the bands
# carry wires east to west, since the macros block M1 to M4 and M5 runs north to south. A north band of
# 40 rows overflowed by 38,647 and one of 80 by 12,962 (csp_bank-grt-1 to -3). With placement regions,
# 120 rows left 4,141 after the clock tree and 160 rows 1,479, mostly check-bit and control nets that
# cross the fourth data macro low down on their way to the check macro; 200 rows left 8,210, since the
# narrower core squeezed the channels. 160 rows with 40 more along the south edge left 413
# (csp_bank-grt-11 to -14). The width follows from the utilisation target.
set utilisation [expr {$::env(CORE_UTILIZATION) / 100.0}]
set row [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram_256x64] check_width check_height
lassign [master_size fakeram7_128x64] tag_width tag_height
set band_rows $::env(BANK_BAND_ROWS)
set band [expr {$band_rows * $row}]
set south_rows $::env(BANK_SOUTH_ROWS)
set south [expr {$south_rows * $row}]
set height [snap [expr {$data_height + $band + $south}] $row]
set macro_area [expr {4 * $data_width * $data_height + $check_width * $check_height + $tag_width * $tag_height}]
set width [snap [expr {([standard_cell_area] / $utilisation + $macro_area) / $height}] 0.216]
if {[info exists ::env(BANK_CORE_WIDTH)]} {
  set width $::env(BANK_CORE_WIDTH)
}
set margin 0.54
outline $width $height $margin
puts "bank core $width x $height um"

# macro row
# Data macros pair up around two channels, [D0 pins east] A [pins west D1 | D2 pins east] B [pins west D3],
# so each channel holds one half of the line. Tag and check bits stand at the east end with the control logic.
# With the control column between the pairs, so that a wire from the control to either channel crossed
# one data macro, the global route overflowed by 37,984 against 28,382 with it at the east end
# (csp_bank-grt-16, -15): the channels' vertical demand, not the band's crossings, sets the overflow.
set data [instances_of fakeram_256x128]
set halo $::env(MACRO_ROWS_HALO_X)
set gap [expr {2 * $halo}]
set free [expr {$width - 4 * $data_width - $check_width - $gap}]
# The channels take most of the free width, since the placement regions keep the control logic to the
# east column and the band (flow/csp_bank/regions.tcl).
set channel_share [expr {[info exists ::env(BANK_CHANNEL_SHARE)] ? $::env(BANK_CHANNEL_SHARE) : 0.42}]
set channel [snap [expr {$channel_share * $free}] 0.216]
set x(0) $margin
set x(1) [expr {$x(0) + $data_width + $channel}]
set x(2) [expr {$x(1) + $data_width + $gap}]
set x(3) [expr {$x(2) + $data_width + $channel}]
set orientation(0) MY
set orientation(1) R0
set orientation(2) MY
set orientation(3) R0
foreach index {0 1 2 3} inst $data {
  place_macro -macro_name $inst -location [list $x($index) [expr {$margin + $south}]] -orientation $orientation($index)
}
set east [expr {$margin + $width - $check_width}]
place_macro -macro_name [instances_of fakeram_256x64] -location [list $east [expr {$margin + $south}]] -orientation R0
place_macro -macro_name [instances_of fakeram7_128x64] -location [list $east [expr {$margin + $south + $check_height + $gap}]] -orientation R0

# pins
# Line bits run north to south over their own channel, so bits [255:0] stand above channel A and
# bits [511:256] above channel B, with request and response bits interleaved. Each half spreads over
# 50 um of M5 and keeps off the straps' tracks, since at a channel's width its 512 pins would take 91%
# to 128% of the tracks, and pins beside a strap's end broke M5 spacing (csp_bank-route-5).
set layer $::env(PIN_LAYER)
set span 50
set line_spans {}
foreach half {0 1} left {0 2} {
  set low [expr {256 * $half}]
  set high [expr {$low + 255}]
  set centre [expr {$x($left) + $data_width + $channel / 2}]
  set names {}
  foreach request [port_bits req_data* $low $high] response [port_bits rsp_data* $low $high] {
    lappend names $request $response
  }
  lappend line_spans [list [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]]
  pins_on_tracks $names north [list [list $layer {*}[lindex $line_spans end]]]
}
set control {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[string match req_data* $name] || [string match rsp_data* $name] || [$bterm getSigType] in {POWER GROUND}} continue
  if {$name eq "clk" || $name in $::env(BANK_CENTRE_PINS)} continue
  lappend control $name
}
set control_west [expr {max($x(3) + $data_width, $centre + $span / 2) + 1.0}]
pins_on_tracks [lsort -dictionary $control] north [list [list $layer $control_west [expr {$margin + $width - 1.0}]]]

# clock pin
# The tree's root lands near the middle of the core (63.1 um on a core centred at 65.1 um in
# csp_bank-route-8), and the pin stands on the free M5 track nearest to it between the two line spans.
# At the west end of the control pins, 87 um from the root, the pin took 50.5 ps of the tree's insertion
# (csp_bank-cts-3).
set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
set root_x [expr {$margin + $width / 2}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_x ""
foreach position [edge_tracks north $layer [expr {[lindex $line_spans 0 1] + 2 * $pitch}] [expr {[lindex $line_spans 1 0] - 2 * $pitch}]] {
  set along [expr {double($position) / $dbu}]
  if {$clock_x eq "" || abs($along - $root_x) < abs($clock_x - $root_x)} {
    set clock_x $along
  }
}
if {$clock_x eq ""} {
  error "no free $layer track for clk between the line spans [lindex $line_spans 0] and [lindex $line_spans 1]"
}
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name clk -layer $layer -location [list $clock_x [microns [$die yMax]]] \
  -pin_size [list [microns [[[ord::get_db_tech] findLayer $layer] getWidth]] 0.24] -force_to_die_boundary
puts "clk on $layer at $clock_x um, [format %.1f [expr {abs($clock_x - $root_x)}]] um from the core's centre line"

# centre pins
# rsp_ready gates the whole response register, whose gate copies stand in both channels and at the east
# end. From the east end of the control pins its enable tree ran 170 um to the farthest copy and missed
# setup by 48.7 ps at SS (csp_bank-eco-5), so it stands beside the clock pin over the middle of the line.
set centre_tracks {}
foreach position [edge_tracks north $layer [expr {[lindex $line_spans 0 1] + 2 * $pitch}] [expr {[lindex $line_spans 1 0] - 2 * $pitch}]] {
  set along [expr {double($position) / $dbu}]
  if {abs($along - $clock_x) >= 2 * $pitch} {
    lappend centre_tracks [list $along [expr {abs($along - $clock_x)}]]
  }
}
set centre_tracks [lsort -real -index 1 $centre_tracks]
if {[llength $centre_tracks] < [llength $::env(BANK_CENTRE_PINS)]} {
  error "[llength $centre_tracks] free $layer tracks beside clk for $::env(BANK_CENTRE_PINS)"
}
foreach name $::env(BANK_CENTRE_PINS) track $centre_tracks {
  if {$name eq ""} break
  set along [lindex $track 0]
  place_pin -pin_name $name -layer $layer -location [list $along [microns [$die yMax]]] \
    -pin_size [list [microns [[[ord::get_db_tech] findLayer $layer] getWidth]] 0.24] -force_to_die_boundary
  puts "$name on $layer at $along um"
}
