#!/usr/bin/env bash
# ============================================================================
# signoff.sh : sign-off command and the project's own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/nubrel_tae/base
out=build/signoff

source scripts/steps.sh

# Only SIGNOFF PASS is signed off, so OPEN counts as a miss here
signoff_verdict() {
    signoff run signoff/nubrel_tae.toml -j 8 --out "$out/nubrel_tae" | tee "$out/nubrel_tae.txt"
    tail -n 1 "$out/nubrel_tae.txt" | grep -q 'SIGNOFF PASS'
}

mkdir -p "$out"

step signoff         signoff_verdict
step scan_shift      tests/scan/run.sh "$results/6_final.odb"
step xcheck          tests/xcheck/run.sh "$results/6_final.odb"
step divider         tests/divider/run.sh
step divider_net     tests/divider/run.sh --netlist "$results/6_final.v"
step physical        scripts/physical_checks.sh "$results/2_floorplan.odb" "$results/6_final.odb" \
                         "$results/6_final.spef" "$out/physical"

# Bad-input cases
step physical_cases  make --no-print-directory physical-cases
step extract_cases   make --no-print-directory extract-cases

# The hand-off cases edit copies of the views in build/handoff, so the views
# are written from this final database first and not left from an earlier one
step handoff         make --no-print-directory handoff
step handoff_cases   make --no-print-directory handoff-cases

step_summary
