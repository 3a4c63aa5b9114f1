#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation through every chain
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/run.sh [--case FILE] [--report FILE] DATABASE.odb|NETLIST.v"
case_script=""
report=""
while [ $# -gt 1 ]; do
    case $1 in
        --case)   case_script=$2; shift 2 ;;
        --report) report=$2; shift 2 ;;
        *)        echo "$usage"; exit 2 ;;
    esac
done
[ $# -eq 1 ] || { echo "$usage"; exit 2; }
source_file=$1

work=${SCAN_WORK:-build/scan}
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

[ -f "$source_file" ] || fail "no database or netlist: $source_file"
[ -z "$case_script" ] || [ -f "$case_script" ] || fail "no case script: $case_script"

# The stitch report sits beside the flow's results
if [ -z "$report" ]; then
    report=$(dirname "$source_file" | sed 's|/results/|/reports/|')/scan_chains.txt
fi
[ -f "$report" ] || fail "no stitch report: $report"

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

netlist=$work/netlist.v
case $source_file in
    *.odb)
        NETLIST_DB=$source_file NETLIST_OUT=$netlist NETLIST_CASE=$case_script \
            openroad -no_init -no_splash -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 ||
            { tail -n 5 "$work/netlist.log"; fail "netlist not written"; }
        grep -E '^(write_netlist|scan_[a-z_]+):' "$work/netlist.log"
        ;;
    *.v)
        [ -z "$case_script" ] || fail "a case script needs a database"
        cp "$source_file" "$netlist"
        ;;
    *)
        fail "$usage"
        ;;
esac

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

CHAINS_NETLIST=$netlist CHAINS_REPORT=$report CHAINS_OUT=$work/chains.args \
    openroad -no_init -no_splash -exit tests/scan/chains.tcl > "$work/chains.log" 2>&1
grep -E '^(pass|FAIL) ' "$work/chains.log"
walk=fail
grep -qx 'chains: all passed' "$work/chains.log" && walk=pass
if [ ! -s "$work/chains.args" ]; then
    tail -n 5 "$work/chains.log"
    fail "no chains found in $netlist"
fi

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

tests/cell_models.sh "$work/models" || fail "cell models not prepared"

iverilog -g2012 -o "$work/scan_tb.vvp" -s scan_tb \
    "$work"/models/cells_{R,L,SL}.v "$work"/models/fakeram7_256x34.v "$work"/models/fakeram_256x64.v \
    "$netlist" tests/scan/scan_tb.sv > "$work/build.log" 2>&1 ||
    { grep -i error "$work/build.log" | head -n 20; fail "testbench not built"; }

timeout 3600 vvp -n "$work/scan_tb.vvp" $(cat "$work/chains.args") > "$work/run.log" 2>&1
grep -E '^(chain|FIGURE|no |SHIFT)' "$work/run.log"

seconds=$(( $(date +%s) - start ))
if [ "$walk" = pass ] && grep -qx 'SHIFT PASS' "$work/run.log"; then
    echo "scan: chains and shift pass in $seconds s"
    exit 0
fi
echo "scan: netlist walk $walk, shift $(grep -q -x 'SHIFT PASS' "$work/run.log" && echo pass || echo fail), $seconds s"
echo "SCAN FAIL"
exit 1
