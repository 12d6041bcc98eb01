# ============================================================================
# eco.tcl
# Threshold-voltage swaps on a routed database
# ============================================================================

# Every change keeps the cell's footprint and pins, so the routing stands
# and only the GDS is written again. A new or resized cell would need a
# detailed route, which here takes up the whole die again (685,145
# violations in its first pass on the tile, stopped).
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set block [ord::get_db_block]

# Constraints with the tree built, as in the late stages
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The final report's extraction of the routed database, for both corners.
# Extracting here would rewrite the database's wires (14 lost on the tile).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_input.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Masters before the swaps
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# A regular-Vt driver whose load pins see more than the limit takes its
# low-Vt twin.
set limit $::env(ECO_SLEW_LIMIT)
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "*_ASAP7_75t_R" $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins [$load getName]] slew_max])}]
      }
    }
    if {$worst > $limit} {
      set twin [[ord::get_db] findMaster [string replace $master end end L]]
      if {$twin ne "NULL"} {
        utl::info FLW 992 "[$inst getName] $master to [$twin getName], slew [format %.1f $worst] ps"
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
}
utl::info FLW 993 "Slew: $swapped drivers swapped."

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The resizer's own swaps stop in its parasitics state (EST-0104) on an
# extracted database, so the data cells of every path under the margin
# take their low-Vt twins here, round by round. Registers, clock gates and
# clock buffers keep their flavour, and the flow uses no super-low Vt.
proc eco_faster {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  if {[string match "*_ASAP7_75t_R" $master]} {
    return [[ord::get_db] findMaster [string replace $master end end L]]
  }
  return NULL
}

set vt_swaps 0
for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $::env(ECO_SETUP_MARGIN)]
  set count 0
  set swapped_now {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [dict exists $swapped_now [$inst getName]]} {
        continue
      }
      set twin [eco_faster $inst]
      if {$twin ne "NULL"} {
        dict set swapped_now [$inst getName] 1
        $inst swapMaster $twin
        incr count
      }
    }
  }
  incr vt_swaps $count
  utl::info FLW 998 [format "Setup round %d: %d paths under the margin, %d cells swapped, worst %.1f ps." \
    $round [llength $ends] $count [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$count == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Capture clock
# ----------------------------------------------------------------------------

# A path still under zero after the swaps has no data cell left to speed up.
# The buffers of its capture register's clock branch, from the leaf up, take
# their regular-Vt twin, which delays that register's edge. A swap stays only
# where the worst setup slack rises and the worst hold slack of both corners
# does not fall; otherwise it is undone. Clock gates keep their flavour.
# The path is read before the next slack query, which frees it.
proc eco_clock_buffers {end} {
  set buffers {}
  foreach pin [[$end target_clk_path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[lsearch -exact $buffers $inst] >= 0} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [string match "*_ASAP7_75t_L" $master]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

set clock_swaps 0
while {[sta::worst_slack_cmd max] < 0 && $clock_swaps < 16} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  set buffers [eco_clock_buffers $end]
  set kept 0
  foreach inst $buffers {
    set master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [string replace [$master getName] end end R]]
    set new_setup [sta::worst_slack_cmd max]
    set new_hold [sta::worst_slack_cmd min]
    if {$new_setup > $setup && $new_hold >= $hold} {
      utl::info FLW 989 [format "%s %s to regular Vt: setup %.1f to %.1f ps, hold %.1f to %.1f ps." \
        [$inst getName] [$master getName] [expr {$setup * 1e12}] [expr {$new_setup * 1e12}] \
        [expr {$hold * 1e12}] [expr {$new_hold * 1e12}]]
      incr clock_swaps
      set kept 1
      break
    }
    $inst swapMaster $master
  }
  if {!$kept} {
    break
  }
}
utl::info FLW 988 "Capture clock: $clock_swaps buffers swapped."

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Every change must be a swap between flavours of one cell.
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 994 "The ECO added $name."
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old ""] ne [regsub {_ASAP7_75t_[A-Z]+$} $new ""]} {
      utl::error FLW 995 "The ECO resized $name from $old to $new."
    }
    incr swaps
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 996 "The ECO removed cells."
}
utl::info FLW 997 "$swaps cells changed flavour."

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
