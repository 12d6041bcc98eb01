# ============================================================================
# clock_tree.tcl
# Spine trunk and balanced clock tree of the top
# ============================================================================

# Sourced twice: as the pre hook it builds the trunk and sets CTS_ARGS, as
# the post hook (once the trunk exists) it clocks the tiles and the ring
# write clocks and balances the gated branches.

# ORFS sources its hooks inside a procedure, while the procedures below
# share this script's variables, so the script runs at global scope.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc tree_um {value} {
  return [expr {round($value * $::dbu)}]
}

proc tree_iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

proc tree_inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc tree_centre {iterms} {
  set xs 0.0
  set ys 0.0
  foreach iterm $iterms {
    lassign [tree_iterm_xy $iterm] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
}

proc tree_buffer {name x y master input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [tree_um $x] [tree_um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Loads in groups, each no wider and no taller than span um
proc tree_clusters {iterms span} {
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[tree_iterm_xy $iterm]]
  }
  set clusters {}
  set column   {}
  foreach point [lsort -real -index 1 $points] {
    if {[llength $column] && [lindex $point 1] - [lindex $column 0 1] > $span} {
      lappend clusters {*}[tree_rows $column $span]
      set column {}
    }
    lappend column $point
  }
  lappend clusters {*}[tree_rows $column $span]
  return $clusters
}

proc tree_rows {points span} {
  set rows {}
  set row  {}
  foreach point [lsort -real -index 2 $points] {
    if {[llength $row] && [lindex $point 2] - [lindex $row 0 2] > $span} {
      lappend rows [lmap entry $row { lindex $entry 0 }]
      set row {}
    }
    lappend row $point
  }
  lappend rows [lmap entry $row { lindex $entry 0 }]
  return $rows
}

# Buffer positions every step um along a path that runs upright, then across
proc tree_path {x0 y0 x1 y1 ymid step} {
  set points {}
  set carry  0.0
  foreach leg [list [list $x0 $y0 $x0 $ymid] [list $x0 $ymid $x1 $ymid] [list $x1 $ymid $x1 $y1]] {
    lassign $leg ax ay bx by
    set length   [expr {abs($bx - $ax) + abs($by - $ay)}]
    set distance [expr {$step - $carry}]
    while {$distance < $length} {
      set f [expr {$distance / $length}]
      lappend points [list [expr {$ax + $f * ($bx - $ax)}] [expr {$ay + $f * ($by - $ay)}]]
      set distance [expr {$distance + $step}]
    }
    set carry [expr {$length - ($distance - $step)}]
  }
  return $points
}

# Repeaters of one trunk leg, each output kept as a tap point
proc tree_leg {name drive x0 y0 x1 y1 ymid} {
  set index 0
  foreach point [tree_path $x0 $y0 $x1 $y1 $ymid $::tree_step] {
    lassign $point x y
    set drive [tree_buffer tree_trunk_${name}_$index $x $y $::tree_master $drive]
    lappend ::tree_taps [list $drive $x $y]
    incr index
  }
  set drive [tree_buffer tree_trunk_${name}_$index $x1 $y1 $::tree_master $drive]
  lappend ::tree_taps [list $drive $x1 $y1]
  return $drive
}

proc tree_arrival {name {clock clk_core}} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  if {![dict exists $found $clock slow]} {
    return ""
  }
  return [expr {[dict get $found $clock slow] * 1e12}]
}

# Register clock pins below a net, through buffers and clock gates
proc tree_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "BUF*" $master]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match "ICG*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[[$inst getMaster] isBlock]} {
        continue
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      if {$next ne "NULL"} {
        lappend nets $next
      }
    }
  }
  return $pins
}

proc tree_mean {net {clock clk_core}} {
  set values {}
  foreach pin [tree_sinks $net] {
    set time [tree_arrival $pin $clock]
    if {$time ne ""} {
      lappend values $time
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Registers whose data pin the nets reach through logic alone
proc tree_fanout_registers {nets} {
  set seen      {}
  set registers {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set registers [$inst getName] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

# Registers that reach the nets through logic alone
proc tree_fanin_registers {nets} {
  set seen      {}
  set registers {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

# Port class of a clock net: input, output or ready when most of its registers
# take or drive a port, port when some do, else core
proc tree_net_class {net} {
  set counts {input 0 output 0 ready 0}
  set pins   [tree_sinks $net]
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[dict exists $::port_registers $name]} {
      dict incr counts [dict get $::port_registers $name]
    }
  }
  foreach class {input output ready} {
    if {2 * [dict get $counts $class] > [llength $pins]} {
      return $class
    }
  }
  if {[dict get $counts input] + [dict get $counts output] + [dict get $counts ready]} {
    return port
  }
  return core
}

proc tree_load_class {iterm} {
  set inst [$iterm getInst]
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    return [tree_net_class [[$inst findITerm GCLK] getNet]]
  }
  if {[dict exists $::port_registers [$inst getName]]} {
    return [dict get $::port_registers [$inst getName]]
  }
  return core
}

# Mean arrival that a branch of the class aims at
proc tree_aim {class target offset} {
  switch $class {
    input   { return [expr {$target + $offset - $::port_lead}] }
    ready   { return [expr {$target + $offset + $::ready_lag}] }
    core    { return $target }
    default { return [expr {$target + $offset}] }
  }
}

# Mean arrival at every register of the core clock, as the port budgets
# count it
proc tree_register_mean {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

# Delay buffers in front of one input, or taken out again when count is
# negative. Returns the change in buffers that was made.
proc tree_delay {iterm count} {
  set inst [$iterm getInst]
  lassign [tree_inst_xy $inst] x y
  set made 0
  while {$count < 0} {
    set net    [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match "tree_delay_*" [$driver getName]] || [llength [$net getITerms]] != 2} {
      return $made
    }
    set input [[$driver findITerm A] getNet]
    $iterm disconnect
    [$driver findITerm A] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $input
    incr count
    incr made -1
  }
  if {$count > 0} {
    set drive [$iterm getNet]
    $iterm disconnect
    for {set k 0} {$k < $count} {incr k} {
      set drive [tree_buffer tree_delay_$::tree_delays $x $y $::tree_delay_master $drive]
      incr ::tree_delays
      incr made
    }
    $iterm connect $drive
  }
  return $made
}

proc tree_timing {} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

if {![info exists ::tree_taps]} {

# ----------------------------------------------------------------------------
# Before the tree: trunk along the spine
# ----------------------------------------------------------------------------

source $::env(FLOW_LIBRARY)/clock_wires.tcl
source $::env(FLOW_LIBRARY)/placement_reach.tcl

set tree_master BUFx12_ASAP7_75t_L
set tree_step   80.0
set spine_low   [[[$block findInst u_tile4] getBBox] yMax]
set spine_high  [[[$block findInst u_tile0] getBBox] yMin]
set spine_y     [expr {0.5 * ($spine_low + $spine_high) / $dbu}]
set tree_taps   {}

# Port buffers
#
# Every clock port meets a buffer at its pin, ahead of the clock muxes
# (R31: clk_core drove its five muxes from the pin).
set port_buffers 0
foreach name {clk_core clk_reg scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 981 "No clock port $name."
  }
  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match "BUF*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x   [expr {[$box xCenter] / double($dbu)}]
  set y   [expr {[$box yCenter] / double($dbu) - 3.0}]
  foreach iterm $loads {
    $iterm disconnect
  }
  set buffered [tree_buffer tree_port_$name $x $y BUFx8_ASAP7_75t_L $net]
  foreach iterm $loads {
    $iterm connect $buffered
  }
  incr port_buffers
}
utl::info FLW 982 "Buffered $port_buffers clock ports."

# Column clocks and ring clocks off the tree
#
# The tree builder balances a tile pin as if it were a register and puts
# the macros on a tree of their own. Both come back after the tree, the
# tiles one tile insertion ahead of the registers.
set column_loads {}
for {set c 0} {$c < 4} {incr c} {
  set net [$block findNet "clk_column\\\[$c\\\]"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend column_loads [list $c $iterm]
      $iterm disconnect
    }
  }
}
set ring_write_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend ring_write_clocks [$inst findITerm wclk]
    [$inst findITerm wclk] disconnect
  }
}

# Port registers
#
# The NoC and scan ports' budgets count from the registers' mean arrival,
# so the registers behind them get taps of their own (R34: the input skid
# came 25 ps after the mean at SS and 60 at FF, and took 9,715 hold
# buffers). A register that both takes and drives a port counts as input.
#
# out_ready is the exception. It reaches the output stage's registers only
# through the load decision and the D-side multiplexers, so their hold is
# safe, while its setup budget is the tightest of the top (trial tree: the
# pin register, clocked ahead of the mean as an input class, missed by up to
# 157 ps). Its registers form the class ready, which aims ready_lag after
# the mean, within the port skew of 41.65 ps.
set port_inputs  {}
set port_ready   {}
set port_outputs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(in_|out_|scan_out)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] eq "out_ready"} {
    lappend port_ready [$bterm getNet]
  } elseif {[$bterm getIoType] eq "INPUT"} {
    lappend port_inputs [$bterm getNet]
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend port_outputs [$bterm getNet]
  }
}
set port_registers {}
foreach name [tree_fanin_registers $port_outputs] {
  dict set port_registers $name output
}
foreach name [tree_fanout_registers $port_ready] {
  dict set port_registers $name ready
}
foreach name [tree_fanout_registers $port_inputs] {
  dict set port_registers $name input
}
utl::info FLW 985 [format "Port registers: %d input, %d output, %d on out_ready." \
  [llength [lsearch -all [dict values $port_registers] input]] \
  [llength [lsearch -all [dict values $port_registers] output]] \
  [llength [lsearch -all [dict values $port_registers] ready]]]

# Loads by region and class
set top_net [$block findNet clk_top]
set regions {west {} east {} middle {}}
set classes {}
foreach iterm [$top_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [tree_iterm_xy $iterm] x y
  if {$x < 150.0} {
    dict lappend regions west $iterm
  } elseif {$x > 350.0} {
    dict lappend regions east $iterm
  } else {
    dict lappend regions middle $iterm
  }
  dict set classes $iterm [tree_load_class $iterm]
  $iterm disconnect
}

# Trunk from the multiplexer down to the spine
set mux [$block findInst u_clk_rst/u_top_mux/u_mux]
lassign [tree_inst_xy $mux] mux_x mux_y
set root_y   [expr {$mux_y - 3.0}]
set root     [tree_buffer tree_trunk_root $mux_x $root_y $tree_master $top_net]
set junction [tree_leg down $root $mux_x $root_y $mux_x $spine_y $spine_y]

# Arms to the dispatcher, the collector and the register port
#
# Every region has a tap at its centre, with its clock gates on it and its
# ungated registers behind one more buffer. That buffer is a branch root
# like a gate, so that the balancing can delay it alone. A region's input
# port loads hang on a tap of their own at their centre, fed ahead of the
# region's tap, and so do the other port loads among them (the column
# registers beside the input skid): they aim at the registers' mean rather
# than at the tree's target, the input ones ahead of it, and need the
# shorter path for that.
#
# The registers behind out_ready get a branch of their own in the same way
# (R39: sharing the east region's ungated branch, they came 25 ps ahead of
# the mean, although the class aims after it).
set port_reach 20.0
set clock_nets {}
dict for {region iterms} $regions {
  lassign [tree_centre $iterms] x y
  if {$region eq "middle"} {
    set tap [tree_leg $region $junction $mux_x $spine_y $x $y $y]
  } else {
    set tap [tree_leg $region $junction $mux_x $spine_y $x $spine_y $spine_y]
  }
  set feed [[[[$tap getFirstOutput] getInst] findITerm A] getNet]

  set groups {core {} input {} ready {}}
  set inputs {}
  foreach iterm $iterms {
    if {[dict get $classes $iterm] eq "input"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs]} {
    set xs [lmap iterm $inputs {lindex [tree_iterm_xy $iterm] 0}]
    set ys [lmap iterm $inputs {lindex [tree_iterm_xy $iterm] 1}]
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $port_reach}] [expr {[tcl::mathfunc::min {*}$ys] - $port_reach}] \
                  [expr {[tcl::mathfunc::max {*}$xs] + $port_reach}] [expr {[tcl::mathfunc::max {*}$ys] + $port_reach}]]
  }
  foreach iterm $iterms {
    set class [dict get $classes $iterm]
    lassign [tree_iterm_xy $iterm] lx ly
    if {$class eq "input" || ($class ne "core" && [llength $inputs]
        && $lx >= [lindex $box 0] && $ly >= [lindex $box 1] && $lx <= [lindex $box 2] && $ly <= [lindex $box 3])} {
      dict lappend groups input $iterm
    } elseif {$class eq "ready"} {
      dict lappend groups ready $iterm
    } else {
      dict lappend groups core $iterm
    }
  }

  dict for {group loads} $groups {
    if {![llength $loads]} {
      continue
    }
    set gated   {}
    set ungated {}
    foreach iterm $loads {
      if {[string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
        lappend gated $iterm
      } else {
        lappend ungated $iterm
      }
    }
    if {$group eq "core"} {
      set group_tap $tap
      set suffix    $region
    } elseif {[llength $gated]} {
      lassign [tree_centre $gated] x y
      set group_tap [tree_buffer tree_${group}_$region $x $y $tree_master $feed]
      set suffix    ${group}_$region
    } else {
      set group_tap ""
      set suffix    ${group}_$region
    }
    if {$group_tap ne ""} {
      lappend clock_nets [$group_tap getName]
    }
    foreach iterm $gated {
      $iterm connect $group_tap
    }
    # The ungated buffer is fed from the trunk ahead of the tap, since its
    # registers otherwise came one buffer after the gated ones (R31: up to
    # 871 ps against a target of 786).
    if {[llength $ungated]} {
      lassign [tree_centre $ungated] x y
      set net [tree_buffer tree_ungated_$suffix $x $y $tree_master $feed]
      foreach iterm $ungated {
        $iterm connect $net
      }
      lappend clock_nets [$net getName]
    }
  }
}

# Every gated net gets a tree only when it is listed.
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets clk_regs

set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list "BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L" \
  -clk_nets [join $clock_nets " "]]
utl::info FLW 977 "Built a trunk of [llength $tree_taps] buffers for [llength $clock_nets] clock nets."

} else {

# ----------------------------------------------------------------------------
# After the tree: tiles and ring write clocks
# ----------------------------------------------------------------------------

# The tiles lead the top's registers by the routed tile's mean insertion at
# SS. Each ring's read clock trails its tile's pin by 100 ps less than that,
# so the macro's data changes after the tile's input registers have taken
# the previous word, while the tile's read address still meets the macro's
# hold.
set tree_delay_master BUFx4_ASAP7_75t_L
set tree_delays       0
set tile_delay        365.0
set read_lag          265.0
set ring_lead         75.0
set delay_step        22.0
set port_lead         20.0
set ready_lag         20.0
set column_master     BUFx16f_ASAP7_75t_L
set column_step       90.0
set leaf_reach        40.0

# Leaf drivers at their loads
#
# The tree builder drops its leaf buffers on the points of its H-tree, and
# where the registers of a cluster lie apart from those points, the leaf
# wire ran up to 72 um (R34: 186 ps of clock slew at TT on the control
# registers of queues 3 and 7, against 60). A leaf buffer whose farthest
# load (a register or a clock gate) lies beyond leaf_reach moves to its
# loads' centre, and a clock gate that drives its registers itself gets a
# buffer there, sized for them.
set leaf_moves       0
set leaf_buffers     0
set leaf_sizes       0
set leaf_splits      0
set leaf_gate_master BUFx12_ASAP7_75t_L
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set kind   [[$driver getMaster] getName]
  if {![string match "BUF*" $kind] && ![string match "ICG*" $kind]} {
    continue
  }
  # The tree builder's dummy loads have no output net and go along.
  set loads   {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {([$master isSequential] || [string match "ICG*" [$master getName]]) && ![$master isBlock]} {
      lappend loads $iterm
      continue
    }
    set driven 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set driven 1
      }
    }
    if {$driven || [$master isBlock]} {
      set loads {}
      break
    }
    lappend dummies $inst
  }
  if {![llength $loads]} {
    continue
  }
  lassign [tree_centre $loads] x y
  lassign [tree_iterm_xy [$net getFirstOutput]] dx dy
  set reach 0.0
  foreach iterm $loads {
    lassign [tree_iterm_xy $iterm] lx ly
    set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
  }
  if {[string match "BUF*" $kind] && $reach > $leaf_reach} {
    foreach inst [list $driver {*}$dummies] {
      $inst setLocation [tree_um $x] [tree_um $y]
    }
    incr leaf_moves
  }

  # The tree builder sizes a leaf for registers, and a clock gate's setup
  # grows with its clock's slew (R40: 14 gates on a leaf at 110 ps took a
  # transport gate's check to -51.6 ps). A leaf with gates among its loads
  # gets the largest tree buffer.
  set gates 0
  foreach iterm $loads {
    if {[string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {[string match "BUF*" $kind] && $gates} {
    if {$kind ne $leaf_gate_master} {
      $driver swapMaster [[ord::get_db] findMaster $leaf_gate_master]
      incr leaf_sizes
    }

    # Gates spread along the spine stay slow behind one leaf however large
    # (R41 tree: 114 ps at a transport gate 30 ps of wire from its BUFx12
    # leaf, which drove 14 gates over 43.5 fF). Each group within
    # leaf_reach gets a leaf of its own, which the balancing then evens out.
    set clusters [tree_clusters $loads $leaf_reach]
    if {[llength $clusters] > 1} {
      foreach cluster $clusters {
        lassign [tree_centre $cluster] cluster_x cluster_y
        foreach iterm $cluster {
          $iterm disconnect
        }
        set leaf [tree_buffer tree_gate_leaf_$leaf_splits $cluster_x $cluster_y $leaf_gate_master $net]
        foreach iterm $cluster {
          $iterm connect $leaf
        }
        incr leaf_splits
      }
    }
  } elseif {[string match "ICG*" $kind] && ($reach > $leaf_reach || [llength $loads] > 16)} {
    set master [expr {[llength $loads] > 16 ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L"}]
    foreach iterm $loads {
      $iterm disconnect
    }
    set leaf [tree_buffer tree_leaf_$leaf_buffers $x $y $master $net]
    foreach iterm $loads {
      $iterm connect $leaf
    }
    incr leaf_buffers
  }
}
utl::info FLW 987 "Moved $leaf_moves leaf buffers to their loads, sized $leaf_sizes leaves of clock gates, split them into $leaf_splits leaves and buffered $leaf_buffers gated branches."

# Column clocks run on repeaters along the spine to a buffer at the centre
# of their two tiles and four read clocks. Each ring pair's read clock
# leaves that buffer through a buffer of its own beside the pair.
for {set c 0} {$c < 4} {incr c} {
  set net   [$block findNet "clk_column\\\[$c\\\]"]
  set loads {}
  foreach entry $column_loads {
    lassign $entry column iterm
    if {$column == $c} {
      lappend loads $iterm
    }
  }
  lassign [tree_centre $loads] x y
  set mux [$block findInst "u_clk_rst/gen_column_clock\\\[$c\\\].u_column_mux/u_mux"]
  lassign [tree_inst_xy $mux] mx my
  set drive $net
  set index 0
  foreach point [tree_path $mx $my $x $y $spine_y $column_step] {
    lassign $point px py
    set drive [tree_buffer tree_column_${c}_$index $px $py $column_master $drive]
    incr index
  }
  set drive [tree_buffer tree_column_$c $x $y $tree_master $drive]
  foreach t [list $c [expr {$c + 4}]] {
    set reads {}
    foreach iterm $loads {
      if {[string match "u_ring$t/*" [[$iterm getInst] getName]]} {
        lappend reads $iterm
      }
    }
    lassign [tree_centre $reads] rx ry
    set read [tree_buffer tree_read_clock_$t $rx [expr {$ry < $spine_y ? $spine_y - 7.0 : $spine_y + 7.0}] $tree_master $drive]
    foreach iterm $reads {
      $iterm connect $read
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $drive
    }
  }
}

# Each ring pair's write clock comes from the nearest trunk point through
# a buffer of its own, which the balancing delays to the lead.
for {set t 0} {$t < 8} {incr t} {
  set iterms {}
  foreach iterm $ring_write_clocks {
    if {[string match "u_ring$t/*" [[$iterm getInst] getName]]} {
      lappend iterms $iterm
    }
  }
  lassign [tree_centre $iterms] x y
  set best     ""
  set distance 1e9
  foreach tap $tree_taps {
    lassign $tap net tx ty
    set d [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$d < $distance} {
      set distance $d
      set best     $net
    }
  }
  set y [expr {$y < $spine_y ? $spine_y - 3.5 : $spine_y + 3.5}]
  set net [tree_buffer tree_write_clock_$t $x $y $tree_master $best]
  foreach iterm $iterms {
    $iterm connect $net
  }
}

detailed_placement
tree_timing

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Branch roots are the gates of the core clock and the ungated buffers.
set branches {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    if {[tree_arrival [$inst getName]/CLK] ne ""} {
      lappend branches [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
    }
  } elseif {[string match "tree_ungated_*" [$inst getName]]} {
    lappend branches [list [$inst findITerm A] [[$inst findITerm Y] getNet]]
  }
}
set branches [lmap branch $branches {list {*}$branch [tree_net_class [lindex $branch 1]]}]

# The first pass evens out the three regions at the head of their arms. The
# second sets the target once: the 90th percentile of the branch means, or
# the latest tile pin plus the tile's insertion if that is later, with the
# difference taken up by one delay at the trunk root. Every later pass brings
# each branch, column clock and ring clock to that same target. A target
# that is measured again in every pass rose by about 50 ps a pass, since
# the delayed branches moved the percentile that the next pass aimed at.
#
# Branches with port registers aim at the registers' mean instead, which
# the passes from the third on measure as an offset from the target. Input
# branches aim port_lead ahead of it, so that the input skid meets hold by
# its clock (the NoC inputs have no minimum delay outside) while staying
# within the 41.65 ps of port skew at every corner.
set target 0.0
set offset 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set means {}
  if {$pass == 0} {
    foreach region {west east middle} {
      set iterm [[$block findInst tree_trunk_${region}_0] findITerm A]
      lappend means [list $iterm [tree_mean [[[$iterm getInst] findITerm Y] getNet]] core]
    }
    set aim [tcl::mathfunc::max {*}[lmap entry $means {lindex $entry 1}]]
  } else {
    if {$pass >= 2} {
      set offset [expr {[tree_register_mean] - $target}]
    }
    foreach branch $branches {
      lassign $branch iterm net class
      set mean [tree_mean $net]
      if {$mean ne ""} {
        lappend means [list $iterm $mean $class]
      }
    }
    set sorted [lsort -real [lmap entry $means {lindex $entry 1}]]
    set aim [lindex $sorted [expr {[llength $sorted] * 9 / 10}]]
    utl::info FLW 979 [format "Balancing pass %d: branch means %.1f to %.1f ps, median %.1f, 90th percentile %.1f." \
      $pass [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]] $aim]
  }

  set latest 0.0
  set pins   {}
  for {set c 0} {$c < 4} {incr c} {
    set early [tree_arrival u_tile$c/clk]
    set late  [tree_arrival u_tile[expr {$c + 4}]/clk]
    set latest [expr {max($latest, $early, $late)}]
    lappend pins [expr {($early + $late) / 2.0}]
  }
  set writes {}
  set reads  {}
  for {set t 0} {$t < 8} {incr t} {
    lappend writes [tree_arrival u_ring$t/u_ram_low/u_macro/wclk]
    lappend reads  [expr {[tree_arrival u_ring$t/u_ram_low/u_macro/rclk] - [tree_arrival u_tile$t/clk]}]
  }

  # Passes 0 and 1 set the aim, later ones keep it
  set shift 0.0
  if {$pass <= 1} {
    set target $aim
    foreach entry $means {
      lassign $entry iterm mean class
      tree_delay $iterm [expr {round(([tree_aim $class $target $offset] - $mean) / $delay_step)}]
    }
    set common [expr {round(($latest + $tile_delay - $target) / $delay_step)}]
    set shift  [expr {[tree_delay [[$block findInst tree_trunk_root] findITerm A] $common] * $delay_step}]
    set target [expr {$target + $shift}]
  } else {
    foreach entry $means {
      lassign $entry iterm mean class
      tree_delay $iterm [expr {round(([tree_aim $class $target $offset] - $mean) / $delay_step)}]
    }
  }

  for {set c 0} {$c < 4} {incr c} {
    set count [expr {round(($target - $tile_delay - [lindex $pins $c]) / $delay_step)}]
    tree_delay [[$block findInst tree_column_$c] findITerm A] $count
  }
  for {set t 0} {$t < 8} {incr t} {
    set count [expr {round(($target - $ring_lead - [lindex $writes $t] - $shift) / $delay_step)}]
    tree_delay [[$block findInst tree_write_clock_$t] findITerm A] $count
    set count [expr {round(($read_lag - [lindex $reads $t]) / $delay_step)}]
    tree_delay [[$block findInst tree_read_clock_$t] findITerm A] $count
  }

  detailed_placement
  tree_timing
  utl::info FLW 978 [format "Balancing pass %d: target %.1f ps, register mean %+.1f ps from it, latest tile pin %.1f ps, %d delay buffers in all." \
    $pass $target $offset $latest $tree_delays]
}

# Register port clock
#
# In shift mode the register port's flops share scan_clk0 with the core's,
# and chains run from one to the other. Their own tree is about 600 ps
# shorter, which failed hold on 68 scan inputs in R31 (-617.9 ps), so the
# tree is delayed to the core's target behind one buffer at its root.
set regs_net  [$block findNet clk_regs]
set regs_mux  [[$regs_net getFirstOutput] getInst]
lassign [tree_inst_xy $regs_mux] x y
set regs_loads {}
foreach iterm [$regs_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend regs_loads $iterm
    $iterm disconnect
  }
}
set regs_root [tree_buffer tree_regs_root $x $y $tree_master $regs_net]
foreach iterm $regs_loads {
  $iterm connect $regs_root
}
tree_timing
set regs_mean [tree_mean $regs_root clk_reg]
if {$regs_mean eq ""} {
  utl::error FLW 983 "No clk_reg arrival below clk_regs."
}
set regs_start $regs_mean

# A chain of delay buffers at one spot is slower per buffer than the step,
# so the count is corrected from the arrivals (R34 scratch: 1,051 ps after
# one pass against 950).
for {set pass 0} {$pass < 4} {incr pass} {
  set count [expr {round(($target - $regs_mean) / $delay_step)}]
  if {$count == 0} {
    break
  }
  tree_delay [[$block findInst tree_regs_root] findITerm A] $count
  detailed_placement
  tree_timing
  set regs_mean [tree_mean $regs_root clk_reg]
}
utl::info FLW 984 [format "Register port clock: mean %.1f ps before, %.1f ps after, against %.1f ps." \
  $regs_start $regs_mean $target]

}

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------

if {[info exists tree_delay_master] && [info commands repair_timing_helper] ne ""} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  # The header's length bytes reach the skid's flops and the length check
  # on one net. The check needs the port's setup budget, so the repair
  # could not delay that net for the skid's hold and stopped there (R20:
  # RSZ-0064 at in_data[53], 124 hold buffers). The skid's loads of every
  # such net get a buffer of their own, which the repair can then delay.
  set split 0
  foreach bterm [$block getBTerms] {
    if {![string match "in_*" [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set nets [list [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    foreach net $nets {
      set skid  {}
      set other 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $port_registers [$inst getName]] && [[$inst getMaster] isSequential]} {
          lappend skid [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {![string match "BUF*" [[$inst getMaster] getName]]} {
          incr other
        }
      }
      if {[llength $skid] && $other} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins $skid \
          -buffer_name skid_split_$split -net_name skid_split_net_$split
        incr split
      }
    }
  }
  utl::info FLW 980 "Gave the skid's loads a buffer of their own on $split input nets."

  # Slew and capacitance first, with the limit of the constraints
  repair_design_helper

  # The NoC inputs' hold is repaired against a minimum delay outside of
  # -input_hold_margin rather than 0, for the routing's share (R34: the
  # skid's hold went from -10 ps after this repair to -63.6 ps at FF after
  # routing). With 50 ps, R47 ended at +30.7 ps of hold at FF on in_data
  # while its setup at SS missed by 26.5 ps behind the same buffers. The
  # constraints are read again afterwards, so that the written ones keep
  # the budget of the constraints.
  set input_hold_margin 30
  set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$input_hold_margin}] \
    [get_ports -filter "direction == input" in_*]

  # The input skid's hold takes a buffer or two on each of its 2,048 entry
  # bits, past the stock cap of 20% of the instances, at which the repair
  # stops with an error.
  # The ring macros' write pins lost about 17 ps of hold between this
  # repair and routing (R40: -6.9 ps after the tree, -23.7 ps at FF on
  # wdata_in after routing), so their write clocks carry that share as hold
  # uncertainty while the repair runs.
  set macro_hold_margin 25
  set write_clocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend write_clocks [sta::find_pin [$inst getName]/wclk]
    }
  }
  if {[llength $write_clocks] != 16} {
    utl::error FLW 937 "Found [llength $write_clocks] ring macro write clocks, not 16."
  }
  set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $write_clocks

  # The dispatcher's column registers, on the east and west arms, take their
  # words from the transport registers in the spine's middle, and lost about
  # 35 ps of hold between this repair and routing (R41b: -30.9 ps at FF at
  # 40 column_data_n registers after routing, 137 ps of clock skew). They
  # carry the same share as the ring clocks.
  set column_clocks {}
  foreach inst [$block getInsts] {
    if {[string match "u_dispatch/gen_tile*.column_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend column_clocks [sta::find_pin [$inst getName]/CLK]
    }
  }
  if {![llength $column_clocks]} {
    utl::error FLW 938 "Found no column registers in the dispatcher."
  }
  set_clock_uncertainty -hold [expr {8 + $macro_hold_margin}] $column_clocks
  utl::info FLW 939 "[llength $column_clocks] column registers repaired with $macro_hold_margin ps of hold margin."

  repair_timing_helper -max_buffer_percent 50
  unset_clock_uncertainty -hold $write_clocks
  unset_clock_uncertainty -hold $column_clocks

  # The setup repair rebuffers the out_ready tree, and each of its buffers
  # sits on the port's path to the output registers (R41b: a BUFx6f of
  # 42.2 ps between the pin buffer and a group's inverter, on the worst path
  # at -50.7 ps). Repair buffers between the pin buffer and the groups are
  # taken out again.
  set ready_extra {}
  set ready_start [$block findInst ready_pin]
  if {$ready_start eq "NULL"} {
    utl::error FLW 940 "No ready_pin buffer."
  }
  set nets [list [[$ready_start findITerm Y] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match "rebuffer*" [$inst getName]]} {
        continue
      }
      lappend ready_extra [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $ready_extra]} {
    remove_buffers {*}$ready_extra
  }
  utl::info FLW 941 "Took [llength $ready_extra] repair buffers out of the out_ready tree."

  tree_timing
  report_worst_slack -min
  repair_design_helper

  # Shift hold
  #
  # The flow's constraints are the functional ones, where the register
  # port's clock is asynchronous to the core's, so shift paths between the
  # two were never repaired (R41b shift at FF: -57.6 ps from
  # u_regs/cross_request into the request synchronizer). The shift
  # constraints cannot be read over the functional ones in one session, so
  # a session of its own lists the shift hold endpoints at FF, and each one
  # whose functional setup has room gets delay cells in front of it. With
  # the gated registers timed in that session, 3,484 endpoints of R46 lay
  # under 20 ps and 720 under 10, so the margin is 10 ps.
  set shift_hold_margin  10
  set shift_setup_room   150
  set shift_delay_master HB1xp67_ASAP7_75t_R
  set shift_delay_step   12
  set shift_delays       0
  set shift_odb          $::env(RESULTS_DIR)/4_shift_hold.odb
  set shift_list         $::env(RESULTS_DIR)/4_shift_hold.txt
  unset_dont_use [get_lib_cells */$shift_delay_master]
  for {set round 0} {$round < 3} {incr round} {
    write_db $shift_odb
    exec env SHIFT_HOLD_ODB=$shift_odb SHIFT_HOLD_LIST=$shift_list SHIFT_HOLD_MARGIN=$shift_hold_margin \
      $::env(OPENROAD_EXE) -no_init -threads 4 -exit $::env(BLOCK_DIR)/shift_hold.tcl \
      > $::env(LOG_DIR)/4_shift_hold_$round.log 2>@1
    set file [open $shift_list]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set inserted 0
    foreach line $lines {
      if {$line eq ""} {
        continue
      }
      lassign [split $line "\t"] inst_name pin_name slack
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 944 "Shift hold endpoint $inst_name/$pin_name is not in the database."
      }
      set iterm [$inst findITerm $pin_name]
      set pin   [sta::find_pin $inst_name/$pin_name]
      set room  [get_property $pin slack_max]
      if {[$iterm getNet] eq "NULL" || ![string is double -strict $room] || $room < $shift_setup_room} {
        continue
      }
      set count [expr {min(6, int(ceil(($shift_hold_margin - $slack) / $shift_delay_step)))}]
      for {set step 0} {$step < $count} {incr step} {
        insert_buffer -buffer_cell $shift_delay_master -net [[$iterm getNet] getName] -load_pins $pin \
          -buffer_name shift_delay_$shift_delays -net_name shift_delay_net_$shift_delays
        incr shift_delays
        incr inserted
      }
    }
    utl::info FLW 942 [format "Shift hold round %d: %d endpoints under %d ps at FF, %d delay cells." \
      $round [llength $lines] $shift_hold_margin $inserted]
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
  }
  file delete $shift_odb
  set_dont_use [get_lib_cells */$shift_delay_master]

  detailed_placement
  check_placement -verbose
  global_connect

  set holds 0
  foreach inst [$block getInsts] {
    if {[string match "hold*" [$inst getName]]} {
      incr holds
    }
  }
  utl::info FLW 986 "$holds hold buffers in the top."
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
}
