# ============================================================================
# global_place.tcl
# Scan segments and supplies after global placement
# ============================================================================

source $::env(BLOCK_DIR)/scan_stitch.tcl

# Buffers that timing-driven placement inserts come without supply
# connections, and ORFS ties them only at routing.
global_connect
