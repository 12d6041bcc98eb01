# ============================================================================
# pins.tcl
# Tile pins along the south edge, facing the spine
# ============================================================================

# Pin order, west to east
set pin_groups {
  ring    {ring_rptr* ring_ren ring_raddr* ring_rdata*}
  control {sts_error* chk_done chk_valid chk_base* chk_len* val_credit rst_n clk scan_en scan_in* scan_out*}
  value   {val_valid val_data*}
}

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set ordered {}
foreach {group patterns} $pin_groups {
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {![llength $names]} {
      utl::error FLW 921 "Pin pattern $pattern of group $group matches no port."
    }
    lappend ordered {*}[lsort -dictionary $names]
  }
}

# Every port once
set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr port_count
  }
}
if {[llength [lsort -unique $ordered]] != [llength $ordered] || [llength $ordered] != $port_count} {
  utl::error FLW 922 "The pin groups hold [llength $ordered] names for $port_count ports."
}

# Even spread between corner keep-outs, layers taken in turn
set die         [$block getDieArea]
set die_x_low   [ord::dbu_to_microns [$die xMin]]
set die_x_high  [ord::dbu_to_microns [$die xMax]]
set die_y_low   [ord::dbu_to_microns [$die yMin]]
set keep_out    2.0
set pin_length  0.216
set layers      $::env(PIN_LAYERS)
set step        [expr {($die_x_high - $die_x_low - 2.0 * $keep_out) / ([llength $ordered] - 1)}]

set index 0
foreach name $ordered {
  set layer [lindex $layers [expr {$index % [llength $layers]}]]
  set grid  [$block findTrackGrid [$tech findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin lines track_pitch
  set origin      [ord::dbu_to_microns $origin]
  set track_pitch [ord::dbu_to_microns $track_pitch]
  set width       [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]

  set x [expr {$die_x_low + $keep_out + $index * $step}]
  set x [expr {$origin + $track_pitch * round(($x - $origin) / $track_pitch)}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_y_low] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  incr index
}
utl::info FLW 923 "Placed $index pins on the south edge on $layers."
