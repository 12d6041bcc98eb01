# ============================================================================
# dcmp_tile.flow.sdc
# Implementation constraints of the decoder tile
# ============================================================================

# The functional constraints, found from the project root that the flow
# exports, since ORFS reads a copy of this file.
source $::env(PROJECT_ROOT)/constraints/dcmp_tile.func.sdc

# scan_en is left free, so that the scan paths are timed at the functional
# clock and hold repair covers the shift paths too.
unset_case_analysis [get_ports scan_en]

# scan_en never switches in a timed mode: both sign-off modes hold it by
# case analysis, and the tester changes it only while the scan clock runs at
# 10 ns. Its paths are bounded to that period, so its tree to every flop is
# built for slew and load and draws no repair from the functional paths.
set_max_delay 10000 -from [get_ports scan_en]
