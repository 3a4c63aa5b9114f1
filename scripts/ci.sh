#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks with a pass and fail count
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

signoff_verdict() {
    local out=$1
    shift
    signoff run signoff/nubrel_tae.toml "$@" --out "$out" | tee "$out.txt"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$out.txt" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# Function
step function          signoff_verdict build/ci/function --only lock,design,bench,mutants,coverage
step coefficients      python3 scripts/farrow_coefficients.py --check
step divider           tests/divider/run.sh
step unit              make unit

# Flow through global placement
step flow_place        make place
step early             signoff_verdict build/ci/early --early build/flow/results/asap7/nubrel_tae/base/3_3_place_gp.odb
step floorplan_check   make check-floorplan
step xcheck            tests/xcheck/run.sh

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
