# ============================================================================
# pins.tcl
# NoC pins on the west and east edges, the rest on the north edge
# ============================================================================

source $::env(BLOCK_DIR)/geometry.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend port_names [$bterm getName]
  }
}

proc matching {names patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach name $names {
      if {[string match $pattern $name]} {
        lappend group $name
      }
    }
    if {![llength $group]} {
      utl::error FLW 951 "Pin pattern $pattern matches no port."
    }
    lappend found {*}[lsort -dictionary $group]
  }
  return $found
}

proc bus_range {bus low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# West and east, north to south: the words of tiles 0 to 3, the handshake
# near the spine, then the words of tiles 4 to 7.
set west_order [concat [bus_range in_data 0 511] \
  [matching $port_names {in_valid in_ready in_first in_last}] [bus_range in_data 512 1023]]
set east_order [concat [bus_range out_data 0 511] \
  [matching $port_names {out_valid out_ready out_first out_last}] [bus_range out_data 512 1023]]

# North: the scan pins of each column above the channel beside it, and the
# clocks, resets, mode pins and register port in the middle, which is the
# channel between columns 1 and 2. Over a tile only M7 is free, and the scan
# nets overflowed there when their pins stood over the tiles (R23).
set north_pitch  0.64
set north_groups {}
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach tile [list $column [expr {$column + 4}]] {
    lappend names {*}[bus_range scan_in [expr {4 * $tile}] [expr {4 * $tile + 3}]]
    lappend names {*}[bus_range scan_out [expr {4 * $tile}] [expr {4 * $tile + 3}]]
  }
  if {$column < 2} {
    set centre [expr {$west_margin + $column * $column_pitch - 0.5 * $channel_width}]
  } else {
    set centre [expr {$west_margin + $column * $column_pitch + $tile_width + 0.5 * $channel_width}]
  }
  lappend north_groups $centre $names
}
set central [matching $port_names {clk_core rst_core_n clk_reg rst_reg_n test_mode scan_en scan_clk* reg_*}]
lappend north_groups [expr {0.5 * $die_width}] $central

# Every port once
set ordered [concat $west_order $east_order]
foreach {centre names} $north_groups {
  lappend ordered {*}$names
}
if {[llength [lsort -unique $ordered]] != [llength $ordered] || [llength $ordered] != [llength $port_names]} {
  utl::error FLW 952 "The pin groups hold [llength $ordered] names for [llength $port_names] ports."
}
foreach name $ordered {
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 953 "Pin $name is no port of the top."
  }
}

# ----------------------------------------------------------------------------
# Placement on tracks
# ----------------------------------------------------------------------------

set pin_length 0.256

proc on_track {block tech layer value} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin lines pitch
  } else {
    lassign [$grid getGridPatternX 0] origin lines pitch
  }
  set origin [ord::dbu_to_microns $origin]
  set pitch  [ord::dbu_to_microns $pitch]
  return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

# West and east edges, spread over the port band, layers taken in turn
set layers $::env(PIN_LAYERS)
foreach {edge_x names} [list 0.0 $west_order $die_width $east_order] {
  set step [expr {($port_band_high - $port_band_low) / ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    set y     [on_track $block $tech $layer [expr {$port_band_high - $index * $step}]]
    place_pin -pin_name $name -layer $layer -location [list $edge_x $y] \
      -pin_size [list $pin_length $width] -force_to_die_boundary
    incr index
  }
}

# North edge, each group centred on its column or on the die
set layer $::env(NORTH_PIN_LAYER)
set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
set right_end -1.0
foreach {centre names} [lsort -stride 2 -real -index 0 $north_groups] {
  set start [expr {$centre - 0.5 * $north_pitch * ([llength $names] - 1)}]
  if {$start <= $right_end} {
    utl::error FLW 954 [format "North pin groups overlap at %.3f um." $start]
  }
  set index 0
  foreach name $names {
    set x [on_track $block $tech $layer [expr {$start + $index * $north_pitch}]]
    place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
      -pin_size [list $width $pin_length] -force_to_die_boundary
    incr index
  }
  set right_end [expr {$start + $north_pitch * ([llength $names] - 1)}]
}
utl::info FLW 955 "Placed [llength $west_order] west, [llength $east_order] east and\
  [expr {[llength $port_names] - [llength $west_order] - [llength $east_order]}] north pins."
