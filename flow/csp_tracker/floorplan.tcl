source $::env(FLOW_DIR)/common/floorplan_util.tcl

# outline
# The two buffer macros stand one above the other along the west edge and set the height.
set utilisation 0.54
set row [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
lassign [master_size fakeram7_64x256] buffer_width buffer_height
set halo $::env(MACRO_ROWS_HALO_Y)
set height [snap [expr {2 * $buffer_height + 2 * $halo}] $row]
set macro_area [expr {2 * $buffer_width * $buffer_height}]
set width [snap [expr {([standard_cell_area] / $utilisation + $macro_area) / $height}] 0.216]
set margin 0.54
outline $width $height $margin
puts "tracker core $width x $height um"

# buffer macros, pins east toward the entry array
set y $margin
foreach inst [instances_of fakeram7_64x256] {
  place_macro -macro_name $inst -location [list $margin $y] -orientation MY
  set y [expr {$y + $buffer_height + 2 * $halo}]
}

# pins
# The host strip lies to the north, the engine strip and top centre to the south, and the banks on
# either side, so install data leaves east and west of the entry array.
set west [expr {$margin + $buffer_width + 1.0}]
set east [expr {$margin + $width - 1.0}]
set north {}
set south {}
set sides {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    fill_* - go_* - up_* - snp_valid - snp_addr* - snp_slot* - snp_op* - snp_res_* { lappend north $name }
    ins_data* { lappend sides $name }
    default { lappend south $name }
  }
}
pins_on_edge [lsort -dictionary $north] north M5 $west $east
pins_on_edge [lsort -dictionary $south] south M5 $west $east
set half [expr {[llength $sides] / 2}]
set sides [lsort -dictionary $sides]
pins_on_edge [lrange $sides 0 [expr {$half - 1}]] east M4 $margin [expr {$margin + $height}]
pins_on_edge [lrange $sides $half end] north M5 $west $east
