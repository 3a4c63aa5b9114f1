#!/usr/bin/env bash
# =============================================================================
# correlator_test.sh : build and run the capture and correlator unit test
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=$root/build/loop/correlator
models=$work/models
mkdir -p "$models"

# -----------------------------------------------------------------------------
# Kit models
# -----------------------------------------------------------------------------

# The kit's capture macro model ORs each write into the old word, so the
# run-time copy stores the written word instead.
kit=$FLOW_HOME/platforms/asap7/verilog
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit/fakeram_256x64.v" > "$models/fakeram_256x64.v"
grep -q "mem\[addr_in\] <= wd_in;" "$models/fakeram_256x64.v"

# The kit's ICG model reads its inputs through timing-check nets that only an
# SDF run drives, so the run-time copy uses the pins directly.
cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
    awk '/^primitive altos_latch /{f=1} f{print} f&&/^endprimitive/{exit}' "$cells"
    awk '/^module ICGx1_ASAP7_75t_R /{f=1} f&&/\/\/ Timing/{skip=1} f&&/^endmodule/{skip=0} f&&!skip{print} f&&/^endmodule/{exit}' "$cells" |
        sed 's/delayed_//g; /wire ENA, SE, CLK;/d'
} > "$models/icg.v"
grep -q "module ICGx1_ASAP7_75t_R" "$models/icg.v"

# -----------------------------------------------------------------------------
# Build and run at every accepted LAGS
# -----------------------------------------------------------------------------

status=0
for lags in ${LAGS_LIST:-3 5 7}; do
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module correlator_tb -GLAGS="$lags" -Mdir "$work/obj_$lags" -o correlator_tb \
        "$rtl/clock_gate.sv" "$rtl/sram_256x64.sv" "$rtl/capture.sv" "$rtl/correlator.sv" \
        "$models/icg.v" "$models/fakeram_256x64.v" "$root/tests/unit/correlator_tb.sv" \
        > "$work/build_$lags.log" 2>&1 ||
        { tail -20 "$work/build_$lags.log"; echo "UNIT FAIL correlator (build, LAGS $lags)"; exit 1; }

    "$work/obj_$lags/correlator_tb" | tee "$work/run_$lags.log"
    grep -q "^UNIT PASS correlator$" "$work/run_$lags.log" || status=1
done
exit $status
