# ============================================================================
# steps.sh: counted steps for ci.sh and signoff.sh
# ============================================================================

threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-$threads}
passed=0
failed=0
failures=()
apart_steps=()
apart_logs=build/steps

count() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "--- $name: passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAILED (exit $status) in $seconds s"
    fi
}

step() {
    local name=$1 start=$SECONDS status
    shift
    echo "=== $name"
    "$@"
    status=$?
    count "$name" "$status" $((SECONDS - start))
    return "$status"
}

# ------------------------------------------------------ steps side by side
# A step started with apart runs in the background into a log of its own.
# collect waits for each in the order started and prints its log whole, so
# the output of steps that overlap never interleaves.
apart() {
    local name=$1
    shift
    mkdir -p "$apart_logs"
    rm -f "$apart_logs/$name.seconds"
    echo "=== $name: started apart, log in $apart_logs/$name.log"
    (
        start=$SECONDS
        "$@" > "$apart_logs/$name.log" 2>&1
        status=$?
        echo $((SECONDS - start)) > "$apart_logs/$name.seconds"
        exit "$status"
    ) &
    apart_steps+=("$name $!")
}

collect() {
    local entry name pid status seconds
    for entry in "${apart_steps[@]}"; do
        name=${entry% *}
        pid=${entry##* }
        wait "$pid"
        status=$?
        seconds=$(cat "$apart_logs/$name.seconds" 2>/dev/null || echo "?")
        echo "=== $name"
        cat "$apart_logs/$name.log"
        count "$name" "$status" "$seconds"
    done
    apart_steps=()
}

# A step still running apart is waited for and counted here.
summary() {
    local name
    collect
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$1: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
