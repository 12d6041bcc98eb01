# ============================================================================
# ready_tree.tcl
# Buffer tree of out_ready along the east edge
# ============================================================================

# out_ready and its complement reach the load decisions of every output
# slice along the east edge, inside the port's budget of one period less
# 450 ps outside. The repairs buffered it as a chain along the edge (R39:
# 160 ps from the pin to the far slices). Here one buffer at the pin drives,
# for each group of slices, a buffer for the true loads and an inverter for
# the complement's loads at the group's centre. Neither the nets nor the
# cells are marked dont_touch: the repairs then stop with ODB-0372 or
# RSZ-3006 on their neighbours.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each slice has four decision pairs, 293 loads in all. A group ends at 30
# um or at 24 loads, so that each driver takes about 12 (R42 tree: 30 um
# groups held up to 35 loads, and their buffers took 124 ps at SS against
# 69 ps at 16).
set ready_span     30.0
set ready_size     24
set ready_pin      BUFx16f_ASAP7_75t_L
set ready_buffer   BUFx12f_ASAP7_75t_L
set ready_inverter INVx6_ASAP7_75t_L

set ready_port [$block findBTerm out_ready]
if {$ready_port eq "NULL" || [$ready_port getNet] eq "NULL"} {
  utl::error FLW 990 "No out_ready port."
}
set ready_net [$ready_port getNet]

# Loads and their polarity
#
# Buffers and inverters in front of the loads are taken out, those of the
# port buffering and the complement of the RTL alike.
set ready_loads {}
set removed     0
set nets        [list [list $ready_net 1]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net polarity
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "BUF*" $master] || [string match "INV*" $master]} {
      set output [[$inst findITerm Y] getNet]
      set flip   [expr {[string match "INV*" $master] ? !$polarity : $polarity}]
      lappend nets [list $output $flip]
      [$inst findITerm A] disconnect
      [$inst findITerm Y] disconnect
      odb::dbInst_destroy $inst
      incr removed
      continue
    }
    $iterm disconnect
    set box [$iterm getBBox]
    lappend ready_loads [list $iterm $polarity [expr {[$box yCenter] / double($dbu)}]]
  }
  if {$net ne $ready_net} {
    odb::dbNet_destroy $net
  }
}
if {![llength $ready_loads]} {
  utl::error FLW 992 "out_ready has no load."
}

proc ready_cell {name master x y input} {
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

proc ready_centre {loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs  0.0
  set ys  0.0
  foreach entry $loads {
    set box [[lindex $entry 0] getBBox]
    set xs [expr {$xs + [$box xCenter] / double($dbu)}]
    set ys [expr {$ys + [$box yCenter] / double($dbu)}]
  }
  return [list [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
}

# Buffer at the pin
set box   [$ready_port getBBox]
set pin_x [expr {[$box xCenter] / double($dbu) - 6.0}]
set pin_y [expr {[$box yCenter] / double($dbu)}]
set trunk [ready_cell ready_pin $ready_pin $pin_x $pin_y $ready_net]

# Groups along the edge, each no longer than ready_span and no larger than
# ready_size
set groups  {}
set current {}
foreach entry [lsort -real -index 2 $ready_loads] {
  if {[llength $current] && ([lindex $entry 2] - [lindex $current 0 2] > $ready_span || [llength $current] >= $ready_size)} {
    lappend groups $current
    set current {}
  }
  lappend current $entry
}
lappend groups $current

set index 0
foreach group $groups {
  foreach polarity {1 0} {
    set loads [lsearch -all -inline -index 1 $group $polarity]
    if {![llength $loads]} {
      continue
    }
    lassign [ready_centre $loads] x y
    if {$polarity} {
      set net [ready_cell ready_group_$index $ready_buffer $x $y $trunk]
    } else {
      set net [ready_cell ready_group_n_$index $ready_inverter $x $y $trunk]
    }
    foreach entry $loads {
      [lindex $entry 0] connect $net
    }
  }
  incr index
}
utl::info FLW 991 [format "out_ready: %d loads in %d groups, %d buffers and inverters taken out." \
  [llength $ready_loads] [llength $groups] $removed]
