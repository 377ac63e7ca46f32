# scan input buffers renamed on a routed database
# Layouts stitched before the buffers' names lost their brackets (flow/common/scan.tcl) gave sign-off
# SPEF names that it could not match, which stopped its power and IR checks. Only names change.
read_db $::env(RENAME_IN)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_in\[(\d+)\]_buffer$} [$inst getName] -> index]} {
    $inst rename "scan_in_${index}_buffer"
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {^scan_in\[(\d+)\]_buffered$} [$net getName] -> index]} {
    $net rename "scan_in_${index}_buffered"
    incr renamed
  }
}
puts "renamed $renamed scan buffers and nets"
write_db $::env(RENAME_OUT)
