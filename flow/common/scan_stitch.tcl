# ============================================================================
# scan_stitch.tcl
# Stitch the scan flops into balanced chains by location
# ============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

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
  utl::error FLW 931 "Only $flop_count scan flops for $chains chains."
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

# Strips of equal flop count from west to east, one for each chain. A chain
# climbs the west half of its strip and comes down the east half, so that
# both its ends lie near the south edge, and it turns at every band of rows.
set band       [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_x       [lsort -integer -index 1 $flops]
set first      0
set chain_list {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set last  [expr {($chain + 1) * $flop_count / $chains}]
  set strip [lrange $by_x $first [expr {$last - 1}]]
  set first $last
  set half  [expr {[llength $strip] / 2}]

  set order {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set row_band [expr {$y / $band}]
      if {$direction eq "down"} {
        set row_band [expr {-$row_band}]
      }
      set along [expr {$row_band % 2 ? -$x : $x}]
      lappend keyed [list $row_band $along [$inst getName] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
      lappend order [lindex $entry 3]
    }
  }
  lappend chain_list $order
}

# Scan enable, behind the port's buffer, as a tree along the chains
#
# Each run of enable_run flops along a chain takes the enable from a buffer
# at its centre, each group of enable_group runs from a buffer at theirs,
# and each chain's groups from one buffer at the chain's centre. Left on one
# net, the repair strung buffers of 60 to 100 loads each into a chain, and
# the last of them gave 339 ps of slew at FF against 320 (R36: 34 SE pins
# behind load_slew7740, a BUFx24 with 89 loads fed by one with 92).
set enable        [past_port_buffers [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet] in]
set enable_leaf   [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set enable_branch [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set enable_run    24
set enable_group  8
if {$enable_leaf eq "NULL" || $enable_branch eq "NULL"} {
  utl::error FLW 934 "No scan enable buffer master."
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
  return [list $buffer $output]
}

set enable_buffers 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_list $chain]
  lassign [enable_buffer $block $enable_branch scan_enable_$chain $order $enable] root root_net
  incr enable_buffers
  set span [expr {$enable_run * $enable_group}]
  set groups {}
  for {set first 0} {$first < [llength $order]} {incr first $span} {
    set part  [lrange $order $first [expr {$first + $span - 1}]]
    set index [expr {$first / $span}]
    lassign [enable_buffer $block $enable_branch scan_enable_${chain}_$index $part $root_net] branch branch_net
    lappend groups $branch
    incr enable_buffers
    for {set run_first 0} {$run_first < [llength $part]} {incr run_first $enable_run} {
      set run [lrange $part $run_first [expr {$run_first + $enable_run - 1}]]
      lassign [enable_buffer $block $enable_leaf scan_enable_${chain}_${index}_[expr {$run_first / $enable_run}] $run $branch_net] leaf leaf_net
      incr enable_buffers
      foreach inst $run {
        [$inst findITerm SE] connect $leaf_net
      }
    }
  }
  # The chain's buffer goes to the centre of its groups' buffers.
  set x 0
  set y 0
  foreach branch $groups {
    lassign [$branch getLocation] bx by
    incr x $bx
    incr y $by
  }
  $root setLocation [expr {$x / [llength $groups]}] [expr {$y / [llength $groups]}]
}
utl::info FLW 935 "Scan enable reaches $flop_count flops through $enable_buffers buffers."

# Stitch
# SDFH has only QN, so every flop inverts the shifted data: a bit leaves a
# chain of n flops inverted n times, which the shift patterns allow for.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain flops first last"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order  [lindex $chain_list $chain]
  set in_net [past_port_buffers [[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet] in]
  [[lindex $order 0] findITerm SI] connect $in_net

  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set data     [[$previous findITerm QN] getNet]
    if {$data eq "NULL"} {
      set data [odb::dbNet_create $block "scan_chain${chain}_$index"]
      [$previous findITerm QN] connect $data
    }
    [[lindex $order $index] findITerm SI] connect $data
  }

  # The RTL ties the scan output low: the last flop takes the tie's place.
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
    utl::error FLW 932 "[$out_bterm getName] is not tied off in the netlist."
  }
  $sink disconnect

  # The last flop also feeds the function, and a port must meet a buffer,
  # so a port that placement left without one gets its own at the pin.
  if {$sink eq $out_bterm} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer_$chain]
    set box    [$out_bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tail_net
    set port_net [odb::dbNet_create $block "scan_chain${chain}_port"]
    [$buffer findITerm Y] connect $port_net
    $out_bterm connect $port_net
  } else {
    $sink connect $tail_net
  }
  if {[llength [$out_net getITerms]] == 1 && ![llength [$out_net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $out_net
  }

  puts $report "$chain [llength $order] [[lindex $order 0] getName] [$tail getName]"
}
close $report
utl::info FLW 933 "Stitched $flop_count scan flops into $chains chains."
