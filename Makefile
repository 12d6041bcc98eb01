# ============================================================================
# Makefile
# Physical flow entry points of the Jishui-DCMP blocks
# ============================================================================

SHELL   := /bin/bash
.SHELLFLAGS := -o pipefail -c
THREADS ?= 8
BUILD   ?= build/flow

# The platform's list is replaced on the command line, since its config.mk
# sets DONT_USE_CELLS outright. DFFHQx4 has no scan twin, and flops stay RVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFLQ* DFFHQx4* \
            DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL

SETTINGS = threads=$(THREADS) dont_use=$(DONT_USE) flow=$(FLOW_HOME)

# The top has a thread count of its own. Detailed routing takes most of the
# time at both levels, and results repeat exactly only at the same count.
TOP_THREADS  ?= 12
TOP_SETTINGS  = threads=$(TOP_THREADS) dont_use=$(DONT_USE) flow=$(FLOW_HOME)

# ORFS for block $(1) in work area $(2)
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(2) \
         NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(DONT_USE)'

# Copy when the content differs
publish = cmp -s $(1) $(2) || cp $(1) $(2)

.PHONY: all
all: tile-place

# ----------------------------------------------------------------------------
# Stages of one block: $(1) target prefix, $(2) block, $(3) work area
# ----------------------------------------------------------------------------

define block_stages

$(1)_RESULTS := $(3)/results/asap7/$(2)/base
$(1)_CONFIG  := flow/$(2)/config.mk flow/common.mk
$(1)_RTL     := $$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(2).json)
$(1)_SDC     := $$(wildcard constraints/$(2).*.sdc)
$(1)_HOOKS   := $$(wildcard flow/$(2)/*.tcl) $$(shell grep -ohE 'FLOW_LIBRARY[^/]*/\w+\.tcl' flow/$(2)/config.mk flow/$(2)/*.tcl | sed 's|.*/|flow/common/|' | sort -u)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-global-place $(1)-ci-checks
$(1)-synth:
	flow/stage.sh $(3)/yosys.stamp "$$(SETTINGS)" \
	  --in designs/$(2).json $$($(1)_RTL) $$($(1)_CONFIG) \
	  --out $$($(1)_RESULTS)/1_2_yosys.v \
	  -- $$(call orfs,$(2),$(3)) do-yosys-canonicalize do-yosys
	@$$(call publish,$$($(1)_RESULTS)/1_2_yosys.v,$(3)/synth.v)
	@$$(call publish,constraints/$(2).flow.sdc,$$($(1)_RESULTS)/1_2_yosys.sdc)
	flow/stage.sh $(3)/synth.stamp "$$(SETTINGS)" \
	  --in $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_SDC) $$($(1)_CONFIG) \
	  --out $$($(1)_RESULTS)/1_synth.odb $$($(1)_RESULTS)/1_synth.sdc \
	  -- $$(call orfs,$(2),$(3)) do-1_synth

$(1)-floorplan: $(1)-synth
	flow/stage.sh $(3)/floorplan.stamp "$$(SETTINGS)" \
	  --in $$($(1)_RESULTS)/1_synth.odb $$($(1)_RESULTS)/1_synth.sdc $$($(1)_CONFIG) \
	       $$($(1)_HOOKS) \
	  --out $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc \
	  -- $$(call orfs,$(2),$(3)) do-floorplan
	@$$(call publish,$$($(1)_RESULTS)/2_floorplan.odb,$(3)/floorplan.odb)

$(1)-place: $(1)-floorplan
	flow/stage.sh $(3)/place.stamp "$$(SETTINGS)" \
	  --in $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_CONFIG) \
	       $$($(1)_HOOKS) \
	  --out $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $$($(1)_RESULTS)/3_place.def \
	  -- $$(call orfs,$(2),$(3)) do-place
	@$$(call publish,$$($(1)_RESULTS)/3_place.odb,$(3)/placed.odb)
	@$$(call publish,$$($(1)_RESULTS)/3_place.def,$(3)/placed.def)

$(1)-global-place: $(1)-floorplan
	flow/stage.sh $(3)/global_place.stamp "$$(SETTINGS)" \
	  --in $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc $$($(1)_CONFIG) \
	       $$($(1)_HOOKS) \
	  --out $$($(1)_RESULTS)/3_3_place_gp.odb \
	  -- $$(call orfs,$(2),$(3)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Sign-off modes and the flow's own constraints on the global placement
$(1)-ci-checks: $(1)-place
	for sdc in $$($(1)_SDC); do \
	  $$(call orfs,$(2),$(3)) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=ci_$$$$(basename $$$$sdc .sdc) \
	    CHECK_ODB=$(CURDIR)/$$($(1)_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/$$$$sdc || exit 1; \
	done

endef

$(eval $(call block_stages,tile,dcmp_tile,$(BUILD)/dcmp_tile))

# ----------------------------------------------------------------------------
# Tile from the clock tree to GDS
# ----------------------------------------------------------------------------

# The late stages read flow/dcmp_tile/late.mk, which adds the corners, the
# tree and the routing settings to the tile's own.
TILE_LATE_CONFIG := flow/dcmp_tile/late.mk flow/late.mk $(tile_CONFIG)
TILE_LATE_HOOKS  := flow/common/clock_wires.tcl flow/common/post_cts.tcl $(tile_HOOKS) $(tile_SDC)
orfs_tile_late    = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                      DESIGN_CONFIG=$(CURDIR)/flow/dcmp_tile/late.mk WORK_HOME=$(CURDIR)/$(BUILD)/dcmp_tile \
                      NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(DONT_USE)'

.PHONY: tile-cts tile-route tile-final
tile-cts: tile-place
	flow/stage.sh $(BUILD)/dcmp_tile/cts.stamp "$(SETTINGS)" \
	  --in $(tile_RESULTS)/3_place.odb $(tile_RESULTS)/3_place.sdc $(TILE_LATE_CONFIG) $(TILE_LATE_HOOKS) \
	  --out $(tile_RESULTS)/4_cts.odb $(tile_RESULTS)/4_cts.sdc \
	  -- $(orfs_tile_late) do-cts

tile-route: tile-cts
	flow/stage.sh $(BUILD)/dcmp_tile/route.stamp "$(SETTINGS)" \
	  --in $(tile_RESULTS)/4_cts.odb $(tile_RESULTS)/4_cts.sdc $(TILE_LATE_CONFIG) $(TILE_LATE_HOOKS) \
	  --out $(tile_RESULTS)/5_route.odb $(tile_RESULTS)/5_route.sdc \
	  -- $(orfs_tile_late) do-route

tile-final: tile-route
	flow/stage.sh $(BUILD)/dcmp_tile/final.stamp "$(SETTINGS)" \
	  --in $(tile_RESULTS)/5_route.odb $(tile_RESULTS)/5_route.sdc $(TILE_LATE_CONFIG) $(TILE_LATE_HOOKS) \
	  --out $(tile_RESULTS)/6_final.odb $(tile_RESULTS)/6_final.gds $(tile_RESULTS)/6_final.v \
	  -- $(orfs_tile_late) do-finish do-gds
	@$(call publish,$(tile_RESULTS)/6_final.odb,$(BUILD)/dcmp_tile/final.odb)
	@$(call publish,$(tile_RESULTS)/6_final.gds,$(BUILD)/dcmp_tile/final.gds)
	@$(call publish,$(tile_RESULTS)/6_final.v,$(BUILD)/dcmp_tile/final.v)

# ECO on the routed tile: threshold-voltage swaps for slew and setup on its
# own extraction, and regular-Vt clock buffers on the capture branch of a
# path still under zero, then the final report and GDS of flow variant eco.
# Its results are the tile's hand-off and sign-off database. The slew swap
# starts 10 ps under the Liberty's 320 ps transition limit.
tile_ECO_RESULTS := $(BUILD)/dcmp_tile/results/asap7/dcmp_tile/eco
TILE_ECO_MARGIN  ?= 10
ECO_SLEW_LIMIT   ?= 310

.PHONY: tile-eco
tile-eco: tile-final
	flow/stage.sh $(BUILD)/dcmp_tile/eco.stamp "$(SETTINGS) margin=$(TILE_ECO_MARGIN) slew=$(ECO_SLEW_LIMIT)" \
	  --in $(tile_RESULTS)/6_final.odb $(tile_RESULTS)/6_final.sdc flow/eco.sh flow/common/eco.tcl $(TILE_LATE_CONFIG) $(TILE_LATE_HOOKS) \
	  --out $(tile_ECO_RESULTS)/6_final.odb $(tile_ECO_RESULTS)/6_final.gds $(tile_ECO_RESULTS)/6_final.v \
	  -- flow/eco.sh $(tile_RESULTS) $(tile_ECO_RESULTS) $(BUILD)/dcmp_tile/logs/asap7/dcmp_tile/eco \
	       $(orfs_tile_late) FLOW_VARIANT=eco ECO_SETUP_MARGIN=$(TILE_ECO_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT)
	@$(call publish,$(tile_ECO_RESULTS)/6_final.odb,$(BUILD)/dcmp_tile/eco.odb)
	@$(call publish,$(tile_ECO_RESULTS)/6_final.gds,$(BUILD)/dcmp_tile/eco.gds)
	@$(call publish,$(tile_ECO_RESULTS)/6_final.v,$(BUILD)/dcmp_tile/eco.v)

# ----------------------------------------------------------------------------
# Checks of the placed tile
# ----------------------------------------------------------------------------

TILE_WORK := $(BUILD)/dcmp_tile
LEF_DIR   := $(FLOW_HOME)/platforms/asap7/lef
LEFS      := $(LEF_DIR)/asap7_tech_1x_201209.lef $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)

.PHONY: tile-early check-floorplan ci-flow
tile-early: tile-place
	signoff run signoff/dcmp_tile.toml --early $(TILE_WORK)/placed.odb --out $(TILE_WORK)/early -j $(THREADS) \
	  | tee $(TILE_WORK)/early.log
	tail -n 1 $(TILE_WORK)/early.log | grep -q "^SIGNOFF PARTIAL "

check-floorplan: tile-place
	python3 scripts/check_floorplan.py --def $(TILE_WORK)/placed.def --netlist $(TILE_WORK)/synth.v \
	  $(addprefix --lef ,$(LEFS)) --config flow/dcmp_tile/config.mk --config flow/common.mk \
	  --utilization 58 --aspect 1.2 --outline 123.768 103.140 --pin-edge '*=south' --pin-layers M3,M5 --supply-layer M6 \
	  --layers M1-M6 --chains 4

# Sign-off modes and the flow constraint held to the global placement
ci-flow: tile-ci-checks

# ----------------------------------------------------------------------------
# Top with eight tiles
# ----------------------------------------------------------------------------

TOP_WORK    := $(BUILD)/dcmp_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/dcmp_top/base
TOP_CONFIG  := flow/dcmp_top/config.mk flow/common.mk
TOP_RTL     := $(wildcard rtl/*_pkg.sv) $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
TOP_SDC     := $(wildcard constraints/dcmp_top.*.sdc)
TOP_SCRIPTS := $(addprefix flow/dcmp_top/,geometry.tcl floorplan.tcl macros.tcl regions.tcl pins.tcl pdn.tcl global_place.tcl ready_tree.tcl reset_tree.tcl place_repair.tcl scan_stitch.tcl detail_place.tcl) \
               $(addprefix flow/common/,check_grid.tcl place_repair.tcl place_report.tcl scan_swap.tcl scan_stitch.tcl outline.tcl)
TILE_VIEWS  ?= build/views
TOP_VIEWS   := $(TILE_VIEWS)/dcmp_tile.lef $(TILE_VIEWS)/ideal/dcmp_tile_slow.lib
TOP_BUMPS   := signoff/dcmp_top.bumps.toml

orfs_top = $(call orfs,dcmp_top,$(TOP_WORK)) NUM_CORES=$(TOP_THREADS) TILE_VIEWS=$(abspath $(TILE_VIEWS))
openroad_top = openroad -no_splash -threads $(THREADS) -exit

# Views of the tile for the top: its abstract, its GDS and one timing view a
# corner, each corner in a session of its own, and a slow view with ideal
# clocks for the top's stages ahead of its tree. They come from the tile's
# database after its ECO unless VIEW_ODB names another (the routed one before
# the ECO, or a placed one, which gives views with ideal clocks and no GDS).
VIEW_ODB        ?= $(TILE_WORK)/eco.odb
VIEW_ROUTED     := $(if $(filter $(TILE_WORK)/eco.odb $(TILE_WORK)/final.odb,$(VIEW_ODB)),1,0)
VIEW_PARASITICS ?= $(if $(filter 1,$(VIEW_ROUTED)),extract,estimate)
VIEW_CLOCKS     ?= $(if $(filter 1,$(VIEW_ROUTED)),propagated,ideal)

.PHONY: tile-views
tile-views: $(if $(filter $(TILE_WORK)/eco.odb,$(VIEW_ODB)),tile-eco,$(if $(filter 1,$(VIEW_ROUTED)),tile-final))
	flow/stage.sh $(TILE_VIEWS)/views.stamp "$(SETTINGS) odb=$(VIEW_ODB) $(VIEW_PARASITICS) $(VIEW_CLOCKS)" \
	  --in $(VIEW_ODB) constraints/dcmp_tile.func.sdc flow/dcmp_top/tile_views.tcl \
	  --out $(TILE_VIEWS)/dcmp_tile.lef $(addprefix $(TILE_VIEWS)/dcmp_tile_,slow.lib typical.lib fast.lib) \
	        $(TILE_VIEWS)/ideal/dcmp_tile_slow.lib \
	  -- $(MAKE) --no-print-directory tile-views-write
	$(if $(filter 1,$(VIEW_ROUTED)),@$(call publish,$(VIEW_ODB:.odb=.gds),$(TILE_VIEWS)/dcmp_tile.gds))

.PHONY: tile-views-write
tile-views-write:
	mkdir -p $(TILE_VIEWS)/ideal
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEW_ODB=$(VIEW_ODB) VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_CLOCKS=$(VIEW_CLOCKS) \
	    VIEW_SDC=constraints/dcmp_tile.func.sdc \
	    VIEW_DIR=$(TILE_VIEWS) $(openroad_top) flow/dcmp_top/tile_views.tcl > $(TILE_VIEWS)/dcmp_tile_$$corner.log 2>&1 || exit 1; \
	done
	VIEW_CORNER=slow VIEW_ODB=$(VIEW_ODB) VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_CLOCKS=ideal \
	  VIEW_SDC=constraints/dcmp_tile.func.sdc VIEW_LEF=0 \
	  VIEW_DIR=$(TILE_VIEWS)/ideal $(openroad_top) flow/dcmp_top/tile_views.tcl > $(TILE_VIEWS)/ideal/dcmp_tile_slow.log 2>&1

.PHONY: top-synth top-floorplan top-bumps top-ir top-place top-hold top-early top-check top-picture top-picture-routed
top-synth: tile-views
	flow/stage.sh $(TOP_WORK)/synth.stamp "$(TOP_SETTINGS)" \
	  --in design.json $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEWS) \
	  --out $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.odb \
	  -- $(orfs_top) do-yosys-canonicalize do-yosys do-1_synth
	@$(call publish,$(TOP_RESULTS)/1_2_yosys.v,$(TOP_WORK)/synth.v)

top-floorplan: top-synth
	flow/stage.sh $(TOP_WORK)/floorplan.stamp "$(TOP_SETTINGS)" \
	  --in $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc $(TOP_CONFIG) $(TOP_SCRIPTS) \
	  --out $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	  -- $(orfs_top) do-floorplan
	@$(call publish,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_WORK)/floorplan.odb)

# Bump sources for sign-off, from the floorplan's M9 straps
top-bumps: top-floorplan
	TOP_ODB=$(TOP_WORK)/floorplan.odb BUMPS_TOML=$(TOP_BUMPS) \
	  $(openroad_top) flow/dcmp_top/bumps.tcl 2>&1 | tee $(TOP_WORK)/bumps.log

# Static drop of the grid alone, with the bumps and an even current
top-ir: top-floorplan
	TOP_ODB=$(TOP_WORK)/floorplan.odb IR_REPORT=$(TOP_WORK)/grid_ir.rpt BLOCK_DIR=flow/dcmp_top \
	  $(openroad_top) flow/dcmp_top/grid_ir.tcl 2>&1 | tee $(TOP_WORK)/grid_ir.log

top-place: top-floorplan
	flow/stage.sh $(TOP_WORK)/place.stamp "$(TOP_SETTINGS)" \
	  --in $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_CONFIG) $(TOP_SCRIPTS) \
	  --out $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_RESULTS)/3_place.def \
	  -- $(orfs_top) do-place
	@$(call publish,$(TOP_RESULTS)/3_place.odb,$(TOP_WORK)/placed.odb)
	@$(call publish,$(TOP_RESULTS)/3_place.def,$(TOP_WORK)/placed.def)

# Hold buffers that the placed top would need, counted in a scratch session
top-hold: top-place
	TOP_ODB=$(TOP_WORK)/placed.odb TOP_SDC=$(TOP_RESULTS)/3_place.sdc TILE_VIEWS=$(TILE_VIEWS) \
	  HOLD_REPORT=$(TOP_WORK)/hold_estimate.rpt $(openroad_top) flow/dcmp_top/hold_estimate.tcl \
	  > $(TOP_WORK)/hold_estimate.log 2>&1
	cat $(TOP_WORK)/hold_estimate.rpt

# ----------------------------------------------------------------------------
# Top from the clock tree to GDS
# ----------------------------------------------------------------------------

TOP_LATE_CONFIG := flow/dcmp_top/late.mk flow/late.mk $(TOP_CONFIG)
TOP_LATE_HOOKS  := flow/dcmp_top/clock_tree.tcl flow/dcmp_top/shift_hold.tcl flow/dcmp_top/final_rc.tcl \
                   flow/dcmp_top/pre_route.tcl flow/common/clock_wires.tcl flow/common/placement_reach.tcl $(TOP_SCRIPTS) $(TOP_SDC)
TOP_LATE_VIEWS  := $(TOP_VIEWS) $(TILE_VIEWS)/dcmp_tile_fast.lib
orfs_top_late    = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                     DESIGN_CONFIG=$(CURDIR)/flow/dcmp_top/late.mk WORK_HOME=$(CURDIR)/$(TOP_WORK) \
                     NUM_CORES=$(TOP_THREADS) 'DONT_USE_CELLS=$(DONT_USE)' TILE_VIEWS=$(abspath $(TILE_VIEWS))

.PHONY: top-cts top-route top-final
top-cts: top-place
	flow/stage.sh $(TOP_WORK)/cts.stamp "$(TOP_SETTINGS)" \
	  --in $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_LATE_CONFIG) $(TOP_LATE_HOOKS) $(TOP_LATE_VIEWS) \
	  --out $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc \
	  -- $(orfs_top_late) do-cts

# Global routing keeps its result where overflow is left, and detailed
# routing stops after 24 passes, so that a congested top still ends in a
# routed database whose violations are counted (R24). These settings reach
# the routing stage alone.
TOP_ROUTE_ARGS := 'GLOBAL_ROUTE_ARGS=-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion' \
                  DETAILED_ROUTE_END_ITERATION=24

top-route: top-cts
	flow/stage.sh $(TOP_WORK)/route.stamp "$(TOP_SETTINGS) $(TOP_ROUTE_ARGS)" \
	  --in $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_LATE_CONFIG) $(TOP_LATE_HOOKS) $(TOP_LATE_VIEWS) \
	  --out $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	  -- $(orfs_top_late) $(TOP_ROUTE_ARGS) do-route

top-final: top-route
	flow/stage.sh $(TOP_WORK)/final.stamp "$(TOP_SETTINGS)" \
	  --in $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_LATE_CONFIG) $(TOP_LATE_HOOKS) $(TOP_LATE_VIEWS) \
	       $(TILE_VIEWS)/dcmp_tile.gds \
	  --out $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	  -- $(orfs_top_late) do-finish do-gds
	@$(call publish,$(TOP_RESULTS)/6_final.odb,$(TOP_WORK)/final.odb)
	@$(call publish,$(TOP_RESULTS)/6_final.gds,$(TOP_WORK)/final.gds)
	@$(call publish,$(TOP_RESULTS)/6_final.v,$(TOP_WORK)/final.v)

# ECO on the routed top: flavour swaps for setup, and clock branches moved
# later by the flavour of their delay chains where their registers miss
# setup. With TOP_ECO_BUFFERS=1 it also resizes clock drivers, lets a
# branch move past hold misses that delay cells can mend, lists the hold
# endpoints of both modes at every corner in sessions of their own, puts
# delay cells in front of them within the slow corner's setup slack and
# repairs slew, and the new cells are placed among the routed ones and the
# design is routed again from the guides.
TOP_ECO_RESULTS    := $(TOP_WORK)/results/asap7/dcmp_top/eco
TOP_ECO_MARGIN     ?= 10
TOP_ECO_HOLD       ?= 5
TOP_ECO_SKEW_HOLD  ?= 2
TOP_ECO_DELAY      ?= HB1xp67_ASAP7_75t_R
TOP_ECO_DELAY_FAST ?= HB1xp67_ASAP7_75t_L
TOP_ECO_BUFFERS    ?= 0
TOP_ECO_ROOM       ?= 15
TOP_ECO_SETUP_ROOM ?= 30
TOP_ECO_CLOCK_SLEW ?= 70
TOP_ECO_STEPS      ?= SS 26 TT 19 FF 13 late 30
TOP_ECO_STEPS_FAST ?= SS 21 TT 15 FF 11 late 26
TOP_ECO_SKEW       ?= SS 7.3 7.7 TT 4.0 4.2 FF 2.2 2.4
TOP_ECO_ARGS        = ECO_SETUP_MARGIN=$(TOP_ECO_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD) ECO_DELAY_CELL=$(TOP_ECO_DELAY) \
                      ECO_BUFFERS=$(TOP_ECO_BUFFERS) ECO_HOLD_ROOM=$(TOP_ECO_ROOM) ECO_SETUP_ROOM=$(TOP_ECO_SETUP_ROOM) \
                      ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_DELAY_ROOM=5 'ECO_DELAY_STEPS=$(TOP_ECO_STEPS)' \
                      ECO_DELAY_CELL_FAST=$(TOP_ECO_DELAY_FAST) 'ECO_DELAY_STEPS_FAST=$(TOP_ECO_STEPS_FAST)' \
                      'ECO_SKEW_STEPS=$(TOP_ECO_SKEW)' ECO_SKEW_HOLD_MARGIN=$(TOP_ECO_SKEW_HOLD) \
                      DETAILED_ROUTE_END_ITERATION=24

.PHONY: top-eco
top-eco: top-final
	flow/stage.sh $(TOP_WORK)/eco.stamp "$(TOP_SETTINGS) $(TOP_ECO_ARGS)" \
	  --in $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef \
	       flow/dcmp_top/eco.sh flow/dcmp_top/eco.tcl flow/dcmp_top/eco_list.tcl flow/dcmp_top/eco_branches.tcl \
	       $(TOP_LATE_CONFIG) $(TOP_LATE_HOOKS) \
	       $(TOP_LATE_VIEWS) $(TILE_VIEWS)/dcmp_tile_typical.lib $(TILE_VIEWS)/dcmp_tile.gds \
	  --out $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.v \
	  -- flow/dcmp_top/eco.sh $(TOP_RESULTS) $(TOP_ECO_RESULTS) flow/dcmp_top/eco.tcl \
	       $(orfs_top_late) FLOW_VARIANT=eco $(TOP_ECO_ARGS)
	@$(call publish,$(TOP_ECO_RESULTS)/6_final.odb,$(TOP_WORK)/eco.odb)
	@$(call publish,$(TOP_ECO_RESULTS)/6_final.gds,$(TOP_WORK)/eco.gds)
	@$(call publish,$(TOP_ECO_RESULTS)/6_final.v,$(TOP_WORK)/eco.v)

top-early: top-place
	signoff run signoff/dcmp_top.toml --early $(TOP_WORK)/placed.odb --out $(TOP_WORK)/early \
	  | tee $(TOP_WORK)/early.log
	tail -n 1 $(TOP_WORK)/early.log | grep -q "^SIGNOFF PARTIAL "

top-check: top-place
	python3 scripts/check_floorplan.py --def $(TOP_WORK)/placed.def --netlist $(TOP_WORK)/synth.v \
	  $(addprefix --lef ,$(LEFS) $(LEF_DIR)/fakeregfile_128x64.lef $(TILE_VIEWS)/dcmp_tile.lef) \
	  --config flow/dcmp_top/config.mk --config flow/common.mk --top-level \
	  --pin-edge 'in_*=west' --pin-edge 'out_*=east' --pin-edge '*=north' \
	  --pin-layers M4,M6,M7 --supply-layer M9 --layers M1-M7 --chains 32 --tile-chains 4

comma := ,
empty :=
space := $(empty) $(empty)
TOP_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
           $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/fakeregfile_128x64.lef $(TILE_VIEWS)/dcmp_tile.lef

top-picture: top-place
	klayout -b -r flow/dcmp_top/picture.py -rd design=$(TOP_WORK)/placed.def \
	  -rd lefs=$(subst $(space),$(comma),$(abspath $(TOP_LEFS))) -rd picture=$(TOP_WORK)/placed.png \
	  > $(TOP_WORK)/picture.log 2>&1

# The routed top as handed off, from the ECO's DEF
top-picture-routed: top-eco
	klayout -b -r flow/dcmp_top/picture.py -rd design=$(TOP_ECO_RESULTS)/6_final.def \
	  -rd lefs=$(subst $(space),$(comma),$(abspath $(TOP_LEFS))) -rd picture=$(TOP_WORK)/routed.png \
	  > $(TOP_WORK)/picture_routed.log 2>&1

# ----------------------------------------------------------------------------
# Own checks: scan shift, reset in four states, ring reads, targets
# ----------------------------------------------------------------------------

# These read what the flows left and start no flow run. The tile is the one
# that the top's views come from.
OWN_WORK        := build/own_checks
TILE_REPORTS    := $(TILE_WORK)/reports/asap7/dcmp_tile/base
TOP_REPORTS     := $(TOP_WORK)/reports/asap7/dcmp_top/base
TILE_NETLIST    := $(OWN_WORK)/netlists/dcmp_tile.v
TOP_NETLIST     := $(OWN_WORK)/netlists/dcmp_top.v
SCAN_TILE_ODB   ?= $(VIEW_ODB)
SCAN_TOP_ODB    ?= $(TOP_WORK)/eco.odb
RESET_NETLISTS  ?= $(TOP_WORK)/eco.v $(TILE_WORK)/eco.v
TILE_POWER_IDLE ?= build/signoff/dcmp_tile_idle
TILE_POWER_LOAD ?= build/signoff/dcmp_tile
TOP_POWER_IDLE  ?= build/signoff/dcmp_top_idle $(TILE_POWER_IDLE):8
TOP_POWER_LOAD  ?= build/signoff/dcmp_top $(TILE_POWER_LOAD):8
RING_MODEL      := rtl/macro/fakeregfile_128x64.sv

# Netlist of database $(1) in $(2), without taps and fillers
own_netlist = test -f $(1) || { echo "$(1) is missing: run its flow first"; exit 1; }; \
              mkdir -p $(dir $(2)); \
              NETLIST_ODB=$(1) NETLIST_OUT=$(2) openroad -no_splash -exit tb/scan/write_netlist.tcl > $(2).log 2>&1 \
                || { tail -n 5 $(2).log; exit 1; }

.PHONY: scan-sim scan-sim-top scan-sim-fails
scan-sim:
	$(call own_netlist,$(SCAN_TILE_ODB),$(TILE_NETLIST))
	python3 scripts/scan_shift_sim.py --level tile --netlist $(TILE_NETLIST) \
	  --report $(TILE_REPORTS)/scan_chains.rpt --work $(OWN_WORK)/scan_tile

scan-sim-top:
	$(call own_netlist,$(SCAN_TILE_ODB),$(TILE_NETLIST))
	$(call own_netlist,$(SCAN_TOP_ODB),$(TOP_NETLIST))
	python3 scripts/scan_shift_sim.py --level top --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
	  --model $(RING_MODEL) --report $(TOP_REPORTS)/scan_chains.rpt --work $(OWN_WORK)/scan_top

# The first scan flop of the netlist loses its scan enable
scan-sim-fails:
	$(call own_netlist,$(SCAN_TILE_ODB),$(TILE_NETLIST))
	mkdir -p $(OWN_WORK)/scan_fails
	sed "0,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/" $(TILE_NETLIST) > $(OWN_WORK)/scan_fails/dcmp_tile.v
	! cmp -s $(TILE_NETLIST) $(OWN_WORK)/scan_fails/dcmp_tile.v
	! python3 scripts/scan_shift_sim.py --level tile --netlist $(OWN_WORK)/scan_fails/dcmp_tile.v \
	    --work $(OWN_WORK)/scan_fails > $(OWN_WORK)/scan_fails/check.log 2>&1
	grep "^FAIL: chain" $(OWN_WORK)/scan_fails/check.log

.PHONY: reset-sim reset-sim-netlist reset-sim-fails
reset-sim:
	python3 scripts/reset_x_sim.py --work $(OWN_WORK)/reset_rtl

reset-sim-netlist:
	python3 scripts/reset_x_sim.py $(addprefix --netlist ,$(RESET_NETLISTS)) --work $(OWN_WORK)/reset_netlist

# The core reset never leaves the synchronizer, scan_out is tied high, PAUSE
# resets to 1, and the byte feed's first-word flag has no reset. Each must
# fail in every order of the reset releases. An empty slot whose tag matches
# is set valid at a change of segment, which random slot tags must show.
RESET_ORDERS = together core_first reg_first

reset-sim-fails:
	mkdir -p $(OWN_WORK)/reset_fails $(OWN_WORK)/reset_fails_high $(OWN_WORK)/reset_fails_pause \
	    $(OWN_WORK)/reset_fails_first $(OWN_WORK)/reset_fails_tag
	sed "s/core_sync_n | test_mode/1'b1/" rtl/dcmp_clk_rst.sv > $(OWN_WORK)/reset_fails/dcmp_clk_rst.sv
	! cmp -s rtl/dcmp_clk_rst.sv $(OWN_WORK)/reset_fails/dcmp_clk_rst.sv
	! python3 scripts/reset_x_sim.py --replace rtl/dcmp_clk_rst.sv=$(OWN_WORK)/reset_fails/dcmp_clk_rst.sv \
	    --work $(OWN_WORK)/reset_fails > $(OWN_WORK)/reset_fails/check.log 2>&1
	for order in $(RESET_ORDERS); do grep -m 1 "^$$order: UNKNOWN" $(OWN_WORK)/reset_fails/check.log || exit 1; done
	sed "s/assign scan_out = 32'd0;/assign scan_out = 32'd1;/" rtl/dcmp_top.sv > $(OWN_WORK)/reset_fails_high/dcmp_top.sv
	! cmp -s rtl/dcmp_top.sv $(OWN_WORK)/reset_fails_high/dcmp_top.sv
	! python3 scripts/reset_x_sim.py --replace rtl/dcmp_top.sv=$(OWN_WORK)/reset_fails_high/dcmp_top.sv \
	    --work $(OWN_WORK)/reset_fails_high > $(OWN_WORK)/reset_fails_high/check.log 2>&1
	for order in $(RESET_ORDERS); do grep -m 1 "^$$order: HIGH scan_out" $(OWN_WORK)/reset_fails_high/check.log || exit 1; done
	sed "s/pause     <= 1'b0;/pause     <= 1'b1;/" rtl/dcmp_regs.sv > $(OWN_WORK)/reset_fails_pause/dcmp_regs.sv
	! cmp -s rtl/dcmp_regs.sv $(OWN_WORK)/reset_fails_pause/dcmp_regs.sv
	! python3 scripts/reset_x_sim.py --replace rtl/dcmp_regs.sv=$(OWN_WORK)/reset_fails_pause/dcmp_regs.sv \
	    --work $(OWN_WORK)/reset_fails_pause > $(OWN_WORK)/reset_fails_pause/check.log 2>&1
	for order in $(RESET_ORDERS); do grep -m 1 "^$$order: HEADER FAIL" $(OWN_WORK)/reset_fails_pause/check.log || exit 1; done
	sed "s/        first_valid      <= 1'b0;//" rtl/dcmp_byte_feed.sv > $(OWN_WORK)/reset_fails_first/dcmp_byte_feed.sv
	! cmp -s rtl/dcmp_byte_feed.sv $(OWN_WORK)/reset_fails_first/dcmp_byte_feed.sv
	! python3 scripts/reset_x_sim.py --replace rtl/dcmp_byte_feed.sv=$(OWN_WORK)/reset_fails_first/dcmp_byte_feed.sv \
	    --work $(OWN_WORK)/reset_fails_first > $(OWN_WORK)/reset_fails_first/check.log 2>&1
	for order in $(RESET_ORDERS); do grep -m 1 "^$$order: UNKNOWN out_valid" $(OWN_WORK)/reset_fails_first/check.log || exit 1; done
	sed "0,/slot_valid\[j\] <= 1'b0;/s//slot_valid[j] <= 1'b1;/" rtl/dcmp_byte_feed.sv > $(OWN_WORK)/reset_fails_tag/dcmp_byte_feed.sv
	! cmp -s rtl/dcmp_byte_feed.sv $(OWN_WORK)/reset_fails_tag/dcmp_byte_feed.sv
	! python3 scripts/reset_x_sim.py --replace rtl/dcmp_byte_feed.sv=$(OWN_WORK)/reset_fails_tag/dcmp_byte_feed.sv \
	    --order together --work $(OWN_WORK)/reset_fails_tag > $(OWN_WORK)/reset_fails_tag/check.log 2>&1
	grep -m 1 "^PRESET DIFFERS" $(OWN_WORK)/reset_fails_tag/check.log

.PHONY: read-once read-once-fails
read-once:
	python3 scripts/read_once_sim.py --work $(OWN_WORK)/read_once

# Lane 7 of tile 6 asks again for a second word that lands at the change of
# segment, and then every lane asks again for a second word on its way.
READ_ONCE_LATE  := $(OWN_WORK)/read_once_late
READ_ONCE_AGAIN := $(OWN_WORK)/read_once_again

read-once-fails:
	mkdir -p $(READ_ONCE_LATE) $(READ_ONCE_AGAIN)
	sed -e "s/^module dcmp_byte_feed$$/module dcmp_byte_feed_late/" \
	    -e "s/(segment_switch\[l\] & (landed.tag == new_tag)) | (owed/((l == 7) ? 1'b0 : (segment_switch[l] \& (landed.tag == new_tag))) | (owed/" \
	    rtl/dcmp_byte_feed.sv > $(READ_ONCE_LATE)/dcmp_byte_feed_late.sv
	sed -e "s/^module dcmp_tile$$/module dcmp_tile_late/" -e "s/dcmp_byte_feed u_byte_feed/dcmp_byte_feed_late u_byte_feed/" \
	    rtl/dcmp_tile.sv > $(READ_ONCE_LATE)/dcmp_tile_late.sv
	sed "s/dcmp_tile u_tile6/dcmp_tile_late u_tile6/" rtl/dcmp_top.sv > $(READ_ONCE_LATE)/dcmp_top.sv
	grep -q "(l == 7) ? 1'b0" $(READ_ONCE_LATE)/dcmp_byte_feed_late.sv
	grep -q "dcmp_byte_feed_late u_byte_feed" $(READ_ONCE_LATE)/dcmp_tile_late.sv
	grep -q "dcmp_tile_late u_tile6" $(READ_ONCE_LATE)/dcmp_top.sv
	! python3 scripts/read_once_sim.py --replace rtl/dcmp_top.sv=$(READ_ONCE_LATE)/dcmp_top.sv \
	    --source $(READ_ONCE_LATE)/dcmp_tile_late.sv --source $(READ_ONCE_LATE)/dcmp_byte_feed_late.sv \
	    --tile-module dcmp_tile --tile-module dcmp_tile_late --work $(READ_ONCE_LATE) > $(READ_ONCE_LATE)/check.log 2>&1
	grep -m 1 "BENCH FAIL ring word read twice: tile 6," $(READ_ONCE_LATE)/check.log
	sed -e "s/ & ~second_pending & / \& /" -e "s/(owed & ~second_pending & ~catch)/(owed \& ~catch)/" \
	    rtl/dcmp_byte_feed.sv > $(READ_ONCE_AGAIN)/dcmp_byte_feed.sv
	! cmp -s rtl/dcmp_byte_feed.sv $(READ_ONCE_AGAIN)/dcmp_byte_feed.sv
	! grep -q "~second_pending" $(READ_ONCE_AGAIN)/dcmp_byte_feed.sv
	! python3 scripts/read_once_sim.py --replace rtl/dcmp_byte_feed.sv=$(READ_ONCE_AGAIN)/dcmp_byte_feed.sv \
	    --work $(READ_ONCE_AGAIN) > $(READ_ONCE_AGAIN)/check.log 2>&1
	grep -m 1 "BENCH FAIL ring word read twice" $(READ_ONCE_AGAIN)/check.log

# No scan_in bit reaches a state with scan_en low, on both final netlists
SCAN_FUNC_TILE ?= $(TILE_WORK)/eco.v
SCAN_FUNC_TOP  ?= $(TOP_WORK)/eco.v
SCAN_FUNC_BOXES = --black-box $(TILE_VIEWS)/dcmp_tile_typical.lib \
                  --black-box $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: scan-func-proof scan-func-proof-fails
scan-func-proof:
	python3 scripts/scan_func_proof.py --netlist $(SCAN_FUNC_TILE) --top dcmp_tile --work $(OWN_WORK)/scan_func/tile
	python3 scripts/scan_func_proof.py --netlist $(SCAN_FUNC_TOP) --top dcmp_top $(SCAN_FUNC_BOXES) \
	  --tile-cell dcmp_tile --work $(OWN_WORK)/scan_func/top

# The tile netlist's first flop takes scan_in[0] on D
scan-func-proof-fails:
	mkdir -p $(OWN_WORK)/scan_func_fails
	sed "0,/\.D(/s/\.D([^)]*)/.D(scan_in[0])/" $(SCAN_FUNC_TILE) > $(OWN_WORK)/scan_func_fails/dcmp_tile.v
	! cmp -s $(SCAN_FUNC_TILE) $(OWN_WORK)/scan_func_fails/dcmp_tile.v
	! python3 scripts/scan_func_proof.py --netlist $(OWN_WORK)/scan_func_fails/dcmp_tile.v --top dcmp_tile \
	    --work $(OWN_WORK)/scan_func_fails > $(OWN_WORK)/scan_func_fails/check.log 2>&1
	grep "^FAIL: scan_in\[0\] reaches" $(OWN_WORK)/scan_func_fails/check.log

.PHONY: targets targets-top targets-fails
targets:
	$(call own_netlist,$(SCAN_TILE_ODB),$(TILE_NETLIST))
	python3 scripts/targets.py --level tile --netlist $(TILE_NETLIST) \
	  --chain-report $(TILE_REPORTS)/scan_chains.rpt \
	  $(addprefix --power-idle ,$(TILE_POWER_IDLE)) $(addprefix --power-load ,$(TILE_POWER_LOAD))

# Each tile counts with the power of the tile that its own run measures
targets-top:
	$(call own_netlist,$(SCAN_TILE_ODB),$(TILE_NETLIST))
	$(call own_netlist,$(SCAN_TOP_ODB),$(TOP_NETLIST))
	python3 scripts/targets.py --level top --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) \
	  --chain-report $(TOP_REPORTS)/scan_chains.rpt --tile-chain-report $(TILE_REPORTS)/scan_chains.rpt \
	  $(addprefix --power-idle ,$(TOP_POWER_IDLE)) $(addprefix --power-load ,$(TOP_POWER_LOAD))

# Every cell turned SLVT, and chain 0 cut by a tenth
targets-fails:
	$(call own_netlist,$(SCAN_TILE_ODB),$(TILE_NETLIST))
	mkdir -p $(OWN_WORK)/targets_fails
	sed -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(TILE_NETLIST) > $(OWN_WORK)/targets_fails/dcmp_tile.v
	awk '$$1 == "0" { $$2 = int($$2 * 0.9) } { print }' $(TILE_REPORTS)/scan_chains.rpt \
	  > $(OWN_WORK)/targets_fails/scan_chains.rpt
	! python3 scripts/targets.py --level tile --netlist $(OWN_WORK)/targets_fails/dcmp_tile.v \
	    --skip chains --skip power | tee $(OWN_WORK)/targets_fails/slvt.log
	grep -q "^slvt .*MISS" $(OWN_WORK)/targets_fails/slvt.log
	! python3 scripts/targets.py --level tile --chain-report $(OWN_WORK)/targets_fails/scan_chains.rpt \
	    --skip slvt --skip power | tee $(OWN_WORK)/targets_fails/chains.log
	grep -q "^chains .*MISS" $(OWN_WORK)/targets_fails/chains.log
	! python3 scripts/targets.py --level tile --skip slvt --skip chains \
	    --power-idle $(OWN_WORK)/targets_fails/missing --power-load $(OWN_WORK)/targets_fails/missing \
	    | tee $(OWN_WORK)/targets_fails/power.log
	grep -q "^power .*cannot be judged" $(OWN_WORK)/targets_fails/power.log

# ----------------------------------------------------------------------------
# Checks on every landing
# ----------------------------------------------------------------------------

# A copy of the placed tile with val_credit moved to the west edge must fail
# the floorplan check.
.PHONY: check-floorplan-fails test
check-floorplan-fails: tile-place
	mkdir -p build/own_checks/floorplan_fails
	sed '/^ *- val_credit + NET/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* ) N ;/+ FIXED ( 108 51300 ) E ;/' \
	  $(TILE_WORK)/placed.def > build/own_checks/floorplan_fails/placed.def
	! cmp -s $(TILE_WORK)/placed.def build/own_checks/floorplan_fails/placed.def
	! python3 scripts/check_floorplan.py --def build/own_checks/floorplan_fails/placed.def --netlist $(TILE_WORK)/synth.v \
	  $(addprefix --lef ,$(LEFS)) --config flow/dcmp_tile/config.mk --config flow/common.mk \
	  --utilization 58 --aspect 1.2 --outline 123.768 103.140 --pin-edge '*=south' --pin-layers M3,M5 --supply-layer M6 \
	  --layers M1-M6 --chains 4 > build/own_checks/floorplan_fails/check.log 2>&1
	grep "MISS pin val_credit" build/own_checks/floorplan_fails/check.log

# The top's constraints held to its synthesized netlist, for CI, which does
# not place the top
.PHONY: top-early-synth
top-early-synth: tile-views top-synth
	signoff run signoff/dcmp_top.toml --early $(TOP_WORK)/synth.v --out $(TOP_WORK)/early_synth -j $(THREADS) \
	  | tee $(TOP_WORK)/early_synth.log
	tail -n 1 $(TOP_WORK)/early_synth.log | grep -q "^SIGNOFF PARTIAL "

# ----------------------------------------------------------------------------
# Flat timing of the top with its tiles linked
# ----------------------------------------------------------------------------

# Sign-off's final netlists and parasitics of both levels. For a look before
# sign-off, give the placed netlists of own_netlist and
# FLAT_PARASITICS="--no-parasitics --allow-estimate".
FLAT_WORK         := $(OWN_WORK)/flat_timing
FLAT_FAILS        := $(FLAT_WORK)/fails
FLAT_TOP_NETLIST  ?= build/signoff/dcmp_top/layout/final.v
FLAT_TILE_NETLIST ?= build/signoff/dcmp_tile/layout/final.v
FLAT_TOP_SPEF     ?= build/signoff/dcmp_top/parasitics
FLAT_TILE_SPEF    ?= build/signoff/dcmp_tile/parasitics
FLAT_PARASITICS   ?= --top-parasitics $(FLAT_TOP_SPEF) --tile-parasitics $(FLAT_TILE_SPEF)
FLAT_NETLISTS      = --top-netlist $(FLAT_TOP_NETLIST) --tile-netlist $(FLAT_TILE_NETLIST)

.PHONY: flat-timing flat-timing-fails
flat-timing:
	mkdir -p $(FLAT_WORK)
	python3 scripts/flat_timing.py $(FLAT_NETLISTS) $(FLAT_PARASITICS) --work $(FLAT_WORK) \
	  | tee $(FLAT_WORK)/summary.log

# clk_core cut to 500 ps must give negative setup slack, a missing tile
# SPEF must stop the check before any session starts, and a tile SPEF cut
# after its first net must fail on drivers without parasitics
flat-timing-fails:
	mkdir -p $(FLAT_FAILS)/tile_parasitics
	sed 's/\(-name clk_core -period\) 833 /\1 500 /' constraints/dcmp_top.func.sdc > $(FLAT_FAILS)/dcmp_top.func.sdc
	! cmp -s constraints/dcmp_top.func.sdc $(FLAT_FAILS)/dcmp_top.func.sdc
	! python3 scripts/flat_timing.py $(FLAT_NETLISTS) $(FLAT_PARASITICS) --session func/SS \
	    --func-sdc $(FLAT_FAILS)/dcmp_top.func.sdc --work $(FLAT_FAILS) > $(FLAT_FAILS)/period.log 2>&1
	grep "^FAIL func/SS: setup WNS -" $(FLAT_FAILS)/period.log
	rm -f $(FLAT_FAILS)/tile_parasitics/*.spef
	ln -s $(abspath $(FLAT_TILE_SPEF))/SS.spef $(FLAT_FAILS)/tile_parasitics/SS.spef
	! python3 scripts/flat_timing.py $(FLAT_NETLISTS) --top-parasitics $(FLAT_TOP_SPEF) \
	    --tile-parasitics $(FLAT_FAILS)/tile_parasitics --work $(FLAT_FAILS) > $(FLAT_FAILS)/missing.log 2>&1
	grep "^ERROR missing input: .*/tile_parasitics/FF.spef (the tile's SPEF at FF)" $(FLAT_FAILS)/missing.log
	mkdir -p $(FLAT_FAILS)/cut_parasitics
	awk '{ print } /^\*END/ { exit }' $(FLAT_TILE_SPEF)/SS.spef > $(FLAT_FAILS)/cut_parasitics/SS.spef
	! python3 scripts/flat_timing.py $(FLAT_NETLISTS) --top-parasitics $(FLAT_TOP_SPEF) \
	    --tile-parasitics $(FLAT_FAILS)/cut_parasitics --session func/SS --work $(FLAT_FAILS)/cut \
	    > $(FLAT_FAILS)/cut.log 2>&1
	grep "^FAIL func/SS: [0-9]* drivers with a sink lack parasitics" $(FLAT_FAILS)/cut.log

# ----------------------------------------------------------------------------
# Clock tree reports of the routed levels
# ----------------------------------------------------------------------------

# Insertion delay at both corners, skew at the port registers, the root
# cells' distance to their clock pins and the hold buffer count, from each
# routed database with extracted wires.
clock_report = PROJECT_ROOT=$(CURDIR) FLOW_LIBRARY=$(CURDIR)/flow/common CLOCK_ODB=$(1) CLOCK_SDC=$(2) \
               CLOCK_REPORT=$(3) CLOCK_PARASITICS=extract CLOCK_ROOT_CELLS='$(4)' \
               CLOCK_SLOW_MACROS='$(5)' CLOCK_FAST_MACROS='$(6)' \
               $(openroad_top) flow/common/clock_report.tcl > $(3).log 2>&1 || { tail -n 5 $(3).log; exit 1; }; \
               cat $(3)

.PHONY: tile-clock-report top-clock-report
tile-clock-report: tile-eco
	$(call clock_report,$(TILE_WORK)/eco.odb,constraints/dcmp_tile.func.sdc,$(TILE_WORK)/clock_tree.rpt,u_root_gate/*)

top-clock-report: top-eco
	$(call clock_report,$(TOP_WORK)/eco.odb,constraints/dcmp_top.func.sdc,$(TOP_WORK)/clock_tree.rpt,u_clk_rst/*mux/u_mux,\
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/dcmp_tile_slow.lib,\
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/dcmp_tile_fast.lib)

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------

# Each configuration writes its own folder, since a run empties it first.
# OPEN and PARTIAL end a step without error, FAIL stops it: run with -k to
# see every level.
# The thread count of sign-off is its own, since the flow stamps hold THREADS.
SIGNOFF_OUT     := build/signoff
SIGNOFF_THREADS ?= $(THREADS)
signoff_run  = mkdir -p $(SIGNOFF_OUT); \
               signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(1) $(2) | tee $(SIGNOFF_OUT)/$(1).txt; \
               tail -n 1 $(SIGNOFF_OUT)/$(1).txt | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '

.PHONY: signoff signoff-tile signoff-top own-checks
signoff-tile: tile-eco
	$(call signoff_run,dcmp_tile)
	$(call signoff_run,dcmp_tile_shift,--only power$(comma)ir)
	$(call signoff_run,dcmp_tile_idle,--only power)

signoff-top: top-eco
	$(call signoff_run,dcmp_top)
	$(call signoff_run,dcmp_top_shift,--only power$(comma)ir)
	$(call signoff_run,dcmp_top_idle,--only power)

own-checks: tile-views top-eco
	$(MAKE) --no-print-directory tile-clock-report top-clock-report scan-sim scan-sim-top scan-func-proof reset-sim reset-sim-netlist flat-timing targets targets-top

signoff: signoff-tile signoff-top own-checks

test:
	scripts/ci_test.sh

# ----------------------------------------------------------------------------
# Hand-off of both levels
# ----------------------------------------------------------------------------

# Each level's views come from its final database: GDS, abstract, Liberty and
# SPEF at three corners, netlists with and without physical cells, and each
# mode's constraints as read, with a manifest of checksums. The manifest
# names the run and the commit of the flow that made each database, which
# default to HEAD, e.g.
#   make handoff HANDOFF_RUN=R34 TILE_COMMIT=1165bac TOP_COMMIT=1d7cdf8
HANDOFF          ?= build/handoff
HANDOFF_RUN      ?= unnamed
HANDOFF_JOBS     ?= 3
TILE_COMMIT      ?= $(shell git rev-parse --short HEAD)
TOP_COMMIT       ?= $(shell git rev-parse --short HEAD)
HANDOFF_SCRIPTS  := flow/handoff/write.sh flow/handoff/views.tcl
HANDOFF_RING_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
HANDOFF_CORNERS  := slow typical fast
handoff_files     = $(addprefix $(1).,gds lef v phys.v func.sdc shift.sdc) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)

# Level $(1) from work area $(2), after target $(3), with macro views $(4)
# (%c for the corner), commit $(5)
define handoff_level

.PHONY: handoff-$(1)
handoff-$(1): $(3)
	flow/stage.sh $(HANDOFF)/$(1)/views.stamp "flow=$(FLOW_HOME) views=$(4)" \
	  --in $(2)/eco.odb $(2)/eco.gds constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF_SCRIPTS) \
	       $(foreach corner,$(HANDOFF_CORNERS),$(subst %c,$(corner),$(4))) \
	  --out $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1))) \
	  -- flow/handoff/write.sh $(2)/eco.odb $(2)/eco.gds $(HANDOFF)/$(1) $(HANDOFF_JOBS) "$(4)" \
	       constraints/$(1).func.sdc constraints/$(1).shift.sdc
	flow/stage.sh $(HANDOFF)/$(1)/manifest.stamp "run=$(HANDOFF_RUN) commit=$(5)" \
	  --in $(2)/eco.odb $(HANDOFF)/$(1)/logs/commit $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1))) \
	  --out $(HANDOFF)/$(1)/manifest.txt \
	  -- python3 flow/handoff/manifest.py --dir $(HANDOFF)/$(1) --database $(2)/eco.odb \
	       --run $(HANDOFF_RUN) --commit $(5) --files $(call handoff_files,$(1))

endef

$(eval $(call handoff_level,dcmp_tile,$(TILE_WORK),tile-eco,,$(TILE_COMMIT)))
$(eval $(call handoff_level,dcmp_top,$(TOP_WORK),top-eco,$(HANDOFF_RING_LIB) $(TILE_VIEWS)/dcmp_tile_%c.lib,$(TOP_COMMIT)))

.PHONY: handoff
handoff: handoff-dcmp_tile handoff-dcmp_top

# The top's abstract and timing models read as the chip reads them: OpenROAD
# with the abstract, OpenSTA at each corner, a wrapper that instantiates the
# block from its netlist's ports, and every port's arcs and clocks. It needs
# the top's hand-off (make handoff), so it runs with the release and not in
# CI, which does not route the top. The views are functional, where no
# scan pin is timed: scan_out is held low by test_mode, and scan_in is a
# false path for setup (make scan-func-proof), with hold arcs only.
HANDOFF_CHECKS := $(OWN_WORK)/handoff_check
handoff_check   = python3 flow/handoff/check.py --block dcmp_top --tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef \
                    --clock clk_core --clock clk_reg --untimed 'scan_clk*' --untimed scan_en --untimed test_mode \
                    --untimed 'scan_in*' --untimed 'scan_out*' \
                    --setup-only 'rst_*' $(foreach bit,$(shell seq 5 31),--unread 'reg_wdata[$(bit)]') \
                    --views $(1) --work $(2)

.PHONY: handoff-check handoff-check-fails
handoff-check:
	$(call handoff_check,$(HANDOFF)/dcmp_top,$(HANDOFF_CHECKS)/views)

# A slow model cut in half, and a view set without its abstract
handoff-check-fails:
	rm -rf $(HANDOFF_CHECKS)/fails
	mkdir -p $(HANDOFF_CHECKS)/fails/truncated/dcmp_top $(HANDOFF_CHECKS)/fails/missing/dcmp_top
	cp $(HANDOFF)/dcmp_top/dcmp_top.v $(HANDOFF)/dcmp_top/dcmp_top.lef $(HANDOFF)/dcmp_top/dcmp_top_*.lib \
	  $(HANDOFF_CHECKS)/fails/truncated/dcmp_top
	cp $(HANDOFF)/dcmp_top/dcmp_top.v $(HANDOFF)/dcmp_top/dcmp_top_*.lib $(HANDOFF_CHECKS)/fails/missing/dcmp_top
	head -c $$(( $$(stat -c %s $(HANDOFF)/dcmp_top/dcmp_top_slow.lib) / 2 )) $(HANDOFF)/dcmp_top/dcmp_top_slow.lib \
	  > $(HANDOFF_CHECKS)/fails/truncated/dcmp_top/dcmp_top_slow.lib
	! cmp -s $(HANDOFF)/dcmp_top/dcmp_top_slow.lib $(HANDOFF_CHECKS)/fails/truncated/dcmp_top/dcmp_top_slow.lib
	! $(call handoff_check,$(HANDOFF_CHECKS)/fails/truncated/dcmp_top,$(HANDOFF_CHECKS)/fails/truncated/work) \
	  > $(HANDOFF_CHECKS)/fails/truncated.log 2>&1
	grep "^FAIL sta slow: Liberty not read" $(HANDOFF_CHECKS)/fails/truncated.log
	grep "^PASS sta fast" $(HANDOFF_CHECKS)/fails/truncated.log
	! $(call handoff_check,$(HANDOFF_CHECKS)/fails/missing/dcmp_top,$(HANDOFF_CHECKS)/fails/missing/work) \
	  > $(HANDOFF_CHECKS)/fails/missing.log 2>&1
	grep "^FAIL missing view: .*/missing/dcmp_top/dcmp_top.lef" $(HANDOFF_CHECKS)/fails/missing.log

# ----------------------------------------------------------------------------
# IR drop maps
# ----------------------------------------------------------------------------

# Each rail's static drop in both sign-off configurations of each level,
# drawn at 1.25 times the workload's power, and the drop of top and tile
# added against the 3% limit. IR_SIGNOFF names the sign-off output folders.
IR_SIGNOFF ?= $(SIGNOFF_OUT)
IR_SCALE   ?= 1.25
IR_RUN     ?= unnamed
IR_MAPS    ?= build/ir_maps
IR_CONFIGS := dcmp_top:func=$(IR_SIGNOFF)/dcmp_top,dcmp_top:shift=$(IR_SIGNOFF)/dcmp_top_shift, \
              dcmp_tile:func=$(IR_SIGNOFF)/dcmp_tile,dcmp_tile:shift=$(IR_SIGNOFF)/dcmp_tile_shift

.PHONY: ir-maps
ir-maps:
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/ir_map.py -rd configs=$(subst $(space),,$(IR_CONFIGS)) \
	  -rd out=$(IR_MAPS) -rd scale=$(IR_SCALE) -rd run=$(IR_RUN) -rd blocks='u_tile[0-9]'
