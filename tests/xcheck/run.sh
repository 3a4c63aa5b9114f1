#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state Icarus check of a netlist after reset
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

source_file=${1:-build/flow/results/asap7/nubrel_tae/base/1_2_yosys.v}
[ -f "$source_file" ] || { echo "no netlist or database: $source_file"; echo "XCHECK FAIL"; exit 1; }

# A database from a later stage is written out as a netlist first, with
# its scan flip-flops, chains and clock tree
case $source_file in
    *.odb)
        work=${XCHECK_WORK:-build/xcheck/$(basename "$source_file" .odb)}
        mkdir -p "$work"
        netlist=$work/netlist.v
        rm -f "$netlist"
        NETLIST_DB=$source_file NETLIST_OUT=$netlist \
            openroad -no_init -no_splash -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 ||
            { tail -n 5 "$work/netlist.log"; echo "XCHECK FAIL"; exit 1; }
        grep '^write_netlist:' "$work/netlist.log"
        ;;
    *)
        work=${XCHECK_WORK:-build/xcheck}
        mkdir -p "$work"
        netlist=$source_file
        ;;
esac

tests/cell_models.sh "$work" || { echo "XCHECK FAIL"; exit 1; }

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
