#!/usr/bin/env bash
# ============================================================================
# power_activity.sh : workload activity of a database's netlist
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

usage="usage: scripts/power_activity.sh DATABASE.odb OUT_DIR"
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
database=$(realpath -m "$1")
out=$(realpath -m "$2")
jobs=${POWER_JOBS:-4}

fail() {
    echo "power_activity: $1"
    echo "ACTIVITY FAIL"
    exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad verilator python3; do
    command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$out"
start=$SECONDS

# ----------------------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------------------

NETLIST_DB=$database NETLIST_OUT=$out/netlist.v \
    openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl > "$out/netlist.log" 2>&1 ||
    { tail -n 5 "$out/netlist.log"; fail "netlist not written"; }
grep '^write_netlist:' "$out/netlist.log"

liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=$(ls "$liberty"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_2*.lib* 2> /dev/null)
[ "$(echo "$libraries" | wc -w)" -eq 15 ] || fail "the 15 TT Liberty files of the kit are not all in $liberty"
# shellcheck disable=SC2086
python3 scripts/activity_cells.py "$out/netlist.v" "$out/cells.v" $libraries || fail "cell models not written"

# The macro arrays stay out of the SAIF, their pins go in
tests/cell_models.sh "$out/kit" || fail "macro models not prepared"
for macro in fakeram7_256x34 fakeram_256x64; do
    sed -e 's|^\(\s*reg\s*\[BITS-1:0\]\s*mem\b.*\)$|/* verilator tracing_off */\n\1\n/* verilator tracing_on */|' \
        "$out/kit/$macro.v" > "$out/$macro.v"
    grep -q 'tracing_off' "$out/$macro.v" || fail "array of $macro not found"
done

# ----------------------------------------------------------------------------
# Build, unless the same sources were built before
# ----------------------------------------------------------------------------

bench_files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
period_ns=$(python3 -c 'import json; d = json.load(open("design.json")); print(next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk_fs"))')
sources=("$out/cells.v" "$out/fakeram7_256x34.v" "$out/fakeram_256x64.v" "$out/netlist.v"
    "$root/rtl/farrow_coefficients_pkg.sv")
for file in $bench_files; do
    sources+=("$root/$file")
done
sources+=("$root/scripts/activity_top.sv")

key=$({ verilator --version; cat "$root/scripts/activity.vlt" "${sources[@]}"; echo "$period_ns"; } | sha256sum | cut -c1-16)
if [ -x "$out/obj/activity" ] && [ "$(cat "$out/build.key" 2> /dev/null)" = "$key" ]; then
    echo "power_activity: build $key reused"
else
    rm -rf "$out/obj" "$out/build.key"
    begin=$SECONDS
    # The testbench's tasks are inlined at every call and its loops are
    # unrolled, which made one 50 MB function of its initial block and 13 of
    # a 15-minute build; --unroll-count 1 leaves 15 MB.
    verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --x-assign 0 --x-initial 0 \
        --trace-saif --trace-underscore --unroll-count 1 \
        --output-split-cfuncs 1000 --output-groups "$jobs" \
        --top-module activity_top -Mdir "$out/obj" -o activity \
        "$root/scripts/activity.vlt" "${sources[@]}" > "$out/build.log" 2>&1 ||
        { grep -E '%Error' "$out/build.log" | head -n 20; fail "verilator stopped"; }
    make -s -C "$out/obj" -f Vactivity_top.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/make.log" 2>&1 ||
        { grep -E 'error' "$out/make.log" | head -n 20; fail "compile failed"; }
    echo "$key" > "$out/build.key"
    echo "power_activity: build $key in $((SECONDS - begin)) s"
fi

# ----------------------------------------------------------------------------
# Workload run
# ----------------------------------------------------------------------------

rm -f "$out/activity.saif"
begin=$SECONDS
(cd "$root" && timeout 900 "$out/obj/activity" +test=workload "+period_ns=$period_ns" \
    "+saif=$out/activity.saif" < /dev/null > "$out/run.log" 2>&1)
status=$?
grep -E '^(FIGURE|workload:)' "$out/run.log"
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    fail "workload run ended with status $status and '$last', see $out/run.log"
fi
[ -s "$out/activity.saif" ] || fail "no SAIF written"

duration=$(grep -m1 -oE '\(DURATION [0-9]+\)' "$out/activity.saif" | grep -oE '[0-9]+')
scale=$(grep -m1 -oE '\(TIMESCALE [0-9]+[a-z]+\)' "$out/activity.saif")
echo "power_activity: workload at clk_fs $period_ns ns, $duration in $scale, run in $((SECONDS - begin)) s"
echo "power_activity: $out/activity.saif from $(basename "$database") in $((SECONDS - start)) s"
echo "ACTIVITY PASS"
