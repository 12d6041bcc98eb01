# ============================================================================
# config.mk
# Flow settings of the hardened decoder tile
# ============================================================================

export DESIGN_NAME     = dcmp_tile
export DESIGN_NICKNAME = dcmp_tile

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export BLOCK_DIR = $(PROJECT_ROOT)/flow/dcmp_tile

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

# The design's own file list
DESIGN_JSON                   = $(PROJECT_ROOT)/designs/dcmp_tile.json
export VERILOG_FILES          = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export SDC_FILE               = $(PROJECT_ROOT)/constraints/dcmp_tile.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization of the scan netlist's cell area in the core, and die width over
# height. The outline hook turns both into DIE_AREA and CORE_AREA.
export FLOORPLAN_UTILIZATION = 58
export FLOORPLAN_ASPECT      = 1.2
export FLOORPLAN_MARGIN      = 1.08

# The outline frozen with the RTL, which the top's floorplan is built
# around. The byte feed's raw buffer of ten words came after it, so the
# scan netlist now fills more of the core than the utilization above.
export FLOORPLAN_DIE         = 123.768 103.140

export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL           = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL      = $(FLOW_LIBRARY)/check_grid.tcl

# Pins go in with the floorplan. As FOOTPRINT_TCL the pin script also keeps
# the placement stage from placing them a second time.
export FOOTPRINT_TCL     = $(BLOCK_DIR)/pins.tcl
export PIN_LAYERS        = M3 M5

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.66
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_LIBRARY)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIBRARY)/place_report.tcl
export SCAN_CHAINS           = 4
