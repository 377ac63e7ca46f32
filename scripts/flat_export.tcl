foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_db $::env(FLAT_ODB)
set block [ord::get_db_block]

# cells without a signal pin or with a physical role only
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {[$master isFiller] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_ANTENNA} || !$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_VERILOG)
puts "netlist [file normalize $::env(FLAT_VERILOG)]"

# parasitics
# Extraction needs the routed wires. Before routing the placement estimate stands in, with the flow's
# own wire values.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(FLAT_SPEF)
  puts "parasitics extracted"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  puts "parasitics estimated from placement"
}
