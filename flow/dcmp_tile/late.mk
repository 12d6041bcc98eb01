# ============================================================================
# late.mk
# Flow settings of the decoder tile from the clock tree on
# ============================================================================
#
# The stages from the clock tree on read this file as their design
# configuration: the tile's own settings, then the shared late ones.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(PROJECT_ROOT)/flow/late.mk

# ----------------------------------------------------------------------------
# Tile overrides
# ----------------------------------------------------------------------------

# Setup at sign-off read about 6 ps worse than the flow's repair after
# routing, on the paths from the bank select to the lanes.
export SETUP_SLACK_MARGIN = 10

export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_route.tcl

# Leaf clusters at most 40 um across. With the raw buffer of ten words the
# placement fills 61.7% of the frozen outline, and the automatic clustering
# gave one of lane 0's loop-clock leaves registers 64 um from its buffer, at
# 66.7 ps of clock slew at TT against 60 (R35).
export CTS_CLUSTER_DIAMETER = 40
