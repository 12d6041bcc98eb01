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
