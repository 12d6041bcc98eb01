# ============================================================================
# global_place.tcl
# Scan segments, supplies and fences after global placement
# ============================================================================

source $::env(BLOCK_DIR)/scan_stitch.tcl

# Buffers that timing-driven placement inserts come without supply
# connections, and ORFS ties them only at routing.
global_connect

# The fences have served once the global placement stands. The detailed
# placer keeps a fence's sites for its members, so every repair, tree and
# hold buffer dropped inside one was moved out of it again (R17 lost 400 ps
# so), and each call took 20 minutes at the wide reach.
set block [ord::get_db_block]
set lifted 0
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
  incr lifted
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
if {!$lifted} {
  utl::error FLW 958 "No fence found to lift after global placement."
}
utl::info FLW 959 "Lifted $lifted fences after global placement."
