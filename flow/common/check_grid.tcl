# ============================================================================
# check_grid.tcl
# Every supply net of the block in one piece
# ============================================================================

# Cells have no place yet when the grid is built, so only the straps, rails
# and pins are checked here. The placed check follows in the CI checks.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName] -floorplanning
  }
}
