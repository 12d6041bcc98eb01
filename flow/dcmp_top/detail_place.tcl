# ============================================================================
# detail_place.tcl
# Repair on the legal placement, then the placement report
# ============================================================================

# Setup is repaired once more on the legal placement, and the new cells are
# legalized in turn. Slew is repaired on both sides of it, since setup
# repair downsizes and removes buffers.
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_design
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
utl::info FLW 964 "Placement violations after repair [check_placement -verbose]."

# Repair buffers need their supply pins tied too.
global_connect

estimate_parasitics -placement
source $::env(FLOW_LIBRARY)/place_report.tcl
