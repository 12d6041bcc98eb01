# ============================================================================
# place_repair.tcl
# Setup repair between global and detailed placement
# ============================================================================

# The stock flow repairs setup only after the clock tree. Repairing here,
# with ideal clocks, gives detailed placement the cells it must legalize and
# the tree a placement that already meets the period.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Repair buffers need their supply pins tied too.
global_connect
