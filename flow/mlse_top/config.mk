# ============================================================================
# config.mk: ORFS synthesis settings for mlse_top
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME     = mlse_top
export DESIGN_NICKNAME = mlse_top
export PLATFORM        = asap7

# ------------------------------------------------------------------ sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/mlse_pkg.sv \
                       $(filter-out %/mlse_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/mlse_top.func.sdc

export SYNTH_HDL_FRONTEND = slang

# ------------------------------------------------------------------- macros
# The tile is a hardened block and stays a black box, so the top netlist
# does not wait for the tile views, which only the physical stages read.
export SYNTH_BLACKBOXES = mlse_tile

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY  = fake.*

# ---------------------------------------------------------------- synthesis
export CORNER             = WC
export ASAP7_USE_VT       = LVT SLVT
export ADDER_MAP_FILE     :=
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 0

# ORFS cannot read the SDC's period variable, so it is taken from the
# grade's file.
export ABC_CLOCK_PERIOD_IN_PS = $(shell awk '$$1 == "set" && $$2 == "core_period" {print $$3; exit}' \
                                   $(PROJECT_ROOT)/constraints/mlse_grade.sdc)
