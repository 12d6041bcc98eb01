# ============================================================================
# grid_ir.tcl
# Static drop of the top grid from the bumps, before placement
# ============================================================================

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Typical corner, with the design's estimated power spread evenly over the
# core and each ring macro at its own figure.
set supply_volts  0.70
set design_watts  0.150
set macro_watts   0.0015
set drop_limit    2.0

# ----------------------------------------------------------------------------
# Wire resistance
# ----------------------------------------------------------------------------

# One Liberty file sets the kit's units for the RC values.
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the solver
# (PSM-0021): they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# The logic is not placed yet, so its current is drawn by the tap cells,
# which sit evenly in every row, and by the tiles over their own area. The
# other cells, unplaced or parked by the tie repair, leave this session.
set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set macro_area 0.0
set tile_area  0.0
set taps       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq "fakeregfile_128x64"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq "dcmp_tile"} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    odb::dbInst_destroy $inst
  }
}
if {![llength $taps]} {
  utl::error FLW 980 "The floorplan has no tap cells to carry the logic's current."
}
set density   [expr {$design_watts / ($core_area - $macro_area)}]
set tile_load [expr {$density * $tile_area / 8.0}]
set tap_load  [expr {$density * ($core_area - $macro_area - $tile_area) / [llength $taps]}]

set total 0.0
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    fakeregfile_128x64 { set watts $macro_watts }
    dcmp_tile          { set watts $tile_load }
    default            { set watts $tap_load }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
utl::info FLW 981 [format "Loads: %.1f mW in all, %.2f mW a tile, %.1f mW over %d taps." \
  [expr {1e3 * $total}] [expr {1e3 * $tile_load}] [expr {1e3 * $tap_load * [llength $taps]}] [llength $taps]]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The solver feeds a net over its pins. The M9 pins become plain straps, and
# each bump's feed points become the pins, squares of the strap's width.
source $::env(BLOCK_DIR)/bumps.tcl

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

set report [open $::env(IR_REPORT) w]
puts $report [format "Grid-only static drop at %.2f V, %.1f mW, limit %.1f%% a rail" \
  $supply_volts [expr {1e3 * $total}] $drop_limit]
set worst 0.0
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin   [odb::dbBPin_create $bterm]
  set layer  [$tech findLayer $bump_layer]
  set half   [expr {[ord::microns_to_dbu $bump_strap_width] / 2}]
  foreach point [dict get $bump_sources $net_name] {
    lassign $point layer_name x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM

  set voltages $::env(IR_REPORT).$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltages

  # Worst instance
  set stream [open $voltages]
  gets $stream
  set drop 0.0
  set where ""
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal pin_layer x y volts
    set here [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$here > $drop} {
      set drop  $here
      set where "$inst at ($x, $y)"
    }
  }
  close $stream
  set share [expr {100.0 * $drop / $supply_volts}]
  set worst [expr {max($worst, $share)}]
  puts $report [format "%-4s %6.2f mV %5.2f%%  %s" $net_name [expr {1e3 * $drop}] $share $where]
}
puts $report [format "GRID IR %s" [expr {$worst <= $drop_limit ? "PASS" : "FAIL"}]]
close $report
utl::info FLW 982 "Grid drop written to $::env(IR_REPORT)."
