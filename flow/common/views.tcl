source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# placed or routed partition
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set views $::env(RESULTS_DIR)/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views

# constraints without the driving cell
# write_timing_model counts the clock port's driving cell into every arc, which would hide 25 ps of hold at
# the top, so the level's SDC leaves it out while VIEW_CORNER is set.
set ::env(VIEW_CORNER) $corner
read_sdc $::env(LEVEL_SDC)
source $::env(SET_RC_TCL)
if {[file exists $::env(RESULTS_DIR)/6_final.spef] && $::env(VIEW_SOURCE) eq "6_final.odb"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
if {[string index $::env(VIEW_SOURCE) 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# timing model of this corner
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

# abstract, once
# Each layer that holds a shape is one obstruction over the whole block, but for the layers in
# VIEW_DETAIL_LAYERS, whose obstruction is the block's own shapes there, so that the top can route
# between them: the tracker's M6, whose supply pins are straps 5.4 um apart and whose own wires leave
# tracks free, is the only horizontal layer that could cross the tracker, and without it the spine
# under the tracker's west end carries every east-west wire of the top's west half (csp_top-grt-54).
# Without -bloat_factor 0 the abstract merges neighbouring shapes into blocks that covered 80% of the
# tracker's M6, against 24.7% in its own shapes (csp_top-grt-55).
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  set lef $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  if {[info exists ::env(VIEW_DETAIL_LAYERS)] && $::env(VIEW_DETAIL_LAYERS) ne ""} {
    write_abstract_lef -bloat_factor 0 $lef.detail
    # the detailed abstract's obstruction rectangles on each such layer
    set in [open $lef.detail]
    set section ""
    set layer ""
    array set rects {}
    foreach line [split [read $in] \n] {
      if {[regexp {^  OBS} $line]} { set section obs; continue }
      if {[regexp {^  END} $line]} { set section ""; continue }
      if {$section ne "obs"} continue
      if {[regexp {^\s+LAYER (\S+)} $line -> layer]} continue
      if {[lsearch -exact $::env(VIEW_DETAIL_LAYERS) $layer] >= 0 && [regexp {^\s+RECT } $line]} {
        lappend rects($layer) $line
      }
    }
    close $in
    file delete $lef.detail
    # the bloated abstract with those layers' obstructions replaced
    set in [open $lef]
    set lines [split [read $in] \n]
    close $in
    set out [open $lef w]
    set section ""
    set skip 0
    foreach line $lines {
      if {[regexp {^  OBS} $line]} { set section obs }
      if {[regexp {^  END} $line]} { set section ""; set skip 0 }
      if {$section eq "obs" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
        set skip [expr {[lsearch -exact $::env(VIEW_DETAIL_LAYERS) $layer] >= 0}]
        if {$skip} {
          if {![info exists rects($layer)]} {
            error "views: no $layer shape in the detailed abstract"
          }
          puts $out $line
          puts $out [join $rects($layer) \n]
          puts "views: $layer obstruction from [llength $rects($layer)] shapes"
          continue
        }
      }
      if {!$skip} { puts $out $line }
    }
    close $out
  }
}
