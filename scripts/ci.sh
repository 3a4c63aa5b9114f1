#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks with a pass and fail count
# ============================================================================
set -u
cd "$(dirname "$0")/.."

STEP_DIR=build/ci/steps
source scripts/steps.sh

results=build/flow/results/asap7/nubrel_tae/base

signoff_verdict() {
    local out=$1
    shift
    signoff run signoff/nubrel_tae.toml "$@" --out "$out" | tee "$out.txt"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && tail -n 1 "$out.txt" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# ----------------------------------------------------------------------------
# Function, beside the flow
# ----------------------------------------------------------------------------

# The coefficient fit uses 4 BLAS threads for about a second, so it runs
# before anything else starts
step coefficients         python3 scripts/farrow_coefficients.py --check

# Two lanes run beside the flow, which CI holds to 8 threads (a release
# build takes FLOW_CORES of flow.mk, 12), so at most 14 threads are busy. One lane holds 4: function (-j 4), then unit
# (verilator -j 4), then early. The other holds 2: divider (verilator -j 2),
# then xcheck.
step_start function       signoff_verdict build/ci/function -j 4 --only lock,design,bench,mutants,coverage
step_start unit           --after function make unit
step_start divider        tests/divider/run.sh

# ----------------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------------

# xcheck reads only the synthesised netlist, and the early run only the
# globally placed database and the committed SDC, so each is queued as soon
# as its input exists
flow_place() {
    make synth FLOW_CORES=8 || return 1
    step_start xcheck --after divider tests/xcheck/run.sh "$results/1_2_yosys.v"
    make global-place FLOW_CORES=8 || return 1
    step_start early --after unit signoff_verdict build/ci/early -j 4 --early "$results/3_3_place_gp.odb"
    make place FLOW_CORES=8
}

step flow_place           flow_place
step floorplan_check      make check-floorplan FLOW_CORES=8

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

for name in function unit divider xcheck early; do
    step_wait "$name"
done

step_summary
