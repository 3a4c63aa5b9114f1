#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the divider simulation
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set"
    exit 1
fi

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
work=build/clocking/divider
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The kit models are read in place. Icarus skips their edge-sensitive ifnone
# delay paths with a notice, which is harmless for a zero-delay run. It also
# notes that a forced value is evaluated once, which is what the start
# deposit wants.
iverilog -g2012 -s divider_tb -o "$work/divider_tb.vvp" \
    tests/divider/divider_tb.sv \
    rtl/clock_root.sv rtl/clock_gate.sv rtl/clock_mux.sv \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    > "$work/compile.log" 2>&1
status=$?
unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' \
    -e 'sorry: procedural continuous assignments are not yet fully supported' \
    -e 'will only be evaluated once, at the time the assignment statement is executed' \
    "$work/compile.log")
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
    cat "$work/compile.log"
    echo "divider testbench did not build"
    exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
runs=0
while read -r expected args; do
    case "$expected" in
        ''|'#'*) continue ;;
    esac
    runs=$((runs + 1))
    log="$work/run_$runs.log"
    # shellcheck disable=SC2086
    timeout 60 vvp -n "$work/divider_tb.vvp" $args > "$log" 2>&1
    grep -v '^\S*: \$finish called' "$log"
    verdict=$(grep -E '^DIVIDER (PASS|FAIL)$' "$log" | tail -n 1 | awk '{print $2}')
    last=$(grep -v '\$finish called' "$log" | tail -n 1)
    if [ "$last" != "DIVIDER $expected" ] || [ "$verdict" != "$expected" ]; then
        echo "run $runs ($args): expected DIVIDER $expected, got '${last}'"
        failed=$((failed + 1))
    else
        echo "run $runs ($args): DIVIDER $expected as expected"
    fi
    echo
done < tests/cases/divider_runs.txt

if [ $runs -eq 0 ]; then
    echo "no divider runs listed"
    exit 1
fi
echo "$runs runs, $failed unexpected"
[ $failed -eq 0 ]
