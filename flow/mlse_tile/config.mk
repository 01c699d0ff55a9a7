# ============================================================================
# config.mk: ORFS synthesis settings for mlse_tile
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = mlse_tile
export DESIGN_NICKNAME = mlse_tile
export PLATFORM        = asap7

# ------------------------------------------------------------------ sources
# The design's own file list, package first, as sign-off reads it.
TILE_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' \
                $(PROJECT_ROOT)/designs/mlse_tile.json)

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TILE_RTL))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/mlse_tile.func.sdc

export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------- synthesis
# The slow corner maps the logic. The kit's adder map and Yosys's own ABC
# pass stay, because without them the tile grew by a third and no path
# needed the slack gained.
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT
export SYNTH_HIERARCHICAL = 0

# ORFS cannot read the SDC's period variable, so it is taken from the
# grade's file.
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk '$$1 == "set" && $$2 == "core_period" {print $$3; exit}' \
                                   $(PROJECT_ROOT)/constraints/mlse_grade.sdc)
