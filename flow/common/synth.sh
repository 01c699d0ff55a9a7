#!/bin/sh
# ============================================================================
# synth.sh: ORFS synthesis of one level into build/LEVEL
# ============================================================================
set -eu

level=$1
work=$PWD/build/$level/orfs
results=$work/results/asap7/$level/base

# ORFS judges its own steps by file dates, which a fresh checkout upsets, so
# it starts from nothing whenever this stage runs.
rm -rf "$work"

# ORFS runs clear of the project make's flags and overrides. The platform
# sets DONT_USE_CELLS itself, so only the command line can add DFFHQx4,
# which has no scan twin.
unset MAKEFLAGS MFLAGS MAKELEVEL
make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$work" \
    NUM_CORES="${THREADS:-8}" \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*" \
    "$results/1_2_yosys.v"

cp "$results/1_2_yosys.v" "build/$level/1_synth.v"
cp "$work/reports/asap7/$level/base/synth_stat.txt" "build/$level/synth_stat.txt"
python3 flow/common/synth_summary.py "build/$level/synth_stat.txt" | tee "build/$level/synth_summary.rpt"
