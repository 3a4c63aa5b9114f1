#!/usr/bin/env bash
# ============================================================================
# run_unit.sh : build and run one unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

unit=${1:-}
shift || true
extra=("$@")
runs=tests/cases/${unit}_runs.txt
work=${UNIT_WORK:-build/unit}/$unit
models=$work/models
kit=${FLOW_HOME:-}/platforms/asap7/verilog

if [ -z "$unit" ] || [ ! -f "tests/unit/${unit}_tb.sv" ] || [ ! -f "$runs" ]; then
    echo "run_unit: no testbench or run list for unit '$unit'" >&2
    exit 1
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$kit/stdcell" ]; then
    echo "run_unit: FLOW_HOME does not hold the ASAP7 platform" >&2
    exit 1
fi
if ! command -v verilator > /dev/null; then
    echo "run_unit: verilator not found" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Sources by unit
# ----------------------------------------------------------------------------

flags=(-Wno-fatal -Wno-lint -Wno-style)
macros=()
case $unit in
    config_regs)
        sources=(rtl/clock_gate.sv rtl/config_reply_queue.sv rtl/config_regs.sv)
        ;;
    tracker)
        sources=(rtl/clock_gate.sv rtl/tracker.sv)
        ;;
    correlator)
        sources=(rtl/clock_gate.sv rtl/sram_256x64.sv rtl/capture.sv rtl/correlator.sv)
        macros=(fakeram_256x64)
        ;;
    farrow_engine)
        sources=(rtl/farrow_coefficients_pkg.sv rtl/clock_gate.sv rtl/farrow_compressor.sv
                 rtl/farrow_subfilter.sv rtl/farrow_horner_step.sv rtl/farrow_channel.sv
                 rtl/farrow_history.sv rtl/farrow_engine.sv rtl/egress.sv)
        flags=()
        if ! python3 scripts/farrow_coefficients.py --check > /dev/null; then
            echo "run_unit: rtl/farrow_coefficients_pkg.sv is not what scripts/farrow_coefficients.py generates" >&2
            exit 1
        fi
        ;;
    *)
        echo "run_unit: no source list for unit '$unit'" >&2
        exit 1
        ;;
esac

# ----------------------------------------------------------------------------
# Kit models, copied at run time
# ----------------------------------------------------------------------------

mkdir -p "$models"

# The kit's clock gate reads its inputs through timing-check nets that only
# an SDF run drives, so the copy uses the pins directly.
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
    awk '/^primitive altos_latch /{f=1} f{print} f&&/^endprimitive/{exit}' "$cells"
    awk '/^module ICGx1_ASAP7_75t_R /{f=1} f&&/\/\/ Timing/{skip=1} f&&/^endmodule/{skip=0} f&&!skip{print} f&&/^endmodule/{exit}' "$cells" |
        sed 's/delayed_//g; /wire ENA, SE, CLK;/d'
} > "$models/icg.v"
if ! grep -q "module ICGx1_ASAP7_75t_R" "$models/icg.v" || grep -q "delayed_" "$models/icg.v"; then
    echo "run_unit: clock gate model not in the expected form" >&2
    exit 1
fi
sources+=("$models/icg.v")

# The kit's macro models OR each write into the old word
for macro in "${macros[@]}"; do
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$macro.v" > "$models/$macro.v"
    if ! grep -q "mem\[addr_in\] <= wd_in;" "$models/$macro.v"; then
        echo "run_unit: write of $macro not corrected" >&2
        exit 1
    fi
    sources+=("$models/$macro.v")
done

# ----------------------------------------------------------------------------
# Build, once for each parameter set in the run list
# ----------------------------------------------------------------------------

build() {
    local name=$1
    shift
    verilator --binary --timing -j 4 --timescale 1ns/1ps "${flags[@]}" "$@" \
        --top-module "${unit}_tb" -Mdir "$work/obj_$name" -o "${unit}_tb" \
        "${sources[@]}" "tests/unit/${unit}_tb.sv" > "$work/build_$name.log" 2>&1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each line of the run list holds the expected verdict, then parameters
# (-G) and plusargs (+). Plusargs given after the unit name are added to
# every run. A crash, a time-out or a run that prints no verdict never counts
# as the expected failure.
declare -A built
count=0
unexpected=0
while read -r expected arguments; do
    case "$expected" in
        ''|'#'*) continue ;;
    esac
    count=$((count + 1))

    parameters=()
    plusargs=()
    for argument in $arguments; do
        case "$argument" in
            -G*) parameters+=("$argument") ;;
            +*)  plusargs+=("$argument") ;;
            *)
                echo "run_unit: $runs: unknown argument '$argument'" >&2
                exit 1
                ;;
        esac
    done
    name=$(printf '%s' "${parameters[*]:-default}" | tr -c 'A-Za-z0-9=' '_')
    if [ -z "${built[$name]:-}" ]; then
        if ! build "$name" "${parameters[@]}"; then
            grep -E "%Error" "$work/build_$name.log" | head -n 20
            echo "run_unit: $unit did not build, see $work/build_$name.log" >&2
            exit 1
        fi
        built[$name]=1
    fi

    log=$work/run_$count.log
    set +e
    timeout 300 "$work/obj_$name/${unit}_tb" "${plusargs[@]}" "${extra[@]}" > "$log" 2>&1
    status=$?
    set -e
    grep -v '^- ' "$log" | tail -n 4 || true

    verdict=$(grep -E '^UNIT (PASS|FAIL)' "$log" | tail -n 1 | awk '{print $2}' || true)
    if [ $status -eq 124 ]; then
        verdict="time-out"
    elif [ -z "$verdict" ]; then
        verdict="no verdict (exit $status)"
    elif [ "$verdict" = PASS ] && [ $status -ne 0 ]; then
        verdict="PASS with exit $status"
    fi
    if [ "$verdict" = "$expected" ]; then
        echo "run $count ($arguments): UNIT $verdict as expected"
    else
        echo "run $count ($arguments): expected UNIT $expected, got $verdict"
        unexpected=$((unexpected + 1))
    fi
    echo
done < "$runs"

if [ $count -eq 0 ]; then
    echo "run_unit: $runs lists no runs" >&2
    exit 1
fi
echo "unit $unit: $count runs, $unexpected unexpected"
[ $unexpected -eq 0 ]
