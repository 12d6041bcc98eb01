# ============================================================================
# config.mk
# Flow settings of the top with eight tiles
# ============================================================================

export DESIGN_NAME     = dcmp_top
export DESIGN_NICKNAME = dcmp_top

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export BLOCK_DIR = $(PROJECT_ROOT)/flow/dcmp_top

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The tile is a hardened block: its Liberty view stands for its module, so
# its own file stays out (slang would keep its genvars as parameters of the
# black box). Packages go first, as design.json may list only the modules
# that use them.
DESIGN_JSON          ?= $(PROJECT_ROOT)/design.json
RTL_LIST              = import glob,json,sys; files = json.load(open(sys.argv[1]))["files"]; \
                        print(" ".join([name for name in sorted(glob.glob("rtl/*_pkg.sv")) if name not in files] \
                                       + [name for name in files if name != "rtl/dcmp_tile.sv"]))
export VERILOG_FILES  = $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && python3 -c '$(RTL_LIST)' $(DESIGN_JSON)))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/dcmp_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# ----------------------------------------------------------------------------
# Hardened tile and ring macros
# ----------------------------------------------------------------------------

# Both stay black boxes in synthesis, since slang takes every cell of
# ADDITIONAL_LIBS as one. Up to placement the tile is timed by its slow view
# with ideal clocks, which stands for a tree balanced to the tile's own
# insertion delay. With its real insertion delay and the top's clocks still
# ideal, every tile output would look 400 ps late.
TILE_VIEWS             ?= $(PROJECT_ROOT)/build/views
RING_MACRO              = fakeregfile_128x64
export ADDITIONAL_LEFS  = $(FLOW_HOME)/platforms/asap7/lef/$(RING_MACRO).lef $(TILE_VIEWS)/dcmp_tile.lef
export ADDITIONAL_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(RING_MACRO).lib $(TILE_VIEWS)/ideal/dcmp_tile_slow.lib
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Channel between tiles at most, port margin on the west and east edges,
# and the keep-out around every tile and macro. Each port margin holds a
# port register and the logic that serves the whole bus there: the skid and
# the dispatcher's control in the west, the rotation and the output
# registers in the east. At 22 um the east end of the spine held them, and
# global routing overflowed there (R19 to R21).
export TOP_CHANNEL     = 10.0
export TOP_PORT_MARGIN = 40.0
export TOP_CORE_MARGIN = 1.08
export TOP_KEEP_OUT    = 1.08

export MACRO_ROWS_HALO_X = $(TOP_KEEP_OUT)
export MACRO_ROWS_HALO_Y = $(TOP_KEEP_OUT)
export MACRO_PLACE_HALO  = $(TOP_KEEP_OUT) $(TOP_KEEP_OUT)

export PRE_FLOORPLAN_TCL    = $(BLOCK_DIR)/floorplan.tcl
export FOOTPRINT_TCL        = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(BLOCK_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_DIR)/regions.tcl
export PDN_TCL              = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL         = $(FLOW_LIBRARY)/check_grid.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PIN_LAYERS        = M4 M6
export NORTH_PIN_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60

# Synthesis buffers every wide fanout by logic alone, so that a buffer of
# the collector's pop fed queues at both ends of the die (R27: 2,516 nets
# over 200 um, most of 11 loads, and the placement's buffering took over an
# hour). Its buffers are removed at the floorplan, and the buffering after
# global placement builds each tree by location.
export REMOVE_ABC_BUFFERS    = 1

# The timing-driven placer's trial buffering stops with RSZ-2008 (wire step
# options empty) on wide select nets: the output registers' read pointers
# (R19) and, with the queues at their tiles, the queues' read slots (R21).
# The fences and the repair after global placement do its work.
export GPL_TIMING_DRIVEN     = 0

# The routability mode's rounds of cell inflation and reverts to a snapshot
# ended in GPL-0305 (divergence) in two of the four global placements of
# the top's 29 fences: at a324db0 in dispatch_stage7 and at 93da2a4 in
# collect_stage4 with the unfenced area stuck at an overflow of 0.33 after
# 16 rounds. The fences set the density where it matters.
export GPL_ROUTABILITY_DRIVEN = 0

# Global placement leaves a few column registers over a tile, up to 60 um
# from a free site, beyond the detailed placer's default reach of 500 sites
# and 100 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 240}

export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export POST_RESIZE_TCL       = $(BLOCK_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place.tcl
export SCAN_CHAINS           = 32
export TILE_SCAN_CHAINS      = 4
