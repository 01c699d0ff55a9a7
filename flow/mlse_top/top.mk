# ============================================================================
# top.mk: mlse_top synthesis, placement and checks
# ============================================================================
# Included by the Makefile, whose STAGE, OPENROAD, GUI, CHECK, SETUP and
# level_stage it uses.

TOP       := flow/mlse_top
TOP_SETUP := $(TOP)/setup.tcl $(TOP)/views.tcl
TOP_RTL   := $(sort $(wildcard rtl/*.sv))
TOP_SDC   := constraints/mlse_grade.sdc constraints/mlse_top.sdc constraints/mlse_top.func.sdc constraints/mlse_top.shift.sdc

# The routed tile's views are used once its back end has written them.
# Otherwise they are written here from the tile's placed database, unless
# TILE_VIEWS names a folder that already holds them.
TILE_DB           ?= build/mlse_tile/detail_place.odb
TILE_ROUTED_VIEWS := build/mlse_tile/views
export TILE_VIEWS ?= $(if $(wildcard $(TILE_ROUTED_VIEWS)/mlse_tile.lef),$(TILE_ROUTED_VIEWS),build/mlse_top/tile)
TILE_VIEW_FILES   := $(TILE_VIEWS)/mlse_tile.lef $(TILE_VIEWS)/mlse_tile_ss.lib $(TILE_VIEWS)/mlse_tile_ff.lib \
                     $(TILE_VIEWS)/mlse_tile_ss.latency
TILE_VIEW_SOURCES := $(TILE_DB) $(TOP)/tile_views.tcl $(TOP)/views.tcl $(SETUP) flow/common/latency.tcl \
                     constraints/mlse_grade.sdc constraints/mlse_tile.sdc constraints/mlse_tile.func.sdc
TILE_VIEW_TARGET  := $(if $(filter build/mlse_top/tile,$(TILE_VIEWS)),tile-views-top)

.PHONY: bumps-top top synth-top tile-views-top tile-view-typical-top floorplan-top place-top timing-top image-top \
        congestion-top check-top early-top cts-top timing-cts-top global-route-top timing-route-top \
        route-top eco-top fill-top final-top gds-top timing-final-top image-final-top handoff-top

top: place-top timing-top image-top

# ---------------------------------------------------------------- synthesis
synth-top:
	$(STAGE) mlse_top synth --inputs $(TOP_RTL) $(TOP)/config.mk constraints/mlse_grade.sdc flow/common/synth.sh flow/common/synth_summary.py \
	    --outputs build/mlse_top/1_synth.v -- flow/common/synth.sh mlse_top
	@cat build/mlse_top/synth_summary.rpt

# --------------------------------------------------------------- tile views
# One corner in each session, so that each view keeps its own clock-to-output.
tile-views-top: $(if $(filter build/mlse_tile/detail_place.odb,$(TILE_DB)),place-tile)
	$(STAGE) mlse_top tile_views_ss --inputs $(TILE_VIEW_SOURCES) \
	    --outputs $(TILE_VIEWS)/mlse_tile.lef $(TILE_VIEWS)/mlse_tile_ss.lib $(TILE_VIEWS)/mlse_tile_ss.latency \
	    -- env BUILD_DIR=build/mlse_top FLOW_CORNERS=slow TILE_DB=$(TILE_DB) $(OPENROAD) $(TOP)/tile_views.tcl
	$(STAGE) mlse_top tile_views_ff --inputs $(TILE_VIEW_SOURCES) \
	    --outputs $(TILE_VIEWS)/mlse_tile_ff.lib $(TILE_VIEWS)/mlse_tile_ff.latency \
	    -- env BUILD_DIR=build/mlse_top FLOW_CORNERS=fast TILE_DB=$(TILE_DB) $(OPENROAD) $(TOP)/tile_views.tcl

# No flow stage times the top at the typical corner, so only sign-off needs
# this view.
tile-view-typical-top: $(if $(filter build/mlse_tile/detail_place.odb,$(TILE_DB)),place-tile)
	$(STAGE) mlse_top tile_views_tt --inputs $(TILE_VIEW_SOURCES) \
	    --outputs $(TILE_VIEWS)/mlse_tile_tt.lib $(TILE_VIEWS)/mlse_tile_tt.latency \
	    -- env BUILD_DIR=build/mlse_top FLOW_CORNERS=typical TILE_DB=$(TILE_DB) $(OPENROAD) $(TOP)/tile_views.tcl

# ---------------------------------------------------------------- floorplan
floorplan-top: synth-top $(TILE_VIEW_TARGET)
	$(call level_stage,mlse_top,floorplan,synth,$(TOP)/floorplan.tcl,$(TOP_SETUP) build/mlse_top/1_synth.v \
	    $(TILE_VIEW_FILES) flow/common/scan_swap.tcl)
	$(call level_stage,mlse_top,pins,floorplan,$(TOP)/pins.tcl,$(TOP_SETUP))
	$(call level_stage,mlse_top,pdn,pins,$(TOP)/pdn.tcl,$(TOP_SETUP))
	$(call level_stage,mlse_top,spares,pdn,$(TOP)/spares.tcl,$(TOP_SETUP) flow/common/spares.tcl)

# The IR-drop feed points of sign-off, written under the die's bumps on the
# power grid.
bumps-top: floorplan-top
	env BUILD_DIR=build/mlse_top $(OPENROAD) scripts/bumps.tcl

# ---------------------------------------------------------------- placement
place-top: floorplan-top
	$(call level_stage,mlse_top,global_place,spares,$(TOP)/global_place.tcl,$(TOP_SETUP) $(TOP_SDC) \
	    flow/common/scan_stitch.tcl)
	$(call level_stage,mlse_top,repair,global_place,$(TOP)/repair.tcl,$(TOP_SETUP) $(TOP_SDC))
	$(call level_stage,mlse_top,detail_place,repair,$(TOP)/detail_place.tcl,$(TOP_SETUP))

# --------------------------------------------------------------- clock tree
cts-top: place-top
	$(call level_stage,mlse_top,cts,detail_place,$(TOP)/cts.tcl,$(TOP_SETUP) $(TOP_SDC) $(TOP)/tile_ports.tcl \
	    $(TOP)/schedule.tcl)
	$(call level_stage,mlse_top,scan_order,cts,$(TOP)/scan_order.tcl,$(TOP_SETUP) $(TOP_SDC) flow/common/scan_stitch.tcl \
	    $(TOP)/schedule.tcl)
	$(call level_stage,mlse_top,cts_repair,scan_order,$(TOP)/cts_repair.tcl,$(TOP_SETUP) $(TOP_SDC) $(TOP)/hold.tcl)

# ------------------------------------------------------------------ routing
global-route-top: cts-top
	$(call level_stage,mlse_top,global_route,cts_repair,$(TOP)/global_route.tcl,$(TOP_SETUP) $(TOP_SDC) $(TOP)/hold.tcl)
	@sed -n '/Final congestion report/,/^Total/p' build/mlse_top/logs/global_route.log

# Detailed route, then hold and electrical repair on the routed top's own
# extraction with the changed nets routed again, in one session.
route-top: global-route-top
	$(STAGE) mlse_top route --after global_route --inputs $(TOP)/route.tcl $(TOP)/hold.tcl $(SETUP) $(TOP_SETUP) $(TOP_SDC) \
	    --outputs build/mlse_top/detail_route.odb build/mlse_top/eco.odb \
	    -- env BUILD_DIR=build/mlse_top $(OPENROAD) $(TOP)/route.tcl

# Fresh extraction and timing of the repaired top at SS, TT and FF in both
# modes, failing on any negative setup or hold slack.
eco-top: route-top $(if $(TILE_VIEW_TARGET),tile-view-typical-top)
	$(call top_timing,eco,extracted,1)

# --------------------------------------------------------- fill and hand-off
fill-top: eco-top
	$(STAGE) mlse_top fill --after route --inputs flow/common/fill.tcl $(SETUP) $(TOP_SETUP) --outputs build/mlse_top/fill.odb \
	    -- env BUILD_DIR=build/mlse_top ROUTED_STAGE=eco $(OPENROAD) flow/common/fill.tcl

final-top: fill-top
	$(STAGE) mlse_top final --after fill --inputs flow/common/final.tcl $(TOP_SETUP) $(SETUP) \
	    --outputs build/mlse_top/final.odb build/mlse_top/final.def build/mlse_top/final.v build/mlse_top/final.spef \
	    -- env BUILD_DIR=build/mlse_top $(OPENROAD) flow/common/final.tcl

gds-top: final-top
	$(STAGE) mlse_top gds --after final --inputs flow/common/gds.py $(TILE_VIEWS)/mlse_tile.lef build/mlse_tile/final.gds \
	    --outputs build/mlse_top/final.gds -- env BUILD_DIR=build/mlse_top python3 flow/common/gds.py

image-final-top: final-top
	$(STAGE) mlse_top final_image --after final --inputs flow/common/route_image.tcl $(TOP_SETUP) $(SETUP) \
	    --outputs build/mlse_top/final.png -- env BUILD_DIR=build/mlse_top $(GUI) flow/common/route_image.tcl

handoff-top: gds-top timing-final-top image-final-top

# Slack and clock tree of a stage in both modes at SS, TT and FF:
# $(call top_timing,STAGE,PARASITICS[,1 to fail on negative slack])
top_timing = for mode in func shift; do \
    $(STAGE) mlse_top timing_$(1)_$$mode --after $(if $(filter eco,$(1)),route,$(1)) \
        --inputs $(TOP)/stage_timing.tcl $(TOP)/tile_ports.tcl $(TOP)/schedule.tcl $(TOP)/views.tcl $(SETUP) $(TOP_SDC) $(TILE_VIEWS)/mlse_tile_tt.lib \
        $(wildcard $(TILE_VIEWS)/*.latency) \
        --outputs build/mlse_top/timing_$(1)_$$mode.rpt -- env BUILD_DIR=build/mlse_top TIMING_STAGE=$(1) \
        MODE=$$mode PARASITICS=$(2) SLACK_CHECK=$(or $(3),0) $(OPENROAD) $(TOP)/stage_timing.tcl || exit 1; \
done

timing-cts-top: cts-top $(if $(TILE_VIEW_TARGET),tile-view-typical-top)
	$(call top_timing,cts_repair,placement)

timing-route-top: global-route-top $(if $(TILE_VIEW_TARGET),tile-view-typical-top)
	$(call top_timing,global_route,global_routing)

timing-final-top: final-top $(if $(TILE_VIEW_TARGET),tile-view-typical-top)
	$(call top_timing,final,extracted)

# ------------------------------------------------------------------ reports
timing-top: place-top
	for mode in func shift; do \
	    $(STAGE) mlse_top timing_$$mode --after detail_place \
	        --inputs $(TOP)/timing.tcl $(TOP)/views.tcl flow/common/timing_report.tcl $(SETUP) $(TOP_SDC) \
	        --outputs build/mlse_top/timing_$$mode.rpt -- env BUILD_DIR=build/mlse_top LEVEL=mlse_top MODE=$$mode \
	        TIMING_STAGE=detail_place $(OPENROAD) $(TOP)/timing.tcl || exit 1; \
	    sed -n 2,3p build/mlse_top/timing_$$mode.rpt; \
	done

image-top: place-top
	$(STAGE) mlse_top image --after detail_place --inputs $(TOP)/image.tcl $(TOP_SETUP) $(SETUP) \
	    --outputs build/mlse_top/detail_place.png -- env BUILD_DIR=build/mlse_top $(GUI) $(TOP)/image.tcl

congestion-top: place-top
	$(STAGE) mlse_top congestion --after detail_place --inputs $(TOP)/congestion.tcl $(TOP_SETUP) $(SETUP) \
	    --outputs build/mlse_top/congestion_spine.rpt -- env BUILD_DIR=build/mlse_top $(OPENROAD) $(TOP)/congestion.tcl
	@cat build/mlse_top/congestion_spine.rpt

# ------------------------------------------------------------------- checks
check-top: place-top
	$(CHECK) mlse_top build/mlse_top/detail_place.odb --spares build/mlse_top/spares.tsv

early-top: place-top $(if $(TILE_VIEW_TARGET),tile-view-typical-top)
	signoff run signoff/mlse_top.toml --early build/mlse_top/detail_place.odb -D tile_views=$(TILE_VIEWS)
