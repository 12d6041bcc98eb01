# ============================================================================
# late.mk
# Settings of every block from the clock tree on
# ============================================================================
#
# The block's config.mk includes this file only for the stages from the
# clock tree on (FLOW_LATE=1), so that changing it redoes those stages and
# leaves synthesis, floorplan and placement alone.

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The tree, the repairs and routing see SS for setup and FF for hold at
# once. Macros add their views to both lists in their block's late.mk.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# Hold inside a block reads 4 to 6 ps worse in flat timing than alone.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; the tree is built on M5
# and above, at 19 ohm/um.
export PRE_CTS_TCL            = $(FLOW_LIBRARY)/clock_wires.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# The stock repair after the tree runs before the port budgets follow the
# tree. The hook sources the constraints again with the tree built and
# repairs then. It finds them by a name of its own, since SDC_FILE is unset
# by then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_LIBRARY)/post_cts.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIBRARY)/clock_wires.tcl
export SKIP_REPORT_METRICS  = 1
