# ============================================================================
# outline.tcl
# Die and core from utilization, aspect and margin
# ============================================================================

set block [ord::get_db_block]

# Site and row grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Cell area of the netlist as it enters the floorplan
set cell_area 0.0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Die height from (aspect * h - 2 * margin) * (h - 2 * margin) = core area
set aspect     $::env(FLOORPLAN_ASPECT)
set margin     $::env(FLOORPLAN_MARGIN)
set core_area  [expr {$cell_area * 100.0 / $::env(FLOORPLAN_UTILIZATION)}]
set b          [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c          [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# An even row count keeps the rails in step when the top mirrors the block.
set die_height [expr {2.0 * $row_height * round($die_height / (2.0 * $row_height))}]
set die_width  [expr {$site_width * round($aspect * $die_height / $site_width)}]

# The frozen outline, where the block gives one, stands in place of the
# derived one, since the top's floorplan is built around it.
if {[info exists ::env(FLOORPLAN_DIE)]} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set core_utilization [expr {100.0 * $cell_area / (($die_width - 2.0 * $margin) * ($die_height - 2.0 * $margin))}]
utl::info FLW 911 [format "Outline: cell area %.2f um2, die %.3f x %.3f um, core utilization %.2f%%" \
  $cell_area $die_width $die_height $core_utilization]
