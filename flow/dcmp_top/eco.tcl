# ============================================================================
# eco.tcl
# Hold, slew, skew and flavour repair of the routed top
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
# Setup by size
# ----------------------------------------------------------------------------

# With buffers allowed, the buffers and inverters left on paths under the
# margin take the next drive strength, in rounds, and a round that leaves
# the worst slack lower is taken back (R46: a BUFx3 rebuffer took 37.6 ps
# at 49.7 ps of output slew on the worst out_ready path). A wider cell
# moves and its nets are routed again below.
if {$::env(ECO_BUFFERS)} {
  set ::eco_drives {
    BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
    INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13
  }
  proc eco_stronger {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_([RL])$} $master -> base kind flavour]} {
      return NULL
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        return NULL
      }
    }
    set index [lsearch $::eco_drives $base]
    set next  [lindex $::eco_drives [expr {$index + 1}]]
    if {$index < 0 || ![string match "${kind}x*" $next]} {
      return NULL
    }
    return [[ord::get_db] findMaster ${next}_ASAP7_75t_$flavour]
  }
  for {set round 0} {$round < 3} {incr round} {
    set ends   [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_SETUP_MARGIN)]
    set twins  [eco_twins $ends eco_stronger]
    set worst [sta::worst_slack_cmd max]
    set old    {}
    dict for {name twin} $twins {
      set inst [$block findInst $name]
      dict set old $name [$inst getMaster]
      $inst swapMaster $twin
    }
    set sized [sta::worst_slack_cmd max]
    if {$sized < $worst} {
      dict for {name master} $old {
        [$block findInst $name] swapMaster $master
      }
    }
    utl::info FLW 924 [format "Size round %d: %d buffers and inverters one drive up, worst %.1f ps to %.1f ps%s." \
      $round [dict size $twins] [expr {$worst * 1e12}] [expr {$sized * 1e12}] [expr {$sized < $worst ? ", taken back" : ""}]]
    if {![dict size $twins] || $sized <= $worst} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Clock branches by flavour
# ----------------------------------------------------------------------------

# A branch whose registers miss setup where they capture, or hold where they
# launch, comes later when delay buffers of its chain take their regular-Vt
# twins. ECO_SKEW_STEPS gives each corner's change per buffer, low for what
# a branch needs and high for its room (BUFx4 at the chains' load and slew).
# The move is as large as the setup where the registers launch allows, and
# as the hold where they capture allows at every pin, unless delay cells
# can mend that pin within its own setup slack. The wires stay as routed
# (R48: the out_ready pin registers missed setup by up to 37.7 ps with 20
# to 48 ps of hold at FF). The move's hold margin, ECO_SKEW_HOLD_MARGIN, is
# smaller than the delay cells' own, since the steps were measured on the
# routed top (R48: five buffers of one chain moved its registers by 35.4 ps
# early at SS and by 12.3 ps late at FF).
set list_odb $::env(RESULTS_DIR)/eco_list.odb
set list_dir $::env(RESULTS_DIR)/eco_list
file delete -force $list_dir
file mkdir $list_dir
write_db $list_odb
proc eco_list_command {script mode corner out pins} {
  return [list env ECO_LIST_ODB=$::env(RESULTS_DIR)/eco_list.odb ECO_LIST_SPEF=$::env(RESULTS_DIR)/eco_input.spef \
            ECO_LIST_MODE=$mode ECO_LIST_CORNER=$corner ECO_LIST_OUT=$out ECO_LIST_PINS=$pins \
            $::env(OPENROAD_EXE) -no_init -threads 1 -exit $::env(BLOCK_DIR)/$script]
}
proc eco_list_sessions {script sessions stem} {
  set commands {}
  foreach {mode corner} $sessions {
    set log $::env(LOG_DIR)/6_0_eco_${stem}_${mode}_$corner.log
    append commands "[join [eco_list_command $script $mode $corner $::env(RESULTS_DIR)/eco_list/${stem}_${mode}_$corner.txt {}]] > $log 2>&1 &\n"
    append commands "jobs=\"\$jobs \$!\"\n"
  }
  append commands "for job in \$jobs; do wait \$job || exit 1; done\n"
  exec sh -c $commands
}
eco_list_sessions eco_branches.tcl {func SS shift SS func FF} branches
eco_list_sessions eco_branches.tcl {func TT shift TT shift FF} branches

set ::skew_steps [dict create]
foreach {corner low high} $::env(ECO_SKEW_STEPS) {
  dict set ::skew_steps $corner [list $low $high]
}

# Delay cells for a pin's hold misses: the regular-Vt cell or the low-Vt one,
# whichever mends every corner's miss for less setup at SS, within the
# pin's setup slack. Returns the cell and the count, or nothing where
# neither fits.
set ::delay_cells [list $::env(ECO_DELAY_CELL) [dict create {*}$::env(ECO_DELAY_STEPS)] \
                        $::env(ECO_DELAY_CELL_FAST) [dict create {*}$::env(ECO_DELAY_STEPS_FAST)]]
proc eco_delay_choice {misses setup} {
  set best {}
  set cost 1e9
  foreach {cell steps} $::delay_cells {
    set count 0
    dict for {corner miss} $misses {
      set count [expr {max($count, int(ceil($miss / [dict get $steps $corner])))}]
    }
    set late [expr {$count * [dict get $steps late]}]
    if {$count <= 6 && $setup - $late >= $::env(ECO_DELAY_ROOM) && $late < $cost} {
      set best [list $cell $count]
      set cost $late
    }
  }
  return $best
}

set ::branches {}
set ::pin_slacks {}
foreach file [glob $list_dir/branches_*.txt] {
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "branch"} {
      lassign $fields kind mode corner root chain capture_setup capture_hold launch_setup launch_hold
      dict set ::branches $root chain [split $chain ,]
      dict set ::branches $root $mode/$corner [list $capture_setup $capture_hold $launch_setup $launch_hold]
    } else {
      lassign $fields kind mode corner root name setup hold
      dict set ::pin_slacks $root $name $mode/$corner [list $setup $hold]
    }
  }
  close $handle
}

# Delay buffers that a branch needs to swap, or 0 where it needs no move
proc eco_branch_need {root} {
  set need 0.0
  dict for {session slacks} [dict get $::branches $root] {
    if {$session eq "chain"} {
      continue
    }
    lassign $slacks capture_setup capture_hold launch_setup launch_hold
    set low [lindex [dict get $::skew_steps [file tail $session]] 0]
    set need [expr {max($need, ($::env(ECO_SETUP_MARGIN) - $capture_setup) / (0.95 * $low), \
                              ($::env(ECO_SKEW_HOLD_MARGIN) - $launch_hold) / (0.95 * $low))}]
  }
  return [expr {int(ceil($need))}]
}

# Whether a move of count buffers keeps every launch's setup and every
# capture's hold, the latter with delay cells where ECO_BUFFERS allows them
proc eco_branch_fits {root count} {
  dict for {session slacks} [dict get $::branches $root] {
    if {$session eq "chain"} {
      continue
    }
    set high [lindex [dict get $::skew_steps [file tail $session]] 1]
    if {[lindex $slacks 2] - 1.05 * $count * $high < $::env(ECO_SETUP_MARGIN)} {
      return 0
    }
  }
  if {![dict exists $::pin_slacks $root]} {
    return 1
  }
  set low_slow [lindex [dict get $::skew_steps SS] 0]
  dict for {name sessions} [dict get $::pin_slacks $root] {
    set misses {}
    set setup  1e6
    dict for {session slacks} $sessions {
      lassign $slacks pin_setup pin_hold
      set corner [file tail $session]
      set high   [lindex [dict get $::skew_steps $corner] 1]
      set miss   [expr {$::env(ECO_SKEW_HOLD_MARGIN) - ($pin_hold - 1.05 * $count * $high)}]
      if {$miss > 0 && (![dict exists $misses $corner] || [dict get $misses $corner] < $miss)} {
        dict set misses $corner $miss
      }
      if {$corner eq "SS"} {
        set setup [expr {min($setup, $pin_setup + 0.95 * $count * $low_slow)}]
      }
    }
    if {[dict size $misses] && (!$::env(ECO_BUFFERS) || ![llength [eco_delay_choice $misses $setup]])} {
      return 0
    }
  }
  return 1
}

set moved   0
set swapped 0
foreach root [lsort [dict keys $::branches]] {
  set want [eco_branch_need $root]
  if {$want <= 0} {
    continue
  }
  set chain [lmap name [dict get $::branches $root chain] {
    set inst [$block findInst $name]
    if {![string match "*_ASAP7_75t_L" [[$inst getMaster] getName]]} continue
    set inst
  }]
  set count [expr {min($want, [llength $chain])}]
  while {$count > 0 && ![eco_branch_fits $root $count]} {
    incr count -1
  }
  if {$count < $want} {
    utl::warn FLW 914 [format "Branch %s: %d delay buffers to swap, room for %d." $root $want $count]
  }
  foreach inst [lrange $chain 0 [expr {$count - 1}]] {
    $inst swapMaster [[ord::get_db] findMaster [string replace [[$inst getMaster] getName] end end R]]
    incr swapped
  }
  if {$count} {
    incr moved
  }
}
file delete $list_odb
utl::info FLW 915 [format "Clock branches: %d moved later by %d delay buffers, setup %.1f ps, hold %.1f ps." \
  $moved $swapped [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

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

  # Clock nets whose register pins see more than ECO_CLOCK_SLEW at the slow
  # corner get a stronger driver (R46: a BUFx8 on 33 fF of wire gave 121.6
  # ps at TT at register clock pins, against 60). Pins of buffers and
  # macros are not held to that limit, and a stronger driver moves every
  # arrival below it.
  set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set worst  0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match "ICG*" [$master getName]]} {
        continue
      }
      set slew [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$driver eq "NULL" || $worst <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    set size [lsearch $clock_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      utl::warn FLW 928 [format "Clock net %s: %.1f ps at a pin, driver %s not resized." \
        [$net getName] $worst [[$driver getMaster] getName]]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
    utl::info FLW 929 [format "Clock net %s: %.1f ps at a pin, driver %s now %s." [$net getName] $worst \
      [$driver getName] [lindex $clock_sizes [expr {$size + 1}]]]
    incr upsized
  }

  # Hold endpoints of both modes at every corner, each listed by a session
  # of its own as at sign-off, from the routed extraction. The slow
  # functional session runs last and reads the setup slack at every listed
  # pin.
  write_db $list_odb
  eco_list_sessions eco_list.tcl {func TT func FF shift SS shift TT shift FF} hold
  set pins {}
  foreach file [glob $list_dir/hold_*.txt] {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {$line ne ""} {
        dict set pins [join [lrange [split $line "\t"] 2 3] "\t"] 1
      }
    }
    close $handle
  }
  set handle [open $list_dir/pins.txt w]
  puts $handle [join [dict keys $pins] "\n"]
  close $handle
  exec {*}[eco_list_command eco_list.tcl func SS $list_dir/hold_func_SS.txt $list_dir/pins.txt] \
    > $::env(LOG_DIR)/6_0_eco_hold_func_SS.log 2>@1

  # Delay cells in front of each endpoint, enough for every corner's miss
  # plus the margin, of the flavour that costs the slow corner's setup least,
  # as far as that setup slack at the pin leaves room. Each cell takes about
  # its early delay from the hold miss and its late delay at SS from the
  # setup slack.
  set misses {}
  set rooms  {}
  foreach file [glob $list_dir/hold_*.txt] {
    set handle [open $file]
    foreach line [split [string trim [read $handle]] "\n"] {
      set fields [split $line "\t"]
      if {[lindex $fields 0] eq "room"} {
        dict set rooms [join [lrange $fields 1 2] "\t"] [lindex $fields 3]
        continue
      }
      lassign $fields mode corner inst_name pin_name slack
      set key  $inst_name\t$pin_name
      set miss [expr {$::env(ECO_HOLD_MARGIN) - $slack}]
      if {![dict exists $misses $key $corner] || [dict get $misses $key $corner] < $miss} {
        dict set misses $key $corner $miss
      }
    }
    close $handle
  }
  foreach {cell steps} $::delay_cells {
    unset_dont_use [get_lib_cells */$cell]
  }
  set delays  0
  set limited 0
  dict for {key corners} $misses {
    lassign [split $key "\t"] inst_name pin_name
    if {![dict exists $rooms $key]} {
      utl::error FLW 930 "No setup slack listed for $inst_name/$pin_name."
    }
    set room   [dict get $rooms $key]
    set choice [eco_delay_choice $corners $room]
    if {![llength $choice]} {
      lassign $::delay_cells cell steps
      set fit    [expr {max(0, min(6, int(floor(($room - $::env(ECO_DELAY_ROOM)) / [dict get $steps late]))))}]
      set choice [list $cell $fit]
      utl::warn FLW 997 "$inst_name/$pin_name: misses [join [dict values $corners] /] ps of hold, room for $fit delay cells ($room ps of setup)."
      incr limited
    }
    lassign $choice cell cells
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin   [sta::find_pin $inst_name/$pin_name]
    for {set step 0} {$step < $cells} {incr step} {
      insert_buffer -buffer_cell $cell -net [[$iterm getNet] getName] -load_pins $pin \
        -buffer_name eco_delay_$delays -net_name eco_delay_net_$delays
      incr delays
    }
  }
  file delete $list_odb
  utl::info FLW 991 "[dict size $misses] hold endpoints under $::env(ECO_HOLD_MARGIN) ps in some mode and corner, $delays delay cells, $limited short of setup room; $upsized clock drivers resized."

  # Slew and capacitance
  repair_design -verbose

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
