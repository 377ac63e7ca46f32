read_db $::env(PICTURE_SOURCE)

# cells and macros over the outline: the supply grid is dropped from this session's copy, since the
# image has no display controls outside the GUI
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)
