#!/usr/bin/env bash
# ============================================================================
# align_buffer_run.sh : build and run the alignment buffer unit test
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set"
    exit 1
fi

platform=$FLOW_HOME/platforms/asap7/verilog
cells=$platform/stdcell
work=build/clocking/unit
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Macro model
# ----------------------------------------------------------------------------

# The kit's fakeram model ORs every write into the old word. A corrected copy
# that stores the written word is made here, outside the repository. Its
# specify block, which Icarus cannot parse and which holds only zero delays,
# is left out of the copy.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    -e '/^ *specify/,/^ *endspecify/d' \
    "$platform/fakeram7_256x34.v" > "$work/fakeram7_256x34.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/fakeram7_256x34.v" ||
   grep -q '| (mem\[addr_in\])' "$work/fakeram7_256x34.v"; then
    echo "fakeram7_256x34 model could not be corrected"
    exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

iverilog -g2012 -s align_buffer_tb -o "$work/align_buffer_tb.vvp" \
    tests/unit/align_buffer_tb.sv \
    rtl/clock_root.sv rtl/reset_sync.sv rtl/ingress.sv rtl/align_buffer.sv \
    rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_cell.sv rtl/sram_256x34.sv \
    "$work/fakeram7_256x34.v" \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    > "$work/compile.log" 2>&1
status=$?
unexpected=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log")
if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
    cat "$work/compile.log"
    echo "align_buffer testbench did not build"
    exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The macro model warns when it is selected with an unknown address or write
# enable, which counts as a failure
failed=0
runs=0
while read -r expected args; do
    case "$expected" in
        ''|'#'*) continue ;;
    esac
    runs=$((runs + 1))
    log="$work/run_$runs.log"
    # shellcheck disable=SC2086
    timeout 120 vvp -n "$work/align_buffer_tb.vvp" $args > "$log" 2>&1
    grep -v '\$finish called' "$log" | grep -v '^warning: ce_in' | tail -n 12
    last=$(grep -v '\$finish called' "$log" | tail -n 1)
    verdict=$last
    if grep -q '^warning: ce_in' "$log"; then
        echo "macro selected with an unknown address or write enable"
        verdict="UNIT FAIL"
    fi
    if [ "$last" != "UNIT $expected" ] || [ "$verdict" != "UNIT $expected" ]; then
        echo "run $runs ($args): expected UNIT $expected, got '$verdict'"
        failed=$((failed + 1))
    else
        echo "run $runs ($args): UNIT $expected as expected"
    fi
    echo
done < tests/cases/align_buffer_runs.txt

if [ $runs -eq 0 ]; then
    echo "no align_buffer runs listed"
    exit 1
fi
echo "$runs runs, $failed unexpected"
[ $failed -eq 0 ]
