#!/usr/bin/env bash
# ============================================================================
# run_farrow_engine.sh : build and run the Farrow engine unit testbench
# ============================================================================

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
work="${root}/build/engine/unit"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

for tool in python3 verilator; do
    if ! command -v "${tool}" > /dev/null; then
        echo "missing tool: ${tool}"
        echo "UNIT FAIL"
        exit 1
    fi
done

if [ ! -f "${cells}" ]; then
    echo "missing ASAP7 cell model: ${cells}"
    echo "UNIT FAIL"
    exit 1
fi

# Generated package
if ! python3 "${root}/scripts/farrow_coefficients.py" --check > /dev/null; then
    echo "rtl/farrow_coefficients_pkg.sv is not what scripts/farrow_coefficients.py generates"
    echo "UNIT FAIL"
    exit 1
fi

# Build
mkdir -p "${work}"
verilator --binary --timing -j 4 \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps \
    --Mdir "${work}/obj" --top farrow_engine_tb \
    "${root}/rtl/farrow_coefficients_pkg.sv" \
    "${root}/rtl/clock_gate.sv" \
    "${root}/rtl/farrow_compressor.sv" \
    "${root}/rtl/farrow_subfilter.sv" \
    "${root}/rtl/farrow_horner_step.sv" \
    "${root}/rtl/farrow_channel.sv" \
    "${root}/rtl/farrow_history.sv" \
    "${root}/rtl/farrow_engine.sv" \
    "${root}/rtl/egress.sv" \
    "${cells}" \
    "${root}/tests/unit/farrow_engine_tb.sv" \
    > "${work}/build.log" 2>&1 || {
    tail -n 20 "${work}/build.log"
    echo "UNIT FAIL"
    exit 1
}

# Run, with plusargs passed through (+seed=N, +reads=N, +perturb)
timeout 300 "${work}/obj/Vfarrow_engine_tb" "$@" > "${work}/run.log" 2>&1 || true
grep -v '^- ' "${work}/run.log"

if [ "$(grep -E '^UNIT (PASS|FAIL)$' "${work}/run.log" | tail -n 1)" != "UNIT PASS" ]; then
    if ! grep -q '^UNIT FAIL$' "${work}/run.log"; then
        echo "UNIT FAIL"
    fi
    exit 1
fi
