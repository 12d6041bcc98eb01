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
set test_pins  {}
set test_loads {}
set north_pins {}
set north_loads {}
foreach iterm [$test_net getITerms] {
  if {[string match "scan_out_test_*" [[$iterm getInst] getName]]} {
    lappend north_pins $iterm
    lappend north_loads [$iterm getInst]
  } else {
    lappend test_pins $iterm
    lappend test_loads [$iterm getInst]
  }
}
if {![llength $test_loads] || ![llength $north_loads]} {
  utl::error FLW 974 "test_mode has no load in the spine or none at the scan_out gates."
}
set test_buffered [enable_buffer $block $enable_master test_mode_buffer $test_loads $test_net]
foreach iterm $test_pins {
  $iterm connect $test_buffered
}

# The scan_out gates' four column buffers lie along the north edge, up to
# 200 um from the spine's middle, and shared the spine buffer's net (R41b:
# 592 ps of slew at scan_out_test_3/A at SS). They get a strong buffer of
# their own at their centre.
set north_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set north_buffered [enable_buffer $block $north_master test_mode_north $north_loads $test_net]
foreach iterm $north_pins {
  $iterm connect $north_buffered
}
utl::info FLW 975 "test_mode reaches [llength $test_pins] pins through one buffer and [llength $north_pins] column buffers through another."

# Buffers that timing-driven placement inserts come without supply
# connections, and ORFS ties them only at routing.
global_connect

# ----------------------------------------------------------------------------
# Pipeline registers along the data flow
# ----------------------------------------------------------------------------

# A register that splits a path across the die serves only at the middle of
# that path, while the placer pulls it towards the side with more pins.
# Every register whose name matches a pattern of pipeline_patterns moves
# midway between the centre of the pins that drive its data and the centre
# of the pins that its output drives, and detailed placement legalizes it
# there. The list stays empty until the RTL names such registers.
set pipeline_patterns {}
set pipeline_moves    0

# Centre of the pins across the register's data (in) or output (out) nets
proc pipeline_centre {inst side} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$side eq "in" && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    if {$side eq "out" && ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set box [$other getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
               [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set matched 0
  foreach pattern $pipeline_patterns {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set source [pipeline_centre $inst in]
  set sink   [pipeline_centre $inst out]
  if {![llength $source] || ![llength $sink]} {
    continue
  }
  lassign $source x0 y0
  lassign $sink x1 y1
  $inst setLocation [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]
  incr pipeline_moves
}
utl::info FLW 960 "Placed $pipeline_moves pipeline registers along their paths."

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

# ----------------------------------------------------------------------------
# out_ready and the tiles' reset
# ----------------------------------------------------------------------------

source $::env(BLOCK_DIR)/ready_tree.tcl
source $::env(BLOCK_DIR)/reset_tree.tcl
