# ============================================================================
# steps.sh: counted steps for ci.sh and signoff.sh
# ============================================================================

threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-$threads}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

summary() {
    local name
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$1: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
