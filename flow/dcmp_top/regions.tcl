# ============================================================================
# regions.tcl
# Fences for the port registers and the dispatcher's control
# ============================================================================

source $::env(BLOCK_DIR)/geometry.tcl

set block [ord::get_db_block]

# The input skid and the output registers sit at their pins. Left free,
# the placer pulls each bit towards the column that it serves, up to 400 um
# from its pin.
#
# The dispatcher's framing takes each beat from registered state of all
# eight tiles, and that state is kept in the west margin beside the skid and
# its head register. Only each tile's transport stage, its column,
# descriptor and capture registers, with their clock gates, go east.
#
# Each of the collector's queues stands under its tile's val_data pins,
# with its read multiplexer, so that only the popped word runs along the
# spine. The rotation and the skid behind the pin registers are kept in the
# east margin beside them: left free, the placer spread the rotation along
# the spine with the queues, and its wires cost 700 ps (R14). At the spine's
# east end, with or without the queues, global routing overflowed (R19,
# R21).
#
# Each margin is split in two columns: the input skid and head register,
# and the pin registers, at the pins and over the port band; the
# dispatcher's control, and the rotation with the output skid, towards the
# spine (the latter over the whole edge).
#
# The detailed placer keeps a fence's sites for its members, whatever its
# type. So the port fences leave a strip along the die edge for the port
# buffers: a fence over the whole margin left 300 output buffers beside the
# tiles more than 100 rows from a free site. Netlist names keep the
# backslash of escaped brackets.
set rows_low     [expr {$spine_low + $keep_out}]
set rows_high    [expr {$spine_high - $keep_out}]
set buffer_strip 3.24
set west_edge    [expr {$core_margin + $buffer_strip}]
set west_inner   [expr {$west_margin - $keep_out}]
set west_split   [snap_down [expr {0.5 * ($west_edge + $west_inner)}] $x_grid]
set east_inner   [expr {$die_width - $west_margin + $keep_out}]
set east_edge    [expr {$die_width - $core_margin - $buffer_strip}]
# The east margin's outer column holds only the pin register and the
# multiplexers on its D side, about 600 um2: the skid went to the inner
# column with the rotation, since its gates no longer wait for out_ready.
# That column spans the whole edge, not only the port band (R35: global
# routing overflowed in both columns, with 22,000 cells in 35 x 193 um,
# the inner one at 62% of its area).
set pin_column   9.0
set east_split   [snap_up [expr {$east_edge - $pin_column}] $x_grid]
set east_low     $core_margin
set east_high    [expr {$die_height - $core_margin}]

proc create_fence {block name boxes} {
  set region [odb::dbRegion_create $block fence_$name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x_low y_low x_high y_high
    odb::dbBox_create $region [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]
    set area [expr {$area + ($x_high - $x_low) * ($y_high - $y_low)}]
  }
  return [list [odb::dbGroup_create $region fence_$name] $area]
}

# ----------------------------------------------------------------------------
# Queue fences
# ----------------------------------------------------------------------------

# A queue's head multiplexer and pointer logic have no names of their own.
# They are the cone of logic fed by that queue's flops and its tile's pins,
# besides the reset. Rotation cells take head words of two queues, so they
# stay out.
#
# The collector's reset reaches it through inverters and buffers of its
# own, which belong to no queue. They stay outside every fence, or each
# queue's pointers would take their reset from the collector's fence at the
# east end (R21: -84 ps at tile 0's write pointer).
set queue_density 0.45
set queue_cells   {}
set queue_boxes   {}
set candidates    {}
foreach inst [$block getInsts] {
  if {[string match u_collect/* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    lappend candidates $inst
  }
}

proc input_sources {inst} {
  set sources {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend sources [$driver getInst]
    }
  }
  return $sources
}

# Registers outside the collector, and logic fed by them alone
set ::reset_memo [dict create]
proc is_reset {inst} {
  set name [$inst getName]
  if {[dict exists $::reset_memo $name]} {
    return [dict get $::reset_memo $name]
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set reset 0
  } elseif {[$master isSequential]} {
    set reset [expr {![string match u_collect/* $name]}]
  } else {
    set reset 1
    foreach source [input_sources $inst] {
      if {![is_reset $source]} {
        set reset 0
        break
      }
    }
  }
  dict set ::reset_memo $name $reset
  return $reset
}
set reset_cells [dict create]
foreach inst $candidates {
  if {[is_reset $inst]} {
    dict set reset_cells [$inst getName] $inst
  }
}

for {set tile 0} {$tile < 8} {incr tile} {
  set tile_inst [$block findInst u_tile$tile]
  set members   [dict create]
  foreach inst [$block getInsts] {
    if {[regexp [format {^u_collect/gen_queue\\?\[%d\\?\]\.} $tile] [$inst getName]] \
          && ![string match "*push_q*" [$inst getName]]} {
      dict set members [$inst getName] $inst
    }
  }
  # The push flag stays out, so that it can stand between the tile's
  # val_valid pin and the pop control in the middle of the spine.
  set seeds [dict size $members]
  set added 1
  while {$added} {
    set added 0
    foreach inst $candidates {
      if {[dict exists $members [$inst getName]] || [dict exists $reset_cells [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set inside 0
      set outside 0
      foreach source [input_sources $inst] {
        set name [$source getName]
        if {$source eq $tile_inst || [dict exists $members $name]} {
          set inside 1
        } elseif {[is_reset $source]} {
          continue
        } elseif {[string match u_collect/* $name] || ![[$source getMaster] isSequential]} {
          set outside 1
        }
      }
      if {$inside && !$outside} {
        dict set members [$inst getName] $inst
        set added 1
      }
    }
  }

  # Logic whose every load is in the queue, such as the read slots' next
  # state under pop, which comes from the collector's control (R23: -326 ps
  # at tile 4's read slot, with that logic in the east margin)
  set added 1
  while {$added} {
    set added 0
    foreach inst $candidates {
      if {[dict exists $members [$inst getName]] || [dict exists $reset_cells [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set loads 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            incr loads
            if {![dict exists $members [[$load getInst] getName]]} {
              set inside 0
            }
          }
        }
      }
      if {$loads && $inside} {
        dict set members [$inst getName] $inst
        set added 1
      }
    }
  }

  # Box under the val_data pins, from the spine's edge on the tile's side
  set pin_low  1e9
  set pin_high -1e9
  foreach iterm [$tile_inst getITerms] {
    if {[string match val_data* [[$iterm getMTerm] getName]]} {
      set box      [$iterm getBBox]
      set pin_low  [expr {min($pin_low, [ord::dbu_to_microns [$box xMin]])}]
      set pin_high [expr {max($pin_high, [ord::dbu_to_microns [$box xMax]])}]
    }
  }
  set area 0.0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area   [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set depth [snap_up [expr {$area / ($queue_density * ($pin_high - $pin_low))}] $y_grid]
  if {$tile < 4} {
    set box [list $pin_low [expr {$rows_high - $depth}] $pin_high $rows_high]
  } else {
    set box [list $pin_low $rows_low $pin_high [expr {$rows_low + $depth}]]
  }
  lappend queue_cells [dict values $members]
  lappend queue_boxes $box
  utl::info FLW 968 [format "Queue %d: %d flops and gates, %d cells of its logic, %.1f um deep." \
                       $tile $seeds [expr {[dict size $members] - $seeds}] $depth]
}

# The core reset's synchronizer stands in the middle of the spine, so that
# its output reaches the tiles' port registers and the top's reset copies at
# both ends of the die in one cycle. Left free, the reset register went to
# the east end (R19: -173 ps at the west gates).
set reset_x [expr {0.5 * $die_width}]
set reset_y [expr {0.5 * ($spine_low + $spine_high)}]

foreach cells $queue_cells box $queue_boxes tile {0 1 2 3 4 5 6 7} {
  lassign [create_fence $block queue$tile [list $box]] group area
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 957 [format "Fence queue%d: %d cells in %.0f um2." $tile [llength $cells] $area]
}

# ----------------------------------------------------------------------------
# Pipeline stages along the spine
# ----------------------------------------------------------------------------

# Each stage that splits a path across the die serves only near the middle
# of that path, so it gets a fence of its own there. Left to the placer, a
# register goes to the side with more pins. The fences stand in the spine's
# centre band, clear of the macro pairs, the north tiles' stages above its
# middle and the south tiles' below it.
set stage_density 0.30
set band_middle   [expr {0.5 * ($spine_low + $spine_high)}]

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area   [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

proc matching_cells {block pattern} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Box of a stage, centred on x, on the tile's side of the band's middle.
# Hooks are sourced inside a procedure, so the grid comes as arguments.
proc stage_box {cells x tile width density middle x_grid y_grid} {
  set height [snap_up [expr {[cell_area $cells] / ($density * $width)}] $y_grid]
  set x_low  [snap_down [expr {$x - 0.5 * $width}] $x_grid]
  if {$tile < 4} {
    set y_low [expr {$middle + 0.5 * $y_grid}]
  } else {
    set y_low [expr {$middle - 0.5 * $y_grid - $height}]
  }
  return [list $x_low $y_low [expr {$x_low + $width}] [expr {$y_low + $height}]]
}

# 20 um wide, about 9 um tall: at 14 um wide and 13.5 um tall, global
# placement of dispatch_stage7 diverged (GPL-0305) with its overflow stuck
# at 0.17 on R38's netlist, and had needed 823 iterations on the trial's.
set stage_width 20.0
for {set tile 0} {$tile < 8} {incr tile} {
  set tile_x [lindex [dict get $tile_places u_tile$tile] 0]

  # Dispatcher transport, midway from the west margin to the tile's ring
  lassign [dict get $macro_places "$tile low"] ring_x
  set cells [matching_cells $block [format {^u_dispatch/gen_tile\\?\[%d\\?\]\.(transport_|carry_|head_held|u_transport_gate|u_carry_gate)} $tile]]
  if {![llength $cells]} {
    utl::error FLW 976 "No transport stage of the dispatcher for tile $tile."
  }
  set box [stage_box $cells [expr {0.5 * ($west_margin + $ring_x)}] $tile $stage_width \
             $stage_density $band_middle $x_grid $y_grid]
  lassign [create_fence $block dispatch_stage$tile [list $box]] group area
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 977 [format "Fence dispatch_stage%d: %d cells at x %.1f um." $tile [llength $cells] [lindex $box 0]]

  # Collector transport, midway from the tile's queue to the east margin
  lassign [lindex $queue_boxes $tile] queue_low _ queue_high
  set cells [matching_cells $block [format {^u_collect/gen_carry\\?\[%d\\?\]\.} $tile]]
  if {![llength $cells]} {
    utl::error FLW 978 "No transport stage of the collector for tile $tile."
  }
  set box [stage_box $cells [expr {0.5 * (0.5 * ($queue_low + $queue_high) + $east_inner)}] $tile $stage_width \
             $stage_density $band_middle $x_grid $y_grid]
  lassign [create_fence $block collect_stage$tile [list $box]] group area
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 977 [format "Fence collect_stage%d: %d cells at x %.1f um." $tile [llength $cells] [lindex $box 0]]
}

# The collector's pop control stands beside the reset synchronizer in the
# middle of the spine, so that the queues' push flags reach it and its
# decision reaches every queue in half the die. Its logic has no names of
# its own: it is the cone fed only by the control's registers, the queues'
# push flags and the credit returned from the east edge. The push flags
# stay unfenced, so that each stands midway along its path (R35: the
# decision's last gates, left out, stood apart from it). The credit register
# takes out_ready within the port's budget, so it stands in the east margin
# with the collector's fence, and its long wire to the decision has the
# whole cycle (R41b tree: midway it took 150 ps of wire behind out_ready,
# -44.7 ps).
set control_seeds [matching_cells $block {^u_collect/(pop_decision|credit_count|control_rst_n|gen_fill)}]
if {![llength $control_seeds]} {
  utl::error FLW 979 "No pop control registers in the collector."
}
set control_members [dict create]
foreach inst $control_seeds {
  dict set control_members [$inst getName] $inst
}
set added 1
while {$added} {
  set added 0
  foreach inst $candidates {
    if {[dict exists $control_members [$inst getName]] || [dict exists $reset_cells [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set inside 0
    set outside 0
    foreach source [input_sources $inst] {
      set name [$source getName]
      if {[dict exists $control_members $name] || [regexp {^u_collect/(gen_queue\\?\[\d\\?\]\.push_q|credit_return)} $name]} {
        set inside 1
      } elseif {[is_reset $source]} {
        continue
      } else {
        set outside 1
      }
    }
    if {$inside && !$outside} {
      dict set control_members [$inst getName] $inst
      set added 1
    }
  }
}
set control_cells [dict values $control_members]
set control_width 12.0
set control_height [snap_up [expr {[cell_area $control_cells] / ($stage_density * $control_width)}] $y_grid]
set control_box [list [expr {$reset_x + 7.0}] [expr {$band_middle - 0.5 * $control_height}] \
                      [expr {$reset_x + 7.0 + $control_width}] [expr {$band_middle + 0.5 * $control_height}]]
lassign [create_fence $block pop_control [list $control_box]] group area
foreach inst $control_cells {
  $group addInst $inst
}
utl::info FLW 957 [format "Fence pop_control: %d cells in %.0f um2." [llength $control_cells] $area]

# Each tile's column reset copy and its status registers stand beside the
# tile's control pins, on the tile's side of the band. Left free, the placer
# pulled them to the dispatcher's control in the west margin, and the column
# and descriptor gates beside the tile then took their enables from there
# (R39 tree: -85.4 ps at tile 3's descriptor gate, through 500 um of wire).
# The box takes the free place nearest to the pins' centre.
proc box_free {block box} {
  lassign $box x_low y_low x_high y_high
  foreach region [$block getRegions] {
    foreach other [$region getBoundaries] {
      set o_low  [ord::dbu_to_microns [$other xMin]]
      set o_high [ord::dbu_to_microns [$other xMax]]
      set p_low  [ord::dbu_to_microns [$other yMin]]
      set p_high [ord::dbu_to_microns [$other yMax]]
      if {$x_low < $o_high && $o_low < $x_high && $y_low < $p_high && $p_low < $y_high} {
        return 0
      }
    }
  }
  return 1
}

for {set tile 0} {$tile < 8} {incr tile} {
  set cells [matching_cells $block [format {^u_dispatch/gen_tile\\?\[%d\\?\]\.(column_rst_n|rptr_column|done_column|error_column)} $tile]]
  if {![llength $cells]} {
    utl::error FLW 954 "No column reset or status registers of the dispatcher for tile $tile."
  }
  set tile_inst [$block findInst u_tile$tile]
  set pin_xs {}
  foreach iterm [$tile_inst getITerms] {
    if {[regexp {^(chk_|ring_rptr|sts_error)} [[$iterm getMTerm] getName]]} {
      lappend pin_xs [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
    }
  }
  set centre [expr {0.5 * ([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs])}]
  set placed 0
  for {set step 0} {$step < 200 && !$placed} {incr step} {
    foreach x [list [expr {$centre + $step}] [expr {$centre - $step}]] {
      set box [stage_box $cells $x $tile $stage_width $stage_density $band_middle $x_grid $y_grid]
      if {[box_free $block $box]} {
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    utl::error FLW 953 "No free place for the column registers of tile $tile."
  }
  lassign [create_fence $block column_status$tile [list $box]] group area
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 977 [format "Fence column_status%d: %d cells at x %.1f um." $tile [llength $cells] [lindex $box 0]]
}

# Register port
#
# The register port stands in the channel above the spine's middle, under
# its pins on the north edge, with its event registers beside the counters
# that they feed. Left free, the placer put the event registers midway to
# their sources in the margins, 186 um from the counters' increment logic
# (R40: -135.1 ps from u_regs/dropped_q). The long wires then run between
# registers alone. The tiles' done and error flags stay free: they feed
# only slot flags, and fenced here they took the dispatcher's buffer chain
# to the west margin on the way (R41 tree: -61.7 ps at done_q).
set regs_density 0.40
set regs_cells   {}
foreach inst [matching_cells $block {^u_regs/}] {
  if {![regexp {^u_regs/(done|error)_q} [$inst getName]]} {
    lappend regs_cells $inst
  }
}
if {![llength $regs_cells]} {
  utl::error FLW 938 "No register port cells."
}
set regs_column  [expr {int(floor(0.5 * $die_width / $column_pitch - $west_margin / $column_pitch))}]
set regs_west    [expr {[lindex [dict get $tile_places u_tile$regs_column] 0] + $tile_width + $keep_out}]
set regs_east    [expr {[lindex [dict get $tile_places u_tile[expr {$regs_column + 1}]] 0] - $keep_out}]
set regs_low     [expr {$spine_high + $keep_out}]
set regs_height  [snap_up [expr {[cell_area $regs_cells] / ($regs_density * ($regs_east - $regs_west))}] $y_grid]
set regs_box     [list $regs_west $regs_low $regs_east [expr {$regs_low + $regs_height}]]
if {$regs_west > 0.5 * $die_width || $regs_east < 0.5 * $die_width || ![box_free $block $regs_box]} {
  utl::error FLW 939 [format "The register port's box at x %.1f to %.1f um is not free." $regs_west $regs_east]
}
lassign [create_fence $block registers [list $regs_box]] group area
foreach inst $regs_cells {
  $group addInst $inst
}
utl::info FLW 957 [format "Fence registers: %d cells in %.0f um2." [llength $regs_cells] $area]

# The logic in front of each tile's column, descriptor and status registers
# and gates stays out of the dispatcher's fence as well. It is the
# dispatcher's logic whose every load is one of those cells, the register
# port or more of that logic (R40 placement: the column reset's inverter and
# the gates' enables stood in the west margin, 400 um from their loads; R41
# tree: the status flags' inverters to the register port stood there too,
# and their wires ran 400 ps through the margin, -52.0 ps at error_q).
set column_pattern {^u_dispatch/gen_tile\\?\[\d+\\?\]\.(column_|descriptor_|rptr_column|done_column|error_column|u_column_gate|u_descriptor_gate)}
set column_cone [dict create]
set dispatch_logic {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[regexp $column_pattern $inst_name]} {
    dict set column_cone $inst_name 1
  } elseif {[string match u_dispatch/* $inst_name] && ![[$inst getMaster] isSequential]} {
    lappend dispatch_logic $inst
  }
}
set seeds [dict size $column_cone]
set added 1
while {$added} {
  set added 0
  foreach inst $dispatch_logic {
    if {[dict exists $column_cone [$inst getName]]} {
      continue
    }
    set loads  0
    set inside 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          set load_name [[$load getInst] getName]
          if {![dict exists $column_cone $load_name] && ![string match u_regs/* $load_name]} {
            set inside 0
          }
        }
      }
    }
    if {$loads && $inside} {
      dict set column_cone [$inst getName] 1
      set added 1
    }
  }
}
utl::info FLW 952 [format "Column cells left out of the dispatcher's fence: %d named, %d of their logic." \
  $seeds [expr {[dict size $column_cone] - $seeds}]]

set fences [list \
  reset [list [list [expr {$reset_x - 6.0}] [expr {$reset_y - 3.0}] [expr {$reset_x + 6.0}] [expr {$reset_y + 3.0}]]] \
       {^u_clk_rst/u_core_sync/} {} \
  west [list [list $west_edge $port_band_low $west_split $port_band_high]] \
       {^u_dispatch/(gen_entry\\?\[\d+\\?\]\.|gen_head\\?\[\d+\\?\]\.|in_ready\$)} {} \
  east [list [list $east_split $port_band_low $east_edge $port_band_high]] \
       {^u_collect/(gen_pin\\?\[\d+\\?\]\.|out_(valid|first|last))} {} \
  collect [list [list $east_inner $east_low $east_split $east_high]] \
       {^u_collect/} \
       {gen_pin\\?\[\d+\\?\]\.|out_(valid|first|last)|gen_queue|relay_pop} \
  dispatch [list [list $west_split $port_band_low $west_inner $port_band_high]] \
       {^u_dispatch/} \
       {gen_entry|gen_head|in_ready\$|gen_tile\\?\[\d+\\?\]\.(column_|descriptor_|rptr_column|done_column|error_column|u_column_gate|u_descriptor_gate)}]

foreach {name boxes pattern exception} $fences {
  lassign [create_fence $block $name $boxes] group area
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getGroup] ne "NULL" || [dict exists $reset_cells $inst_name]} {
      continue
    }
    if {$name eq "dispatch" && [dict exists $column_cone $inst_name]} {
      continue
    }
    if {[regexp $pattern $inst_name] && ($exception eq "" || ![regexp $exception $inst_name])} {
      $group addInst $inst
      incr members
    }
  }

  # The input skid's head multiplexer stands with the skid, so that only
  # the selected word enters the spine. It has no names of its own: it is
  # the dispatcher's logic that the skid's data flops drive.
  if {$name eq "west"} {
    foreach inst [$group getInsts] {
      if {![string match "*gen_slice*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && [$cell getGroup] eq "NULL" && ![[$cell getMaster] isSequential] \
                && [string match "u_dispatch/*" [$cell getName]]} {
            $group addInst $cell
            incr members
          }
        }
      }
    }
  }

  # The output multiplexers have no names of their own: they are the
  # drivers of the output ports.
  if {$name eq "east"} {
    foreach bterm [$block getBTerms] {
      if {![string match "out_*" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set driver [[$bterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[$inst getGroup] eq "NULL" && [string match "u_collect/*" [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    # The multiplexer on each pin register flop's D side stands beside it.
    foreach inst [$group getInsts] {
      if {![string match "*gen_pin*" [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set data [$inst findITerm D]
      if {$data eq "NULL" || [$data getNet] eq "NULL" || [[$data getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      set cell [[[$data getNet] getFirstOutput] getInst]
      if {[$cell getGroup] eq "NULL" && ![[$cell getMaster] isSequential] \
            && [string match "u_collect/*" [$cell getName]]} {
        $group addInst $cell
        incr members
      }
    }
  }
  if {!$members} {
    utl::error FLW 956 "The $name fence has no members."
  }
  utl::info FLW 957 [format "Fence %s: %d cells in %.0f um2." $name $members $area]
}
