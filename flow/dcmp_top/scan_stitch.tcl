# ============================================================================
# scan_stitch.tcl
# Top scan segments from each tile chain to its scan_out pin
# ============================================================================

set block       [ord::get_db_block]
set chains      $::env(SCAN_CHAINS)
set tile_chains $::env(TILE_SCAN_CHAINS)

# Scan flops at their global placement
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
  utl::error FLW 960 "Only $flop_count scan flops for $chains segments."
}

# Net beyond the buffers that placement put on a port
proc past_port_buffers {net direction} {
  while {[llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst  [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      set net [[$inst findITerm Y] getNet]
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $net
}

# Scan enable, behind the port's buffer
set enable [past_port_buffers [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] in]

# ----------------------------------------------------------------------------
# Segments by location
# ----------------------------------------------------------------------------

# Chain 4t + j runs through tile t's chain j and then through its own top
# segment. Segment lengths differ by one flop at most. Column p holds the
# segments of tiles p and p + 4: its share of the flops, taken west to east,
# is split into a north half for tile p and a south half for tile p + 4,
# and each half into strips, chain 0 westmost like the tile's scan_out pins.
proc segment_length {chain chains count} {
  return [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
}

# Clock gate or clock net that drives a flop
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 964 "Scan flop [$inst getName] has no clock."
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

set band     [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_x     [lsort -integer -index 1 $flops]
set first    0
set segments [dict create]
for {set column 0} {$column < 4} {incr column} {
  set halves {}
  foreach tile [list $column [expr {$column + 4}]] {
    set lengths {}
    for {set j 0} {$j < $tile_chains} {incr j} {
      lappend lengths [segment_length [expr {$tile * $tile_chains + $j}] $chains $flop_count]
    }
    lappend halves $tile $lengths
  }
  set column_count [tcl::mathop::+ {*}[lindex $halves 1] {*}[lindex $halves 3]]
  set column_flops [lsort -integer -decreasing -index 2 [lrange $by_x $first [expr {$first + $column_count - 1}]]]
  incr first $column_count

  set start 0
  foreach {tile lengths} $halves {
    set half_count [tcl::mathop::+ {*}$lengths]
    set half       [lsort -integer -index 1 [lrange $column_flops $start [expr {$start + $half_count - 1}]]]
    incr start $half_count

    # Each segment starts at the tile's edge of the spine and turns at every
    # band of rows.
    set north [expr {$tile < 4}]
    set strip_start 0
    for {set j 0} {$j < $tile_chains} {incr j} {
      set length [lindex $lengths $j]
      set keyed  {}
      foreach flop [lrange $half $strip_start [expr {$strip_start + $length - 1}]] {
        lassign $flop inst x y
        set row_band [expr {$north ? -($y / $band) : $y / $band}]
        set along    [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $row_band $along [$inst getName] $inst]
      }
      # Flops behind one clock gate stay together, in the order of the
      # strip, and the gates follow in the order in which the strip meets
      # them. Shifting from one gate's branch to another's needed a hold
      # buffer at nearly every flop of the queues' entries, whose six gates
      # share one area (R24: 4,621 of 16,566 buffers on their SI pins alone).
      set by_gate [dict create]
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        set inst [lindex $entry 3]
        dict lappend by_gate [clock_source $inst] $inst
      }
      set order {}
      dict for {source members} $by_gate {
        lappend order {*}$members
      }
      dict set segments [expr {$tile * $tile_chains + $j}] $order
      incr strip_start $length
    }
  }
}

# Each segment ends on its flop nearest the scan_out pin, so that the last
# flop drives the pin's gate over a short wire. R34's segment 20 ended in the
# west margin and crossed the north edge to its pin (-51 ps in shift at SS).
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set out_bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  if {$out_bterm eq "NULL"} {
    utl::error FLW 967 "No port $::env(SCAN_OUT_PORT)\[$chain\]."
  }
  lassign [pin_centre $out_bterm] pin_x pin_y
  set order   [dict get $segments $chain]
  set nearest 0
  set best    -1
  for {set index 0} {$index < [llength $order]} {incr index} {
    lassign [[lindex $order $index] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best} {
      set best    $distance
      set nearest $index
    }
  }
  set last [lindex $order $nearest]
  dict set segments $chain [concat [lreplace $order $nearest $nearest] [list $last]]
}

# Changes of clock gate along the final segments
set gate_changes 0
dict for {chain order} $segments {
  set previous ""
  foreach inst $order {
    set source [clock_source $inst]
    if {$previous ne "" && $source ne $previous} {
      incr gate_changes
    }
    set previous $source
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Each run of flops along a segment takes the scan enable from a buffer at
# its centre, and those buffers from one at the segment's centre. With all
# 13,500 SE pins on one net, every flop that the buffering after global
# placement resized made it estimate that net again, and the step ran for
# more than an hour (R27, R28).
set enable_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_run    24
if {$enable_master eq "NULL"} {
  utl::error FLW 965 "No scan enable buffer master."
}

proc enable_buffer {block master name insts input} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  return $output
}

set enable_buffers 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order   [dict get $segments $chain]
  set segment [enable_buffer $block $enable_master scan_enable_$chain $order $enable]
  incr enable_buffers
  for {set first_flop 0} {$first_flop < [llength $order]} {incr first_flop $enable_run} {
    set run  [lrange $order $first_flop [expr {$first_flop + $enable_run - 1}]]
    set leaf [enable_buffer $block $enable_master scan_enable_${chain}_[expr {$first_flop / $enable_run}] $run $segment]
    incr enable_buffers
    foreach inst $run {
      [$inst findITerm SE] connect $leaf
    }
  }
}
utl::info FLW 966 "Scan enable reaches $flop_count flops through $enable_buffers buffers."

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# scan_out follows the chain only while test_mode is high, and stays low in
# function as the RTL's tie-off does, so the pins never toggle there.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
  utl::error FLW 968 "No scan_out gate master."
}
set test_port [$block findBTerm test_mode]
if {$test_port eq "NULL" || [$test_port getNet] eq "NULL"} {
  utl::error FLW 969 "No test_mode net for the scan_out gates."
}
set gates [dict create]

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain flops first last"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [dict get $segments $chain]
  set tile  [expr {$chain / $tile_chains}]
  set j     [expr {$chain % $tile_chains}]

  # Head: the tile's chain output, which the RTL leaves open
  set tile_inst [$block findInst u_tile$tile]
  if {$tile_inst eq "NULL"} {
    utl::error FLW 961 "No instance u_tile$tile for chain $chain."
  }
  set tile_out [$tile_inst findITerm "scan_out\[$j\]"]
  set head_net [$tile_out getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_tile${tile}_$j"]
    $tile_out connect $head_net
  }
  [[lindex $order 0] findITerm SI] connect $head_net

  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set data     [[$previous findITerm QN] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block "scan_chain${chain}_$index"]
      [$previous findITerm QN] connect $data
    }
    [[lindex $order $index] findITerm SI] connect $data
  }

  # Tail: the RTL ties scan_out low, and the last flop's gate takes the
  # tie's place.
  set tail     [lindex $order end]
  set tail_net [[$tail findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_chain${chain}_out"]
    [$tail findITerm QN] connect $tail_net
  }
  set out_bterm [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
  set out_net   [past_port_buffers [$out_bterm getNet] out]
  set sink      $out_bterm
  set tie       ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } elseif {$out_net ne [$out_bterm getNet]} {
      set sink $iterm
    }
  }
  if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} {
    utl::error FLW 962 "[$out_bterm getName] is not tied off in the netlist."
  }
  $sink disconnect

  set box  [$out_bterm getBBox]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  $gate setLocation [$box xMin] [expr {[$box yMin] - 3 * $band}]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $tail_net
  set gated_net [odb::dbNet_create $block "scan_chain${chain}_gated"]
  [$gate findITerm Y] connect $gated_net
  dict lappend gates [expr {$tile % 4}] $gate

  # A port that placement left without a buffer gets its own at the pin
  # (R31: five scan_out ports driven by their last flop alone).
  if {$sink eq $out_bterm} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer_$chain]
    $buffer setLocation [$box xMin] [expr {[$box yMin] - 2 * $band}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated_net
    set port_net [odb::dbNet_create $block "scan_chain${chain}_port"]
    [$buffer findITerm Y] connect $port_net
    $out_bterm connect $port_net
  } else {
    $sink connect $gated_net
  }
  if {![llength [$out_net getBTerms]] && [llength [$out_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $out_net
  }

  puts $report "$chain [llength $order] [[lindex $order 0] getName] [$tail getName]"
}
close $report

# Each column's eight gates take test_mode from a buffer at their centre,
# away from the spine's middle, where the test_mode buffer sits.
dict for {column members} $gates {
  set test_net [enable_buffer $block $enable_master scan_out_test_$column $members [$test_port getNet]]
  foreach gate $members {
    [$gate findITerm B] connect $test_net
  }
}
utl::info FLW 963 "Stitched $flop_count scan flops into $chains top segments, with $gate_changes changes of clock gate and $chains scan_out gates."
