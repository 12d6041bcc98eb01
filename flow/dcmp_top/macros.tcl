# ============================================================================
# macros.tcl
# Tiles in two rows and ring macros on the spine edges
# ============================================================================

source $::env(BLOCK_DIR)/geometry.tcl

set block [ord::get_db_block]

# Tiles
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcmp_tile"} {
    continue
  }
  if {![regexp {^u_tile(\d)$} [$inst getName] -> tile]} {
    utl::error FLW 946 "Tile instance [$inst getName] has no place in the floorplan."
  }
  lassign [dict get $tile_places u_tile$tile] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  incr placed
}
if {$placed != 8} {
  utl::error FLW 947 "Found $placed tiles, not 8."
}

# Ring macros, found by their ring and half in the hierarchical name
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {u_ring(\d)\W+u_ram_(low|high)\W} [$inst getName] -> ring half]} {
    utl::error FLW 948 "Macro [$inst getName] belongs to no ring half."
  }
  lassign [dict get $macro_places "$ring $half"] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  incr placed
}
if {$placed != 16} {
  utl::error FLW 949 "Found $placed ring macros, not 16."
}

# Report
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::info FLW 950 [format "%-32s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
