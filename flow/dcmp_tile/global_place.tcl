# ============================================================================
# global_place.tcl
# Scan chains and supplies after global placement
# ============================================================================

source $::env(FLOW_LIBRARY)/scan_stitch.tcl

# Buffers that timing-driven placement inserts come without supply
# connections, and ORFS ties them only at routing.
global_connect
