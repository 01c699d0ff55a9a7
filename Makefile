# ============================================================================
# Makefile: Carnforth-MLSE build, placement and checks
# ============================================================================

THREADS  ?= 8
SIGNOFF_JOBS ?= $(THREADS)
STAGE    := python3 flow/common/stage.py
# OpenROAD keeps some objects in tables hashed by their addresses. Every
# session runs without address randomization, so that a step which visits
# such a table before any other thread has allocated repeats its order.
FIXED_ADDRESSES := setarch --addr-no-randomize
OPENROAD := $(FIXED_ADDRESSES) openroad -no_init -exit -threads $(THREADS)
GUI      := QT_QPA_PLATFORM=offscreen $(FIXED_ADDRESSES) openroad -no_init -no_splash -gui -exit
CHECK    := $(FIXED_ADDRESSES) openroad -no_init -exit -python scripts/check_floorplan.py
SETUP    := flow/common/setup.tcl

export FLOW_HOME ?= /opt/orfs/flow
export THREADS

.PHONY: all tile synth-tile floorplan-tile pdn-tile pins-tile bitslice-tile global-place-tile \
        spares-tile repair-tile place-tile bitslice-report-tile timing-tile image-tile ci-tile early-tile \
        cts-tile global-route-tile route-tile fill-tile final-tile gds-tile views-tile timing-cts-tile \
        timing-route-tile timing-final-tile bitslice-final-tile image-final-tile handoff-tile \
        clean-build rebuild

all: tile top

# A stage of a level: $(call level_stage,LEVEL,STAGE,AFTER,SCRIPT,INPUTS,OPTIONS)
# It runs the script in OpenROAD when the content of its inputs, or the
# stage before it, has changed, and leaves build/LEVEL/STAGE.odb.
level_stage = $(STAGE) $(1) $(2) --after $(3) --inputs $(4) $(SETUP) $(5) $(6) \
    --outputs build/$(1)/$(2).odb -- env BUILD_DIR=build/$(1) $(OPENROAD) $(4)

# ================================================================== mlse_tile
TILE     := flow/mlse_tile
TILE_SDC := constraints/mlse_grade.sdc constraints/mlse_tile.sdc constraints/mlse_tile.func.sdc constraints/mlse_tile.shift.sdc
TILE_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' designs/mlse_tile.json)

tile: place-tile bitslice-report-tile timing-tile image-tile

synth-tile:
	$(STAGE) mlse_tile synth --inputs $(TILE_RTL) $(TILE)/config.mk constraints/mlse_grade.sdc flow/common/synth.sh \
	    flow/common/synth_summary.py \
	    --outputs build/mlse_tile/1_synth.v -- flow/common/synth.sh mlse_tile
	@cat build/mlse_tile/synth_summary.rpt

floorplan-tile: synth-tile
	$(call level_stage,mlse_tile,floorplan,synth,$(TILE)/floorplan.tcl,flow/common/scan_swap.tcl)

pdn-tile: floorplan-tile
	$(call level_stage,mlse_tile,pdn,floorplan,$(TILE)/pdn.tcl)

pins-tile: pdn-tile
	$(call level_stage,mlse_tile,pins,pdn,$(TILE)/pins.tcl)

bitslice-tile: pins-tile
	$(call level_stage,mlse_tile,bitslice,pins,$(TILE)/bitslice.tcl)

spares-tile: bitslice-tile
	$(call level_stage,mlse_tile,spares,bitslice,$(TILE)/spares.tcl,flow/common/spares.tcl)

global-place-tile: spares-tile
	$(call level_stage,mlse_tile,global_place,spares,$(TILE)/global_place.tcl,flow/common/scan_stitch.tcl $(TILE_SDC))

repair-tile: global-place-tile
	$(call level_stage,mlse_tile,repair,global_place,$(TILE)/repair.tcl,$(TILE_SDC))

place-tile: repair-tile
	$(call level_stage,mlse_tile,detail_place,repair,$(TILE)/detail_place.tcl)

bitslice-report-tile: place-tile
	$(STAGE) mlse_tile bitslice_report --after detail_place --inputs $(TILE)/bitslice_report.tcl $(SETUP) \
	    --outputs build/mlse_tile/bitslice.rpt -- env BUILD_DIR=build/mlse_tile $(OPENROAD) $(TILE)/bitslice_report.tcl
	@tail -2 build/mlse_tile/bitslice.rpt

timing-tile: place-tile
	for mode in func shift; do \
	    $(STAGE) mlse_tile timing_$$mode --after detail_place --inputs flow/common/timing_report.tcl $(SETUP) $(TILE_SDC) \
	        --outputs build/mlse_tile/timing_$$mode.rpt -- env BUILD_DIR=build/mlse_tile LEVEL=mlse_tile MODE=$$mode \
	        TIMING_STAGE=detail_place $(OPENROAD) flow/common/timing_report.tcl || exit 1; \
	    sed -n 2,3p build/mlse_tile/timing_$$mode.rpt; \
	done

image-tile: place-tile
	$(STAGE) mlse_tile image --after detail_place --inputs flow/common/image.tcl $(SETUP) \
	    --outputs build/mlse_tile/detail_place.png -- env BUILD_DIR=build/mlse_tile IMAGE_STAGE=detail_place $(GUI) flow/common/image.tcl

# ---------------------------------------------------------- tile back end
# Clock tree, routing, fill and the hand-off views of the placed tile.
TILE_VIEWS_DIR := build/mlse_tile/views

# Slack and clock tree of a stage in both modes: $(call tile_timing,STAGE,PARASITICS)
tile_timing = for mode in func shift; do \
    $(STAGE) mlse_tile timing_$(1)_$$mode --after $(1) --inputs $(TILE)/stage_timing.tcl $(SETUP) $(TILE_SDC) \
        --outputs build/mlse_tile/timing_$(1)_$$mode.rpt -- env BUILD_DIR=build/mlse_tile TIMING_STAGE=$(1) \
        MODE=$$mode PARASITICS=$(2) $(OPENROAD) $(TILE)/stage_timing.tcl || exit 1; \
    sed -n 1,21p build/mlse_tile/timing_$(1)_$$mode.rpt; \
done

cts-tile: place-tile
	$(call level_stage,mlse_tile,cts,detail_place,$(TILE)/cts.tcl,$(TILE_SDC))
	$(call level_stage,mlse_tile,cts_repair,cts,$(TILE)/cts_repair.tcl,$(TILE_SDC))

global-route-tile: cts-tile
	$(call level_stage,mlse_tile,global_route,cts_repair,$(TILE)/global_route.tcl,$(TILE_SDC))

route-tile: global-route-tile
	$(call level_stage,mlse_tile,detail_route,global_route,flow/common/detail_route.tcl)

fill-tile: route-tile
	$(call level_stage,mlse_tile,fill,detail_route,flow/common/fill.tcl)

final-tile: fill-tile
	$(STAGE) mlse_tile final --after fill --inputs flow/common/final.tcl $(SETUP) \
	    --outputs build/mlse_tile/final.odb build/mlse_tile/final.def build/mlse_tile/final.v build/mlse_tile/final.spef \
	    -- env BUILD_DIR=build/mlse_tile $(OPENROAD) flow/common/final.tcl

gds-tile: final-tile
	$(STAGE) mlse_tile gds --after final --inputs flow/common/gds.py --outputs build/mlse_tile/final.gds \
	    -- env BUILD_DIR=build/mlse_tile python3 flow/common/gds.py

# One corner in each session, so that each model keeps its own
# clock-to-output.
views-tile: final-tile
	$(STAGE) mlse_tile views_ss --after final --inputs $(TILE)/views.tcl flow/common/latency.tcl flow/common/model_checks.tcl $(SETUP) $(TILE_SDC) \
	    --outputs $(TILE_VIEWS_DIR)/mlse_tile.lef $(TILE_VIEWS_DIR)/mlse_tile_ss.lib $(TILE_VIEWS_DIR)/mlse_tile_ss.latency \
	    -- env BUILD_DIR=build/mlse_tile FLOW_CORNERS=slow $(OPENROAD) $(TILE)/views.tcl
	$(STAGE) mlse_tile views_tt --after final --inputs $(TILE)/views.tcl flow/common/latency.tcl flow/common/model_checks.tcl $(SETUP) $(TILE_SDC) \
	    --outputs $(TILE_VIEWS_DIR)/mlse_tile_tt.lib $(TILE_VIEWS_DIR)/mlse_tile_tt.latency \
	    -- env BUILD_DIR=build/mlse_tile FLOW_CORNERS=typical $(OPENROAD) $(TILE)/views.tcl
	$(STAGE) mlse_tile views_ff --after final --inputs $(TILE)/views.tcl flow/common/latency.tcl flow/common/model_checks.tcl $(SETUP) $(TILE_SDC) \
	    --outputs $(TILE_VIEWS_DIR)/mlse_tile_ff.lib $(TILE_VIEWS_DIR)/mlse_tile_ff.latency \
	    -- env BUILD_DIR=build/mlse_tile FLOW_CORNERS=fast $(OPENROAD) $(TILE)/views.tcl

timing-cts-tile: cts-tile
	$(call tile_timing,cts_repair,placement)

timing-route-tile: global-route-tile
	$(call tile_timing,global_route,global_routing)

timing-final-tile: final-tile
	$(call tile_timing,final,extracted)

# bitslice_report.tcl reads detail_place.odb in BUILD_DIR, so the final
# database is linked under that name in a folder of its own.
bitslice-final-tile: final-tile
	mkdir -p build/mlse_tile/bitslice_final
	ln -sf ../final.odb build/mlse_tile/bitslice_final/detail_place.odb
	$(STAGE) mlse_tile bitslice_final --after final --inputs $(TILE)/bitslice_report.tcl $(SETUP) \
	    --outputs build/mlse_tile/bitslice_final/bitslice.rpt -- env BUILD_DIR=build/mlse_tile/bitslice_final \
	    BITSLICE_SITES=build/mlse_tile/bitslice_sites.tsv $(OPENROAD) $(TILE)/bitslice_report.tcl
	@tail -2 build/mlse_tile/bitslice_final/bitslice.rpt

image-final-tile: final-tile
	$(STAGE) mlse_tile final_image --after final --inputs flow/common/route_image.tcl $(SETUP) \
	    --outputs build/mlse_tile/final.png -- env BUILD_DIR=build/mlse_tile $(GUI) flow/common/route_image.tcl

handoff-tile: gds-tile views-tile timing-cts-tile timing-final-tile bitslice-final-tile image-final-tile

# CI takes the tile through global placement and then checks constraints,
# supplies, the floorplan and the scan targets on that database.
ci-tile: global-place-tile
	env BUILD_DIR=build/mlse_tile python3 flow/common/ci_check.py mlse_tile global_place --threads $(THREADS)
	$(CHECK) mlse_tile build/mlse_tile/global_place.odb --floorplan build/mlse_tile/spares.odb --spares build/mlse_tile/spares.tsv

early-tile: global-place-tile
	signoff run signoff/mlse_tile.toml --early build/mlse_tile/global_place.odb

# ================================================================== mlse_top
-include flow/mlse_top/top.mk
include formal/formal.mk

# =================================================================== hand-off
# Every view that chip integration takes, in build/handoff with a manifest.
# The SPEF comes from the last sign-off run of each level, which must have
# read the databases handed off, so the target fails until make signoff has
# run on them.
.PHONY: handoff
# SIGNOFF_OUT names the sign-off runs whose extraction is handed off.
SIGNOFF_OUT ?= build/signoff
handoff: handoff-tile handoff-top
	python3 scripts/handoff.py --out build/handoff --signoff $(SIGNOFF_OUT) --threads $(THREADS)

# ======================================================================== CI
# Model tests, function sign-off of both levels, the tile through global
# placement with its checks, and early sign-off of both levels.
.PHONY: ci
ci:
	THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/ci.sh

# =================================================================== sign-off
# Both levels to GDS, the sign-off command on each and the project's own
# checks. From a clean checkout this rebuilds every stage.
.PHONY: signoff record
signoff:
	THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff.sh

# The figures of runs/signoff.csv, which the record check compares with.
# Run by hand after a change that moves them, on built levels, and commit
# the file. The top's run takes the tile's run beside it.
record:
	signoff run signoff/mlse_tile.toml -j $(SIGNOFF_JOBS) --record --out build/signoff-record/mlse_tile
	signoff run signoff/mlse_top.toml -j $(SIGNOFF_JOBS) --record --out build/signoff-record/mlse_top \
	    -D tile_report=build/signoff-record/mlse_tile/report.json

# The 885.4 MHz grade on the built layout: the timing checks but sdc, whose
# target is the 937.5 MHz grade's period, and power, each level into a
# folder of its own.
# The workload runs at the same period, so that power follows the clock, and
# the top counts each tile with the power of the tile's run at that period.
# The tile's run takes lvs as well, because the top accepts a tile run only
# where that run has read the tile's GDS.
BASE_PERIOD := 1129.4
BASE_OUT    := build/signoff-base
BASE_BENCH  := -D "workload=test=workload +period_ns=1.1294"
BASE_CHECKS := corners,parasitics,slack,clocks,electrical,constrained,exceptions,power
.PHONY: base-grade
base-grade:
	MLSE_CLK_PERIOD=$(BASE_PERIOD) signoff run signoff/mlse_tile.toml -j $(SIGNOFF_JOBS) $(BASE_BENCH) \
	    --only $(BASE_CHECKS),lvs --out $(BASE_OUT)/mlse_tile
	MLSE_CLK_PERIOD=$(BASE_PERIOD) signoff run signoff/mlse_top.toml -j $(SIGNOFF_JOBS) $(BASE_BENCH) \
	    -D tile_report=$(BASE_OUT)/mlse_tile/report.json --only $(BASE_CHECKS) --out $(BASE_OUT)/mlse_top

# ================================================================== cleaning
clean-build:
	rm -rf build/mlse_tile build/mlse_top

# Every stage again, as from a clean checkout.
# The views folder that this make exported is looked up again after the
# clean.
rebuild:
	$(MAKE) clean-build
	env -u TILE_VIEWS $(MAKE) all
