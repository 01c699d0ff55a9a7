#!/bin/bash
# ============================================================================
# ci.sh: landing checks, each step counted
# ============================================================================
set -uo pipefail

source "$(dirname "$0")/steps.sh"

# Model and schedule
step model-tests env PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py
step schedule-proof python3 model/schedule.py

# Function, coverage and mutants at both levels; signoff exits 1 only on a
# failure that is not pending
step signoff-tile signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff-ci/mlse_tile
step signoff-top signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff-ci/mlse_top

# Tile through global placement, its checks and early sign-off
step tile-placement make --no-print-directory ci-tile THREADS="$threads"
step tile-early make --no-print-directory early-tile THREADS="$threads"

# Top through detailed placement, its floorplan check and early sign-off
step top-early make --no-print-directory early-top check-top THREADS="$threads"

summary ci
