#!/bin/bash
# ============================================================================
# signoff.sh: both levels to GDS, sign-off and own checks
# ============================================================================
set -uo pipefail

source "$(dirname "$0")/steps.sh"

# make exports the tile views folder that it found when it started, which
# on a clean checkout is the placed tile's. Each level's make below finds
# it again once the tile is routed.
unset TILE_VIEWS

# Detailed routing differs with the thread count, so every figure of a run
# belongs to the count that it names.
echo "signoff: $threads threads, $jobs sign-off jobs, commit $(git rev-parse --short HEAD)"

# Both levels to GDS and their hand-off views
step tile-handoff make --no-print-directory handoff-tile THREADS="$threads"
step top-handoff make --no-print-directory handoff-top THREADS="$threads"

# Sign-off of each level, the tile first
step signoff-tile signoff run signoff/mlse_tile.toml -j "$jobs"
step signoff-top signoff run signoff/mlse_top.toml -j "$jobs"

# The 885.4 MHz grade's timing and power on the same layout
step base-grade make --no-print-directory base-grade SIGNOFF_JOBS="$jobs"

# Own checks of what sign-off does not measure
mkdir -p build/own

# Flat timing of both levels, one mode a session
for mode in func shift; do
    step flat-timing-$mode env TILE_OUT=build/signoff/mlse_tile TOP_OUT=build/signoff/mlse_top MODE=$mode \
        REPORT=build/own/flat_$mode.rpt sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
done

# Tile models against flat timing, hold by pin
step model-hold env TILE_OUT=build/signoff/mlse_tile TOP_OUT=build/signoff/mlse_top VIEWS=build/mlse_tile/views \
    REPORT=build/own/model_hold.rpt sta -no_init -no_splash -threads "$threads" -exit scripts/model_hold.tcl

# Outline, pins, channels, utilization and SLVT share of the final layouts
step levels-tile openroad -no_init -exit -python scripts/check_floorplan.py mlse_tile \
    build/signoff/mlse_tile/layout/final.odb --floorplan build/mlse_tile/spares.odb \
    --spares build/mlse_tile/spares.tsv --report build/own/check_tile_final.rpt
step levels-top openroad -no_init -exit -python scripts/check_floorplan.py mlse_top \
    build/signoff/mlse_top/layout/final.odb --spares build/mlse_top/spares.tsv --report build/own/check_top_final.rpt

# IR drop of both levels per rail, bit-slice sites, scan chains and reset
step ir-sum python3 scripts/ir_sum.py --tile build/signoff/mlse_tile --top build/signoff/mlse_top
step bitslice make --no-print-directory bitslice-final-tile THREADS="$threads"
step scan-shift-tile python3 scripts/scan_shift.py mlse_tile
step scan-shift-top python3 scripts/scan_shift.py mlse_top
step xcheck scripts/xcheck

# Equivalence proofs of the top's surviving mutants
step mutant-proofs make --no-print-directory mutant-proofs

# Hold buffers of the top by endpoint class, for the run record
step hold-buffers sh -c "openroad -no_init -exit -python scripts/hold_buffers.py build/mlse_top/final.odb \
    > build/own/hold_buffers_top.rpt && cat build/own/hold_buffers_top.rpt"

summary "signoff at $threads threads"
