#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state Icarus check of the synthesised netlist
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/results/asap7/nubrel_tae/base/1_2_yosys.v}
work=build/xcheck
cells=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$work"

[ -f "$netlist" ] || { echo "no netlist: $netlist"; echo "XCHECK FAIL"; exit 1; }

# Cell models for the three threshold flavours, with the primitives once
cat "$cells"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
    "$cells"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$work/cells_R.v"
for flavour in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$work/cells_R.v" |
        awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' > "$work/cells_${flavour}.v"
done

# Macro models without the OR on write and without the timing block
for macro in fakeram7_256x34 fakeram_256x64; do
    sed -e 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' \
        -e '/specify/,/endspecify/d' "$cells/$macro.v" > "$work/$macro.v"
done

# Divider registers get a known power-up value through their D pins for the
# first clock edge, since a counter without reset stays unknown in four-state
# simulation however its logic is written
{
    echo "initial if (!\$test\$plusargs(\"no_power_up\")) begin"
    grep -E '^ +[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ \\u_clock_root\.(count|slip_request|sync_phase)' "$netlist" | awk '{print $2 " "}' | sort -u |
        sed -e 's/^/    force dut./' -e 's/ $/ .D = 1'"'"'b0;/'
    echo "    repeat (2) @(posedge clk_fs);"
    echo "    #100;"
    grep -E '^ +[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ \\u_clock_root\.(count|slip_request|sync_phase)' "$netlist" | awk '{print $2 " "}' | sort -u |
        sed -e 's/^/    release dut./' -e 's/ $/ .D;/'
    echo "end"
} > "$work/power_up.svh"
grep -q force "$work/power_up.svh" || { echo "no divider registers found in $netlist"; echo "XCHECK FAIL"; exit 1; }

iverilog -g2012 -I "$work" -o "$work/xcheck.vvp" -s xcheck_tb \
    "$work"/cells_{R,L,SL}.v "$work"/fakeram7_256x34.v "$work"/fakeram_256x64.v \
    "$netlist" tests/xcheck/xcheck_tb.sv 2> "$work/build.log" || { cat "$work/build.log"; echo "XCHECK FAIL"; exit 1; }
shift || true
vvp -n "$work/xcheck.vvp" "$@" | tee "$work/run.log" | grep -v "^warning: ce_in" | tail -20
grep -qx "XCHECK PASS" "$work/run.log"
