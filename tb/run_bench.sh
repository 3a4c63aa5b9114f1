#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the top-level testbench and run its tests
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# --case FILE builds a wrapper of the bench from tests/cases instead, whose
# named runs must each be stopped by the seed_write check
case_file=
if [ "${1:-}" = "--case" ]; then
    case_file=${2:-}
    shift 2 || true
    if [ ! -f "$case_file" ] || [ $# -eq 0 ]; then
        echo "run_bench: --case needs a file and at least one test" >&2
        exit 1
    fi
fi

tests_all="workload div_sync reset time_jump pull_in steps commands_gaps registers saturation seed_collision rounds"
tests=${*:-model $tests_all}
period_ns=0.941
work=${BENCH_WORK:-build/bench}
models=$work/models

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/verilog" ]; then
    echo "run_bench: FLOW_HOME does not hold the ASAP7 platform" >&2
    exit 1
fi
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$models"

# ----------------------------------------------------------------------------
# Kit models, copied at run time
# ----------------------------------------------------------------------------

extract() {
    local cell=$1
    local file
    file=$(grep -l "^module $cell " "$kit"/stdcell/*.v | head -n 1)
    if [ -z "$file" ]; then
        echo "run_bench: no model of $cell in the kit" >&2
        exit 1
    fi
    sed -n "/^module $cell /,/^endmodule/p" "$file"
}

# The clock gate reads its inputs through the delayed nets of its timing
# checks, which nothing drives without SDF, so they are tied to the pins.
{
    sed -n '/^primitive altos_latch /,/^endprimitive/{p;/^endprimitive/q}' "$kit"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    extract ICGx1_ASAP7_75t_R \
        | sed 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA;\n\twire delayed_SE = SE;\n\twire delayed_CLK = CLK;/'
    extract INVx2_ASAP7_75t_R
    extract AO22x2_ASAP7_75t_R
} > "$models/asap7_cells.v"

if ! grep -q "wire delayed_CLK = CLK;" "$models/asap7_cells.v"; then
    echo "run_bench: clock gate model not in the expected form" >&2
    exit 1
fi

# The kit's macro models OR each write into the old word
for macro in fakeram7_256x34 fakeram_256x64; do
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$macro.v" > "$models/$macro.v"
    if ! grep -q "mem\[addr_in\] <= wd_in;" "$models/$macro.v"; then
        echo "run_bench: write of $macro not corrected" >&2
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Model self-check
# ----------------------------------------------------------------------------

failed=0
if [[ " $tests " == *" model "* ]]; then
    verilator --binary --timing -j ${BENCH_JOBS:-4} -Wno-fatal \
        --top-module nubrel_model_check \
        -Mdir "$work/model_obj" -o nubrel_model_check \
        rtl/farrow_coefficients_pkg.sv tb/nubrel_model_pkg.sv tb/nubrel_model_check.sv \
        > "$work/model_build.log" 2>&1 || {
            grep -E "%Error" "$work/model_build.log" | head -n 20
            echo "run_bench: model check build failed, see $work/model_build.log" >&2
            exit 1
        }
    set +e
    timeout 60 "$work/model_obj/nubrel_model_check" > "$work/model.log" 2>&1
    status=$?
    set -e
    if [ $status -eq 0 ] && grep -v '^- ' "$work/model.log" | tail -n 1 | grep -qx "MODEL CHECK PASS"; then
        printf '%-14s %-5s\n' model pass
    else
        printf '%-14s %-5s\n' model FAIL
        grep "MODEL CHECK" "$work/model.log" || true
        failed=1
    fi
    tests=$(echo " $tests " | sed 's/ model / /')
fi
if [ -z "${tests// /}" ]; then
    exit $failed
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rtl_files=$(ls rtl/*.sv | grep -v farrow_coefficients_pkg.sv)
top=nubrel_tae_tb
obj=$work/obj
build_log=$work/build.log
if [ -n "$case_file" ]; then
    top=$(basename "$case_file" .sv)
    obj=$work/case_obj
    build_log=$work/case_build.log
fi

# tb/seed_write_check.sv reaches inside the design, so it is built here and
# not listed as a bench source in design.json
verilator --binary --timing -j ${BENCH_JOBS:-4} -Wno-fatal \
    --top-module "$top" \
    -Mdir "$obj" -o "$top" \
    -Irtl \
    rtl/farrow_coefficients_pkg.sv $rtl_files \
    "$models/asap7_cells.v" "$models/fakeram7_256x34.v" "$models/fakeram_256x64.v" \
    tb/nubrel_model_pkg.sv tb/nubrel_tae_tb.sv tb/seed_write_check.sv $case_file \
    > "$build_log" 2>&1 || {
        grep -E "%Error" "$build_log" | head -n 20
        echo "run_bench: build failed, see $build_log" >&2
        exit 1
    }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

for test in $tests; do
    log=$work/${case_file:+case_}$test.log
    start=$(date +%s.%N)
    set +e
    timeout 60 "$obj/$top" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    set -e
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ -n "$case_file" ]; then
        # Only a clean stop by the check counts, never a crash or time-out
        if [ $status -eq 0 ] && [ "$last" = "BENCH FAIL" ] && grep -q "^seed_write_check FAILED" "$log"; then
            verdict=caught
        else
            verdict=MISSED
            failed=1
        fi
        grep "^seed_write_check FAILED" "$log" || true
    elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        verdict=pass
    else
        verdict=FAIL
        failed=1
    fi
    printf '%-14s %-5s %6.2f s  %s\n' "$test" "$verdict" "$seconds" "$(grep -E '^[a-z_]+: [0-9]+ cycles' "$log" | head -n 1)"
    grep -E '^FIGURE' "$log" || true
done

exit $failed
