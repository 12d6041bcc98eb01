# ============================================================================
# floorplan.tcl
# Scan swap and outline of the decoder tile
# ============================================================================

source $::env(FLOW_LIBRARY)/scan_swap.tcl
source $::env(FLOW_LIBRARY)/outline.tcl
