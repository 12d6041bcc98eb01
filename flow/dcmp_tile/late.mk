# ============================================================================
# late.mk
# Flow settings of the decoder tile from the clock tree on
# ============================================================================
#
# The stages from the clock tree on read this file as their design
# configuration: the tile's own settings, then the shared late ones.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
include $(PROJECT_ROOT)/flow/late.mk
