# ============================================================================
# late.mk
# Flow settings of the top from the clock tree on
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Macro views by corner
# ----------------------------------------------------------------------------

# The ring macro has one typical view, which stands at both corners under
# the derates of the constraints.
RING_LIB         = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(RING_MACRO).lib
SLOW_MACRO_LIBS  = $(RING_LIB) $(TILE_VIEWS)/dcmp_tile_slow.lib
FAST_MACRO_LIBS  = $(RING_LIB) $(TILE_VIEWS)/dcmp_tile_fast.lib
export ADDITIONAL_GDS = $(TILE_VIEWS)/dcmp_tile.gds

include $(PROJECT_ROOT)/flow/late.mk

# The stock steps erase DETAIL_PLACEMENT_ARGS from the clock tree on, so
# the hooks read the placement reach under a name of their own.
export LATE_PLACEMENT_ARGS = $(DETAIL_PLACEMENT_ARGS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One script serves both hooks: ahead of the tree it builds the top's trunk
# and names the nets that the tree builder may buffer, after it it clocks
# the tiles and the ring write clocks and balances the gated branches.
export PRE_CTS_TCL  = $(BLOCK_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock_tree.tcl

# ----------------------------------------------------------------------------
# Repair after the tree and at global routing
# ----------------------------------------------------------------------------

# With a copy of the core reset beside each unit the placement ends within
# 50 ps of the clock at ideal clocks (R29), so the repair after the tree
# works on every failing endpoint again (R24 repaired the worst 10% of a
# placement that missed by 220 ps). Global routing skips its own repair,
# which the ECO on the extracted database does in its place.
export TNS_END_PERCENT         = 100
export SKIP_INCREMENTAL_REPAIR = 1

# The repair after the tree cloned a clock branch's buffer (R41 tree:
# clone_1_tree_ungated_ready_east clocked u_collect/credit_return 480 ps
# ahead of its branch, -289.9 ps), so it clones no gates.
export SKIP_GATE_CLONING = 1

# Routing added up to 32% to the slew that the repair after the tree had
# left under the limit (R41b: 284 pins from 320 to 422 ps at SS, register
# outputs and gate inputs on long spine nets), so that repair aims 20% lower.
export SLEW_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_route.tcl

export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_rc.tcl
