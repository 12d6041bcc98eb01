# ============================================================================
# post_cts.tcl
# Timing repair once the clock tree is built
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which
# exists only once the tree is built: the constraints are sourced again with
# the tree marked as built, and the repair runs on them.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Repair buffers need their supply pins tied too.
global_connect

report_clock_skew
report_worst_slack -max
report_worst_slack -min
