#!/bin/bash
# ============================================================================
# ci.sh: landing checks, each step counted
# ============================================================================
set -uo pipefail

source "$(dirname "$0")/steps.sh"

# Function, coverage and mutants at both levels; signoff exits 1 only on a
# failure that is not pending. The top's mutants are the longest step, so
# both runs start first and go on beside the flow.
apart signoff-top signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" \
    --out build/signoff-ci/mlse_top
apart signoff-tile signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants -j "$jobs" \
    --out build/signoff-ci/mlse_tile

# Model and schedule
apart model-tests env PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py
step schedule-proof python3 model/schedule.py

# Tile through global placement and its checks
step tile-placement make --no-print-directory ci-tile THREADS="$threads"
placed=$?

# Early sign-off of the tile goes apart only once its stages are built,
# because the top's step walks the same stages and must not run them twice
# at once.
if [ "$placed" -eq 0 ]; then
    apart tile-early make --no-print-directory early-tile THREADS="$threads"
else
    step tile-early make --no-print-directory early-tile THREADS="$threads"
fi

# Top through detailed placement, its floorplan check and early sign-off
step top-early make --no-print-directory early-top check-top THREADS="$threads"

summary ci
