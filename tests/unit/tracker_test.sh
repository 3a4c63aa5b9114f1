#!/usr/bin/env bash
# =============================================================================
# tracker_test.sh : build and run the tracker unit test
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=$root/build/loop/tracker
models=$work/models
mkdir -p "$models"

# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------

# The kit's ICG model reads its inputs through timing-check nets that only an
# SDF run drives, so the run-time copy uses the pins directly.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
    awk '/^primitive altos_latch /{f=1} f{print} f&&/^endprimitive/{exit}' "$cells"
    awk '/^module ICGx1_ASAP7_75t_R /{f=1} f&&/\/\/ Timing/{skip=1} f&&/^endmodule/{skip=0} f&&!skip{print} f&&/^endmodule/{exit}' "$cells" |
        sed 's/delayed_//g; /wire ENA, SE, CLK;/d'
} > "$models/icg.v"
grep -q "module ICGx1_ASAP7_75t_R" "$models/icg.v"

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tracker_tb -Mdir "$work/obj" -o tracker_tb \
    "$rtl/clock_gate.sv" "$rtl/tracker.sv" \
    "$models/icg.v" "$root/tests/unit/tracker_tb.sv" > "$work/build.log" 2>&1 ||
    { tail -20 "$work/build.log"; echo "UNIT FAIL tracker (build)"; exit 1; }

"$work/obj/tracker_tb" | tee "$work/run.log"
grep -q "^UNIT PASS tracker$" "$work/run.log"
