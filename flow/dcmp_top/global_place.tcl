# ============================================================================
# global_place.tcl
# Scan segments, supplies and fences after global placement
# ============================================================================

source $::env(BLOCK_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Test mode buffer
# ----------------------------------------------------------------------------

# test_mode is held by case analysis in both modes, so neither the port
# buffering nor the repairs touch its net, and the port alone drove the
# clock muxes and reset gates in the middle of the spine (470 ps of slew at
# the far pin in R29). A buffer at their centre drives them instead.
set block     [ord::get_db_block]
set test_port [$block findBTerm test_mode]
if {$test_port eq "NULL"} {
  utl::error FLW 973 "No test_mode port."
}
set test_net   [$test_port getNet]
set test_pins  [$test_net getITerms]
set test_loads {}
foreach iterm $test_pins {
  lappend test_loads [$iterm getInst]
}
if {![llength $test_loads]} {
  utl::error FLW 974 "test_mode has no load."
}
set test_buffered [enable_buffer $block $enable_master test_mode_buffer $test_loads $test_net]
foreach iterm $test_pins {
  $iterm connect $test_buffered
}
utl::info FLW 975 "test_mode reaches [llength $test_pins] pins through one buffer."

# Buffers that timing-driven placement inserts come without supply
# connections, and ORFS ties them only at routing.
global_connect

# The fences have served once the global placement stands. The detailed
# placer keeps a fence's sites for its members, so every repair, tree and
# hold buffer dropped inside one was moved out of it again (R17 lost 400 ps
# so), and each call took 20 minutes at the wide reach.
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
