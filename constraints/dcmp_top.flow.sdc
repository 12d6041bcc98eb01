# ============================================================================
# dcmp_top.flow.sdc
# Implementation constraints of the decompressor top
# ============================================================================

# The functional constraints with scan_en left free: the scan paths are then
# timed at the functional clock, and hold repair covers the shift paths too.
# ORFS reads a copy of this file, so the functional one is found from the
# project root that the flow settings export.
source $::env(PROJECT_ROOT)/constraints/dcmp_top.func.sdc
unset_case_analysis [get_ports scan_en]

# Both sign-off modes hold scan_en by case analysis, so the paths from it to
# the 12,000 SE pins are never timed there. Timed here at the core clock,
# they would only pull setup repair away from the logic; its tree is
# buffered for slew and load alone.
set_false_path -from [get_ports scan_en]

# The scan inputs feed only the tiles' first scan flops, which take them
# with scan_en high, in shift mode at 100 MHz. Their setup at the core clock
# is never exercised, and their hold stays timed for shift.
set_false_path -setup -from [get_ports {scan_in[*]}]
