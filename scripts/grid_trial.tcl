read_db $::env(GRID_ODB)
set block [ord::get_db_block]

# Without a grid script the database keeps its own grid, and the cells that placement and repair
# added are connected to it. With one, its supply wiring is removed and the script's grid is built.
if {$::env(GRID_SCRIPT) eq ""} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
} else {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source $::env(GRID_SCRIPT)
  pdngen
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(GRID_OUT)
