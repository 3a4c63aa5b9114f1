# ============================================================================
# steps.sh : named steps with a pass and fail count
# ============================================================================

# Sourced by scripts/ci.sh and scripts/signoff.sh. Background steps write
# their log and exit status to STEP_DIR, which the caller sets.

passed=0
failed=0
failures=()
declare -A step_pid

step_count() {
    local name=$1
    local status=$2
    local seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass, $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL, $seconds s"
    fi
}

# ----------------------------------------------------------------------------
# Foreground steps
# ----------------------------------------------------------------------------

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    "$@"
    step_count "$name" $? $((SECONDS - start))
}

# ----------------------------------------------------------------------------
# Background steps
# ----------------------------------------------------------------------------

# step_start NAME [--after OTHER] COMMAND...
# The command runs with its output in STEP_DIR/NAME.log. With --after it
# waits for OTHER's exit status first, to keep two heavy steps apart, and
# then runs whatever OTHER's verdict was.
step_start() {
    local name=$1
    shift
    local after=""
    local after_pid=""
    if [ "${1:-}" = --after ]; then
        after=$2
        after_pid=${step_pid[$after]:-}
        shift 2
    fi
    mkdir -p "$STEP_DIR"
    rm -f "$STEP_DIR/$name.log" "$STEP_DIR/$name.status" "$STEP_DIR/$name.seconds"
    (
        if [ -n "$after_pid" ]; then
            while [ ! -f "$STEP_DIR/$after.status" ] && kill -0 "$after_pid" 2>/dev/null; do
                sleep 2
            done
        fi
        start=$SECONDS
        "$@" > "$STEP_DIR/$name.log" 2>&1
        status=$?
        echo $((SECONDS - start)) > "$STEP_DIR/$name.seconds"
        echo "$status" > "$STEP_DIR/$name.status"
    ) &
    step_pid[$name]=$!
}

# A step that was never started, or ended without a status, fails
step_wait() {
    local name=$1
    local pid=${step_pid[$name]:-}
    echo "=== $name"
    if [ -z "$pid" ]; then
        echo "$name was not started"
        step_count "$name" 1 0
        return
    fi
    wait "$pid"
    [ -f "$STEP_DIR/$name.log" ] && cat "$STEP_DIR/$name.log"
    local status
    status=$(cat "$STEP_DIR/$name.status" 2>/dev/null)
    if ! [[ $status =~ ^[0-9]+$ ]]; then
        echo "$name ended without an exit status"
        status=1
    fi
    step_count "$name" "$status" "$(cat "$STEP_DIR/$name.seconds" 2>/dev/null || echo 0)"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

step_summary() {
    local name
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
