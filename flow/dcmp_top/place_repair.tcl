# ============================================================================
# place_repair.tcl
# Setup and electrical repair of the placed top
# ============================================================================

source $::env(FLOW_LIBRARY)/place_repair.tcl

# The setup repair's clones and buffers come after the stock slew repair,
# and left 446 pins over the 320 ps limit at R34's sign-off (worst 605 ps
# at a clone of the header check). The limit is repaired again here.
repair_design_helper
global_connect
