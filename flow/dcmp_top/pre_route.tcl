# ============================================================================
# pre_route.tcl
# Clock wires and placement reach before global routing
# ============================================================================

source $::env(FLOW_LIBRARY)/clock_wires.tcl
source $::env(FLOW_LIBRARY)/placement_reach.tcl
