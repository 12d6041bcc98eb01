# ============================================================================
# geometry.tcl
# Outline, tile rows, spine and macro bands of the top
# ============================================================================

set db           [ord::get_db]
set tile_master  [$db findMaster dcmp_tile]
set macro_master [$db findMaster fakeregfile_128x64]
if {$tile_master eq "NULL" || $macro_master eq "NULL"} {
  utl::error FLW 940 "The tile or ring macro abstract is not loaded."
}
set tile_width   [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height  [ord::dbu_to_microns [$tile_master getHeight]]
set macro_width  [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# Site and row
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Tiles and macros start on multiples of 0.432 um, the common multiple of
# the site width and the M3 and M5 pitches, so that the tile pins and the
# macro grid stay on the top's tracks. Heights step by two rows, so that a
# mirrored tile keeps the rails of the rows around it.
set x_grid 0.432
set y_grid [expr {2.0 * $row_height}]

proc snap_down {value grid} {
  return [expr {$grid * floor($value / $grid + 1e-6)}]
}

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-6)}]
}

# ----------------------------------------------------------------------------
# Spine height
# ----------------------------------------------------------------------------

# 1,024 bus wires and about 150 control wires cross every vertical cut of
# the spine. Its horizontal layers are M2, M4 and M6. M2 keeps half of its
# six free tracks a row for cell pins and M6 gives a fifth to the supply
# straps. A cut meets at most one macro pair, where only M6 passes, over the
# macro's height and its keep-out towards the tile. Long wires may take 35%
# of the tracks that remain, since global routing holds a quarter of every
# layer back, and the head words leave the queues at the spine's edges and
# turn round each macro pair on their way east. At half, every pair's cut
# overflowed (R21), at 40% the pairs of column 3 (R23), and at 35% still
# column 3's north pair, where the north queues' head words pass it (R24).
set keep_out        $::env(TOP_KEEP_OUT)
set spine_wires     [expr {1024 + 150}]
set spine_usage     0.30
set tracks_m2       [expr {0.5 * 6.0 / $row_height}]
set tracks_m4       [expr {1.0 / 0.048}]
set tracks_m6       [expr {0.8 / 0.064}]
set macro_band      [expr {$macro_height + $keep_out}]
set spine_needed    [expr {($spine_wires / $spine_usage + $macro_band * ($tracks_m2 + $tracks_m4)) \
                           / ($tracks_m2 + $tracks_m4 + $tracks_m6)}]
set spine_height    [snap_up $spine_needed $y_grid]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_margin     $::env(TOP_CORE_MARGIN)
set west_margin     [snap_down $::env(TOP_PORT_MARGIN) $x_grid]
set column_pitch    [snap_down [expr {$tile_width + $::env(TOP_CHANNEL)}] $x_grid]
set channel_width   [expr {$column_pitch - $tile_width}]
set die_width       [expr {2.0 * $west_margin + 3.0 * $column_pitch + $tile_width}]
set die_height      [expr {2.0 * $core_margin + 2.0 * $tile_height + $spine_height}]
set spine_low       [expr {$core_margin + $tile_height}]
set spine_high      [expr {$spine_low + $spine_height}]

# The NoC pins and their registers stand in a band around the spine's ends.
# Spread over the whole edge, their 2,048 wires turned into the spine at its
# corners, where global routing overflowed.
set port_reach      40.0
set port_band_low   [expr {$spine_low - $port_reach}]
set port_band_high  [expr {$spine_high + $port_reach}]
if {$channel_width < 2.0 * $keep_out} {
  utl::error FLW 941 [format "The tile pitch leaves a channel of %.3f um." $channel_width]
}

# Column p holds tile p in the north row (R0) and tile p + 4 in the south
# row (MX), so that the pins of both face the spine.
set tile_places {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$west_margin + $column * $column_pitch}]
  lappend tile_places u_tile$column [list $x $spine_high R0]
  lappend tile_places u_tile[expr {$column + 4}] [list $x $core_margin MX]
}

# ----------------------------------------------------------------------------
# Macro pairs
# ----------------------------------------------------------------------------

# The pairs stand under the tile's ring_rdata pins. The north pair ends a
# keep-out west of their centre and the south pair starts a keep-out east of
# it, so that a vertical cut crosses at most one pair. In each pair the low
# half is R0 with its pins to the west and the high half MY with its pins to
# the east, towards the rdata pins that each one serves.
set rdata_low  $tile_width
set rdata_high 0.0
foreach mterm [$tile_master getMTerms] {
  if {[string match ring_rdata* [$mterm getName]]} {
    set box        [$mterm getBBox]
    set rdata_low  [expr {min($rdata_low, [ord::dbu_to_microns [$box xMin]])}]
    set rdata_high [expr {max($rdata_high, [ord::dbu_to_microns [$box xMax]])}]
  }
}
if {$rdata_high <= $rdata_low} {
  utl::error FLW 942 "The tile abstract has no ring_rdata pins."
}
set rdata_centre [expr {0.5 * ($rdata_low + $rdata_high)}]
set macro_step   [snap_up $macro_width $x_grid]
set pair_width   [expr {$macro_step + $macro_width}]

set macro_places {}
foreach {tile place} $tile_places {
  lassign $place tile_x tile_y orient
  set ring [string range $tile 6 end]
  if {$orient eq "R0"} {
    set pair_x [snap_down [expr {$tile_x + $rdata_centre - 0.5 * $keep_out - $pair_width}] $x_grid]
    set pair_y [snap_down [expr {$spine_high - $keep_out - $macro_height}] 0.048]
  } else {
    set pair_x [snap_up [expr {$tile_x + $rdata_centre + 0.5 * $keep_out}] $x_grid]
    set pair_y [snap_up [expr {$spine_low + $keep_out}] 0.048]
  }
  dict set macro_places "$ring low"  [list $pair_x $pair_y R0]
  dict set macro_places "$ring high" [list [expr {$pair_x + $macro_step}] $pair_y MY]
}
