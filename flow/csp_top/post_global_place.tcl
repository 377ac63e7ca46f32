source $::env(FLOW_DIR)/common/scan_chains.tcl

# registers held through global placement
set names [split [string trim [read [set file [open $::env(OBJECTS_DIR)/held_registers.txt]]]] \n]
close $file
set block [ord::get_db_block]
foreach name $names {
  [$block findInst $name] setPlacementStatus PLACED
}
puts "released [llength $names] held registers"
