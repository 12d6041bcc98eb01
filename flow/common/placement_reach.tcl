# ============================================================================
# placement_reach.tcl
# Detailed placement reach and fence members for the stock flow's calls
# ============================================================================

# The clock tree and routing steps call detailed_placement without
# arguments, so its reach stays at 500 sites and 100 rows. Tree buffers
# dropped at their sinks' centroid over a tile need more: every call gets
# LATE_PLACEMENT_ARGS unless it gives its own reach.
#
# Clock, repair and hold buffers join no fence, and the placer keeps a
# fence's sites for its members. Those dropped inside a fence were moved
# out, up to 100 um, by a search that took the placer over 20 minutes a
# call. Every call first makes each such buffer or inverter a member of the
# fence that it stands in. Logic cells keep their own assignment, since a
# few registers that the placer leaves inside a fence belong elsewhere.
proc ::fence_adopt {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes {
      lassign $box x_low y_low x_high y_high group
      if {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 958 "Fences took $adopted new cells that stand inside them."
}

if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args {*}$::env(LATE_PLACEMENT_ARGS)
    }
    ::fence_adopt
    ::stock_detailed_placement {*}$args
  }
}
