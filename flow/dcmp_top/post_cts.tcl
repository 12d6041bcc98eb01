# ============================================================================
# post_cts.tcl
# Early tap for the ring write clocks, then timing repair
# ============================================================================

source $::env(BLOCK_DIR)/column_bypass.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early tap
# ----------------------------------------------------------------------------

# The macros need about 50 ps of hold on their write pins. Each write clock
# joins a buffer of the top's register tree whose output arrives at least
# RING_CLOCK_LEAD ps before the registers' mean arrival at
# SS, so the writers' data comes that much after the macro's edge. A tap
# that comes earlier than that costs a picosecond for each 0.5 um of wire
# that a nearer one would need.
set lead   [expr {$::env(RING_CLOCK_LEAD) * 1e-12}]
set corner slow
set mean   [dict get [lindex [::clock_arrival::measure clk_core] 2] $corner]
set target [expr {$mean - $lead}]

set block [ord::get_db_block]
set taps  {}
set nets  [list [$block findNet clk_top]]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match "BUF*" [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set next   [$output getNet]
    if {$next eq "NULL"} {
      continue
    }
    lappend nets $next
    set vertex  [lindex [[sta::find_pin [$inst getName]/Y] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrival clk_core $corner]} {
      continue
    }
    set time [dict get $arrival clk_core $corner]
    if {$time <= $target} {
      lassign [$inst getLocation] x y
      lappend taps [list $next $x $y $time]
    }
  }
}
if {![llength $taps]} {
  utl::error FLW 971 "No tree buffer arrives [expr {$lead * 1e12}] ps before the mean of [expr {$mean * 1e12}] ps."
}

foreach entry $::ring_write_clocks {
  lassign $entry inst old_net
  set iterm [$inst findITerm wclk]
  set px [[$iterm getBBox] xCenter]
  set py [[$iterm getBBox] yCenter]
  set best {}
  set best_cost 1e12
  foreach tap $taps {
    lassign $tap net x y time
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double([$block getDbUnitsPerMicron])}]
    set cost     [expr {($target - $time) * 1e12 + 0.5 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list {*}$tap $distance]
    }
  }
  lassign $best net x y time distance
  $iterm connect $net
  utl::info FLW 972 [format "%s wclk on %s, %.1f ps, %.1f um away" [$inst getName] [$net getName] \
    [expr {$time * 1e12}] $distance]
}
utl::info FLW 973 [format "Registers' mean clock arrival at SS %.1f ps, tap target %.1f ps." \
  [expr {$mean * 1e12}] [expr {$target * 1e12}]]

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------

# The constraints are read again, so that the port budgets see the tree
# and the rings' new clock.
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement {*}$::env(LATE_PLACEMENT_ARGS)
check_placement -verbose
global_connect

report_clock_skew
report_worst_slack -max
report_worst_slack -min
