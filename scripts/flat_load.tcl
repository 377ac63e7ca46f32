# The kit's Liberty has timing groups on output pins, which OpenSTA ignores with one warning each.
suppress_msg 1212
foreach lib $flat_libs {
  read_liberty $lib
}

# the level's netlist with every partition copy linked in by its module
foreach netlist $flat_netlists {
  read_verilog $netlist
}
link_design $flat_top

# parasitics, each partition copy at its instance path
foreach {path spef} $flat_parasitics {
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# drivers without parasitics, each with its class
# A pin that drives no net, or a net with no load, has no wire, so the extraction writes no parasitics
# for it. Any other driver that the report lists lacks parasitics that its wire has.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set listed unannotated
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count listed]} {
    puts $line
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  set driver [sta::find_pin $name]
  set class missing
  if {$listed ne "unannotated"} {
    set class partial
  } elseif {$driver eq "NULL"} {
    set class unknown
  } elseif {[get_nets -quiet -of_objects $driver] in {"" NULL}} {
    set class open
  } else {
    set loads 0
    foreach vertex [$driver vertices] {
      if {$vertex eq "NULL"} continue
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {!$loads} {
      set class loadless
    }
  }
  puts "parasitics $class $name"
}

# constraints
# The SDC measures the built tree for its port budgets only when told that the tree exists.
set ::clock_tree_built $flat_propagated
set ::env(SIGNOFF_MODE) $flat_mode
read_sdc $flat_sdc
if {$flat_propagated} {
  set_propagated_clock [all_clocks]
}

# The SRAM views are typical only, so inside a partition copy they keep the doubled derate that the
# partition's own constraints give them, which the top's constraints do not repeat.
set memories [get_lib_cells -quiet */fakeram*]
if {[llength $memories]} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# scan inputs in func
# The kit's scan flop has the next state SE*SI + !SE*D, so while scan_en is held at 0 no path into SI is
# functional. OpenSTA drops the SI checks whose when condition needs SE at 1, but it keeps the kit's
# unconditioned default check and times SI against the core period. The SI pins are cut here for the flops
# whose SE reads 0 with scan_en at 0 and 1 with scan_en at 1, which are the flops whose SE follows the held
# scan_en. D pins and every other scan flop stay timed, and shift mode times SI.
if {$flat_mode eq "func"} {
  set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set held {}
  foreach flop $flops {
    set enable [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "0"} {
      lappend held $flop $enable
    }
  }
  set_case_analysis 1 [get_ports scan_en]
  set scan_inputs {}
  foreach {flop enable} $held {
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend scan_inputs [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  if {[llength $scan_inputs]} {
    set_false_path -to $scan_inputs
  }
  puts "exception func: SI cut on [llength $scan_inputs] of [llength $flops] scan flops, whose SE follows scan_en held at 0;\
    [expr {[llength $flops] - [llength $scan_inputs]}] keep SI timed"
}

# clock gates held open
# Where a gate's SE or ENA is held at 1 (every gate in shift), OpenSTA drops the kit's unconditioned arc
# from CLK to GCLK for the conditioned one, which has a falling edge only, and so leaves each gated register
# without its rising edge. Those pins are taken as unknown, which keeps the unconditioned arc. OpenSTA warns
# that this differs from the propagated value, as intended here, so the warning is held back while the
# values settle.
set opened {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {SE ENA} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend opened $pin
    }
  }
}
if {[llength $opened] && ![dict exists $flat_case closed_gates]} {
  suppress_msg 1521
  set_logic_dc $opened
  sta::pin_sim_logic_value [lindex $opened 0]
  unsuppress_msg 1521
  puts "gates $flat_mode: [llength $opened] clock gate enables held at 1 taken as unknown, so the gates pass both edges"
}

proc flat_ps {seconds} {
  format %.1f [expr {[sta::time_sta_ui $seconds]}]
}

# Swap an instance to another master and say so, or stop the session when the two don't match.
proc flat_swap {instance master} {
  set old [get_property $instance ref_name]
  if {[catch {replace_cell $instance $master} message]} {
    error "can't swap [get_full_name $instance] from $old to $master: $message"
  }
  puts "edit [get_full_name $instance] $old $master"
}
