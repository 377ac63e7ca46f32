# the tracker's own M6 shapes as the block's obstruction over it (TRACKER_M6_ROUTING)
# The floorplan puts one M6 obstruction over the extent of the tracker's M6 obstruction, so that the
# supply grid keeps its M6 straps off the tracker. Before global route that obstruction gives way to
# the shapes of the tracker's abstract, whose M6 obstruction is the tracker's own supply straps and
# wires (VIEW_DETAIL_LAYERS in its configuration), so that the top's east-west wires can cross the
# tracker on M6 between them. The tracker stands R0, so the shapes keep their offsets.
set block [ord::get_db_block]
set tracker [$block findInst u_tracker]
set bbox [$tracker getBBox]
set m6 [[ord::get_db_tech] findLayer M6]
set dbu [$block getDbUnitsPerMicron]

set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
  if {[$box xMax] <= [$bbox xMin] || [$box xMin] >= [$bbox xMax] || [$box yMax] <= [$bbox yMin] ||
      [$box yMin] >= [$bbox yMax]} continue
  odb::dbObstruction_destroy $obstruction
  incr removed
}
if {$removed != 1} {
  error "tracker M6: $removed obstructions over the tracker, where the floorplan makes one"
}

set lef [lsearch -inline $::env(ADDITIONAL_LEFS) */csp_tracker.lef]
set in [open $lef]
set section ""
set layer ""
set shapes 0
foreach line [split [read $in] \n] {
  if {[regexp {^  OBS} $line]} { set section obs; continue }
  if {[regexp {^  END} $line]} { set section ""; continue }
  if {$section ne "obs"} continue
  if {[regexp {^\s+LAYER (\S+)} $line -> layer]} continue
  if {$layer ne "M6"} continue
  if {![regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    error "tracker M6: unparsed line in $lef: $line"
  }
  odb::dbObstruction_create $block $m6 [expr {[$bbox xMin] + round($x0 * $dbu)}] \
    [expr {[$bbox yMin] + round($y0 * $dbu)}] [expr {[$bbox xMin] + round($x1 * $dbu)}] \
    [expr {[$bbox yMin] + round($y1 * $dbu)}]
  incr shapes
}
close $in
if {$shapes == 0} {
  error "tracker M6: no M6 obstruction in $lef"
}
puts "tracker M6: the obstruction over the tracker replaced by its $shapes shapes"
