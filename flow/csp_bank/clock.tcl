source $::env(FLOW_DIR)/common/clock_util.tcl

# the tree and its repair keep to RVT and LVT buffers
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# memories join the register tree after it is built
detach_memory_clocks

# gates near their registers, and a tree that ends at the gates
split_clock_gates $::env(CLOCK_GATE_SINKS) $::env(CLOCK_GATE_SPLIT_CELL)

# enables from the centre pins start at their pin
# The placer keeps the port buffer and the gate that drives the copies' enables beside the one gate that
# placement saw, at the east end, and the tree repair then runs the enable across the whole bank from there.
set block [ord::get_db_block]
foreach name $::env(BANK_CENTRE_PINS) {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {[[$block getCoreArea] yMax] - 2000}]
  foreach buffer_iterm [[$bterm getNet] getITerms] {
    set buffer [$buffer_iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set moved [list $buffer]
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[is_clock_gate [[$load getInst] getMaster]] && [[$load getMTerm] getName] eq "ENA"} {
            lappend moved $inst
            break
          }
        }
      }
    }
    foreach inst [lsort -unique $moved] {
      $inst setLocation $pin_x $pin_y
      puts "[$inst getName] moved beside $name"
    }
  }
}
source $::env(FLOW_DIR)/common/scan.tcl
buffer_gate_test_pins scan_mode $::env(SCAN_BUFFER) $::env(SCAN_FANOUT) $::env(CLOCK_GATE_SPAN)
global_connect
buffer_free_registers $::env(CLOCK_GATE_SINKS) $::env(CLOCK_FREE_BUFFER)
detach_gated_registers
