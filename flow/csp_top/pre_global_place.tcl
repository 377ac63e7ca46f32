# registers held through global placement
set names [split [string trim [read [set file [open $::env(OBJECTS_DIR)/held_registers.txt]]]] \n]
close $file
set block [ord::get_db_block]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "held register $name is missing"
  }
  $inst setPlacementStatus FIRM
}
puts "holding [llength $names] registers"
