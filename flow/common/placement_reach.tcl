# ============================================================================
# placement_reach.tcl
# Detailed placement reach for the stock flow's own calls
# ============================================================================

# The clock tree and routing steps call detailed_placement without
# arguments, so its reach stays at 500 sites and 100 rows. Tree buffers
# dropped at their sinks' centroid over a tile or inside a fence need more:
# every call gets LATE_PLACEMENT_ARGS unless it gives its own reach.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args {*}$::env(LATE_PLACEMENT_ARGS)
    }
    ::stock_detailed_placement {*}$args
  }
}
