# ============================================================================
# common.mk
# Flow settings shared by every hardened block
# ============================================================================

export PLATFORM     = asap7
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_LIBRARY := $(PROJECT_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Corner and cells
# ----------------------------------------------------------------------------

# The platform defaults to the fast corner, so synthesis and placement would
# size for FF. Every stage up to the clock tree runs at SS.
export CORNER       = WC
export ASAP7_USE_VT = RVT LVT

# dfflibmap reads one Liberty file, and the RVT one keeps every flop RVT.
export DFF_LIB_FILE = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Adders go through ABC's speed script rather than the kit's full-adder map,
# which is slower at this period. Modules keep their hierarchy, so cells keep
# their module's name in every report.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_ENABLE_PORT  = scan_en
export SCAN_IN_PORT      = scan_in
export SCAN_OUT_PORT     = scan_out
export SCAN_OUT_BUFFER   = BUFx2_ASAP7_75t_R
export SCAN_SKIP_PATTERN = *u_stage1*
