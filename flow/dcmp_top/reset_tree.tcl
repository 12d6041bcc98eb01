# ============================================================================
# reset_tree.tcl
# Repeaters of the tiles' core reset along the spine
# ============================================================================

# The synchronized core reset reaches the rst_n pins of all eight tiles in
# one cycle from the synchronizer in the middle of the spine. The repairs
# shared its buffers with the top's reset copies and left three of them
# heavily loaded (R39 tree: 400 ps to u_tile0/rst_n, -64.7 ps). The tile
# pins get repeaters of their own along the spine, one buffer for each
# column between its two tiles.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set reset_step     80.0
set reset_repeater BUFx12f_ASAP7_75t_L
set reset_column   BUFx12f_ASAP7_75t_L

proc reset_cell {name master x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

# Tile pins, and the net ahead of any buffers in front of them
set tile_pins {}
set root_net  ""
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [$block findInst u_tile$tile]
  if {$inst eq "NULL" || [$inst findITerm rst_n] eq "NULL" || [[$inst findITerm rst_n] getNet] eq "NULL"} {
    utl::error FLW 993 "No rst_n pin on u_tile$tile."
  }
  set iterm [$inst findITerm rst_n]
  set net   [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL" && [string match "BUF*" [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  if {$root_net eq ""} {
    set root_net $net
  } elseif {$net ne $root_net} {
    utl::error FLW 994 "The tiles' rst_n pins come from different nets."
  }
  lappend tile_pins $tile $iterm
}
if {[$root_net getFirstOutput] eq "NULL"} {
  utl::error FLW 995 "The tiles' reset has no driver."
}
dict for {tile iterm} $tile_pins {
  $iterm disconnect
}

# Root beside the driver, on the spine's centre line
set spine_y [expr {0.5 * ([[[$block findInst u_tile4] getBBox] yMax] + [[[$block findInst u_tile0] getBBox] yMin]) / double($dbu)}]
set driver  [[$root_net getFirstOutput] getInst]
lassign [$driver getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root   [reset_cell reset_tile_root $reset_repeater $root_x $spine_y $root_net]

# Columns by distance from the root, east and west, each leg repeated every
# reset_step um
set columns {}
for {set column 0} {$column < 4} {incr column} {
  set box [[dict get $tile_pins $column] getBBox]
  lappend columns [list $column [expr {[$box xCenter] / double($dbu)}]]
}
set repeaters 0
foreach side {east west} {
  set sign    [expr {$side eq "east" ? 1.0 : -1.0}]
  set order   [expr {$side eq "east" ? "-increasing" : "-decreasing"}]
  set drive   $root
  set reached $root_x
  foreach entry [lsort -real -index 1 $order $columns] {
    lassign $entry column x
    if {$sign * ($x - $root_x) < 0.0} {
      continue
    }
    while {$sign * ($x - $reached) > $reset_step} {
      set reached [expr {$reached + $sign * $reset_step}]
      set drive   [reset_cell reset_tile_${side}_$repeaters $reset_repeater $reached $spine_y $drive]
      incr repeaters
    }
    set net [reset_cell reset_tile_column_$column $reset_column $x $spine_y $drive]
    foreach tile [list $column [expr {$column + 4}]] {
      [dict get $tile_pins $tile] connect $net
    }
  }
}
utl::info FLW 996 [format "Tile reset: root at x %.1f um, %d repeaters, 4 column buffers." $root_x $repeaters]
