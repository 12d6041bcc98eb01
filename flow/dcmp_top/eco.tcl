# ============================================================================
# eco.tcl
# Hold, slew and flavour repair of the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_input.odb eco_input.sdc
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Constraints with the tree built, as in the late stages
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# The final report's extraction of the routed database, for each corner.
# Extracting here would rewrite the database's wires.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_input.spef
}

proc eco_report {label} {
  set holds [llength [find_timing_paths -path_delay min -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max 0]]
  utl::info FLW 990 [format "%s: setup %.1f ps, hold %.1f ps at %d endpoints, %d slew and %d capacitance misses." \
    $label [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] $holds \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report "Before the ECO"

# Cells as routed, fillers aside
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    continue
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Filler and decap cells leave, so that new cells find sites beside their
# nets, and come back after the routing.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 993 "Removed $fillers filler and decap cells."

# Incremental global routing takes the wires of every net whose cells
# change, a flavour swap included (the swaps-only ECO of R40 left 1,129 nets
# unrouted). Only a round that adds buffers uses it.
if {$::env(ECO_BUFFERS)} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Setup by flavour
# ----------------------------------------------------------------------------

# Twins for the cells of the paths, all chosen before any cell is swapped:
# a slack read after a swap times the design again, which took over 20
# minutes a round on the top. The cells are collected before the first
# slack is read, since that read can free the path objects.
proc eco_twins {ends choose} {
  set insts {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && $inst ne ""} {
        dict set insts [$inst getName] $inst
      }
    }
  }
  set twins {}
  dict for {name inst} $insts {
    set twin [$choose $inst]
    if {$twin ne "NULL"} {
      dict set twins $name $twin
    }
  }
  return $twins
}

# Data cells of every path under the margin take their low-Vt twins, round
# by round. Registers, clock gates and clock buffers keep their flavour, and
# the flow uses no super-low Vt. A cell whose output has less hold slack
# than ECO_HOLD_ROOM keeps its flavour too, since the swap takes delay off
# its short paths (R41b: out_ready to u_collect/event_chunk_out at -30.9 ps
# at FF after the swaps).
proc eco_faster {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
    if {[$iterm isOutputSignal]} {
      set hold [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {[string is double -strict $hold] && $hold < $::env(ECO_HOLD_ROOM)} {
        return NULL
      }
    }
  }
  if {[string match "*_ASAP7_75t_R" $master]} {
    return [[ord::get_db] findMaster [string replace $master end end L]]
  }
  return NULL
}

for {set round 0} {$round < 20} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max $::env(ECO_SETUP_MARGIN)]
  set count 0
  set twins [eco_twins $ends eco_faster]
  dict for {name twin} $twins {
    [$block findInst $name] swapMaster $twin
    incr count
  }
  utl::info FLW 998 [format "Setup round %d: %d paths under the margin, %d cells swapped, worst %.1f ps." \
    $round [llength $ends] $count [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$count == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold by flavour
# ----------------------------------------------------------------------------

# Data cells on each path under the hold margin take their regular-Vt twins,
# which are slower at every corner, where their own setup slack leaves
# ECO_SETUP_ROOM. No wire changes, so this mends the hold that routing took
# without the buffers that the router could not place (R42: -31.2 ps at 268
# endpoints after routing).
proc eco_slower {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master] || ![string match "*_ASAP7_75t_L" $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return NULL
    }
    set setup [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {![string is double -strict $setup] || $setup < $::env(ECO_SETUP_ROOM)} {
      return NULL
    }
  }
  return [[ord::get_db] findMaster [string replace $master end end R]]
}

for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
              -slack_max $::env(ECO_HOLD_MARGIN)]
  set count 0
  set twins [eco_twins $ends eco_slower]
  dict for {name twin} $twins {
    [$block findInst $name] swapMaster $twin
    incr count
  }
  utl::info FLW 989 [format "Hold round %d: %d endpoints under the margin, %d cells swapped, hold %.1f ps, setup %.1f ps." \
    $round [llength $ends] $count [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$count == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and hold
# ----------------------------------------------------------------------------

# Without ECO_BUFFERS the round only swaps flavours, so that the routed
# wires stand as they are (R40: the router stopped at a pin without access
# in every ECO that added buffers).
if {$::env(ECO_BUFFERS)} {

  repair_design -verbose

  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10 -verbose

  # The repair leaves a few endpoints in every round (RSZ-0064). Each gets
  # delay cells of its own in front of its data pin, one a round. The
  # platform bars the delay cells from the flow's own repairs.
  unset_dont_use [get_lib_cells */$::env(ECO_DELAY_CELL)]
  set delays 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $ends]} {
      break
    }
    foreach end $ends {
      set pin  [lindex [[$end path] pins] 0]
      set name [get_full_name $pin]
      set cut  [string last / $name]
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -net [[$iterm getNet] getName] -load_pins $pin \
        -buffer_name eco_delay_$delays -net_name eco_delay_net_$delays
      incr delays
    }
    utl::info FLW 991 "Delay round $round: [llength $ends] endpoints under 0 ps, $delays delay cells in all."
  }

}

eco_report "After the repairs, new nets unextracted"

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------

# Only new and resized cells move: every other cell stays where it was
# routed, so that its wires stand.
#
# New cells keep a site clear on each side. Abutting the routed cells, they
# left a register's D pin with no access point, and the router stopped
# with DRT-1231 (R40's first ECO).
set locked {}
set padded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      continue
    }
  }
  if {[$inst getPlacementStatus] in {PLACED UNPLACED NONE SUGGESTED}} {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
utl::info FLW 995 "$padded new or resized cells placed with a site clear on each side."
detailed_placement {*}$::env(LATE_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets lose their wires: those of every new, resized or moved cell.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {[$inst getLocation] eq $location && [[$inst getMaster] getWidth] == $width} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 992 "$changed cells new, resized or moved, [dict size $touched] nets to route again."

global_connect
if {$::env(ECO_BUFFERS)} {
  global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# A pin without an access point (DRT-1231) can stop the router on a net
# that was not touched. That pin's net loses its wires too, and the router
# runs again. Taking the wires of every net of the pin's instance, the
# clock and scan enable among them, left 3,749 violations after 25 passes
# (R40's first ECO).
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
for {set attempt 0} {$changed} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt >= 2 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  utl::warn FLW 994 "Detailed routing stopped: $message"
  foreach name [regexp -all -inline {\S+/\S+} $message] {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [file tail $name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      utl::info FLW 996 "Routing [$net getName] again, at [$inst getName]/[file tail $name]."
    }
  }
  global_route -start_incremental
  global_route -end_incremental
}

orfs_write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

# Rerouted long nets can break the antenna rule again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  if {[catch {repair_antennas} message] || !$message} {
    break
  }
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
