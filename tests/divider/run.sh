#!/usr/bin/env bash
# ============================================================================
# run.sh : divider simulations on the RTL or a netlist
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

usage="usage: tests/divider/run.sh [--netlist NETLIST.v]"
netlist=""
if [ $# -eq 2 ] && [ "$1" = --netlist ]; then
    netlist=$2
elif [ $# -ne 0 ]; then
    echo "$usage"
    exit 2
fi

if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set"
    echo "DIVIDER FAIL"
    exit 1
fi
if [ -n "$netlist" ] && [ ! -f "$netlist" ]; then
    echo "no netlist: $netlist"
    echo "DIVIDER FAIL"
    exit 1
fi

kit=$FLOW_HOME/platforms/asap7/verilog
cells=$kit/stdcell
work=${DIVIDER_WORK:-build/clocking/divider}
threads=2
mkdir -p "$work"
start=$SECONDS

# ----------------------------------------------------------------------------
# Clock root alone, Icarus
# ----------------------------------------------------------------------------

# The kit models are read in place. Icarus skips their edge-sensitive ifnone
# delay paths with a notice, which is harmless for a zero-delay run. It also
# notes that a forced value is evaluated once, which is what the start
# deposit wants.
build_unit() {
    local divider=$1
    local target=$2
    iverilog -g2012 -s divider_tb -o "$target/divider_tb.vvp" \
        tests/divider/divider_tb.sv \
        "$divider" rtl/clock_gate.sv rtl/clock_mux.sv \
        "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
        "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
        > "$target/compile.log" 2>&1
    local status=$?
    local unexpected
    unexpected=$(grep -v -e 'sorry: ifnone with an edge-sensitive path is not supported' \
        -e 'sorry: procedural continuous assignments are not yet fully supported' \
        -e 'will only be evaluated once, at the time the assignment statement is executed' \
        "$target/compile.log")
    if [ $status -ne 0 ] || [ -n "$unexpected" ]; then
        cat "$target/compile.log"
        return 1
    fi
    echo "vvp -n $target/divider_tb.vvp" > "$target/command"
}

# ----------------------------------------------------------------------------
# Whole block on the RTL, Verilator
# ----------------------------------------------------------------------------

# Icarus cannot read the coefficient package (unpacked array parameters), so
# the RTL runs in Verilator. Its two-state start is replaced by the
# testbench's deposit into the divider.
rtl_models() {
    local models=$work/models_rtl
    [ -f "$models/asap7_cells.v" ] && return 0
    mkdir -p "$models"

    extract() {
        local file
        file=$(grep -l "^module $1 " "$cells"/*.v | head -n 1)
        [ -n "$file" ] || { echo "no model of $1 in the kit" >&2; return 1; }
        sed -n "/^module $1 /,/^endmodule/p" "$file"
    }

    # The clock gate reads its inputs through the delayed nets of its timing
    # checks, which nothing drives without SDF, so they are tied to the pins
    {
        sed -n '/^primitive altos_latch /,/^endprimitive/{p;/^endprimitive/q}' "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        extract ICGx1_ASAP7_75t_R |
            sed 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA;\n\twire delayed_SE = SE;\n\twire delayed_CLK = CLK;/'
        extract INVx2_ASAP7_75t_R
        extract AO22x2_ASAP7_75t_R
    } > "$models/cells.tmp" || return 1
    grep -q "wire delayed_CLK = CLK;" "$models/cells.tmp" ||
        { echo "clock gate model not in the expected form"; return 1; }

    # The kit's macro models OR each write into the old word
    for macro in fakeram7_256x34 fakeram_256x64; do
        sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit/$macro.v" > "$models/$macro.v"
        grep -q "mem\[addr_in\] <= wd_in;" "$models/$macro.v" ||
            { echo "write of $macro not corrected"; return 1; }
    done
    mv "$models/cells.tmp" "$models/asap7_cells.v"
}

build_block_rtl() {
    local divider=$1
    local target=$2
    rtl_models || return 1

    cat > "$target/divider_target.svh" <<'EOF'
// ============================================================================
// divider_target.svh : RTL nets, written by tests/divider/run.sh
// ============================================================================

localparam string TARGET       = "RTL";
localparam string DIVIDED_NETS = "u_clock_root.div2_clk and u_clock_root.div4_clk";

assign div2_clock = dut.u_clock_root.div2_clk;
assign div4_clock = dut.u_clock_root.div4_clk;

initial begin
    wait (power_up_step == 1);
    force dut.u_clock_root.count      = power_up_count;
    force dut.u_clock_root.sync_phase = power_up_phase;
    #100;
    release dut.u_clock_root.count;
    release dut.u_clock_root.sync_phase;
end
EOF

    local sources
    sources=$(ls rtl/*.sv | grep -v -e farrow_coefficients_pkg.sv -e clock_root.sv)
    # shellcheck disable=SC2086
    verilator --binary --timing -j $threads -Wno-fatal \
        --top-module divider_top_tb \
        -Mdir "$target/obj" -o divider_top_tb \
        -Irtl -I"$target" \
        rtl/farrow_coefficients_pkg.sv $sources "$divider" \
        "$work/models_rtl/asap7_cells.v" "$work/models_rtl/fakeram7_256x34.v" "$work/models_rtl/fakeram_256x64.v" \
        tests/divider/neighbour_divider.sv tests/divider/divider_top_tb.sv \
        > "$target/build.log" 2>&1 ||
        { grep -E '%Error' "$target/build.log" | head -n 20; return 1; }
    echo "$target/obj/divider_top_tb" > "$target/command"
}

# ----------------------------------------------------------------------------
# Whole block on a netlist, Icarus
# ----------------------------------------------------------------------------

# Zero-delay gate simulation with the kit models of tests/cell_models.sh.
# The divided clocks are taken at the output of the first clk_div2 and
# clk_div4 gate instance in the netlist, one tap of the cloned root gates.
build_block_netlist() {
    local target=$1
    tests/cell_models.sh "$target/models" || return 1

    local gate2 gate4
    gate2=$(grep -oE '^ +ICG[A-Za-z0-9_]+ \\u_clock_root\.u_gate_div2\.u_cell[^ ]*' "$netlist" | awk '{print $2}' | head -n 1)
    gate4=$(grep -oE '^ +ICG[A-Za-z0-9_]+ \\u_clock_root\.u_gate_div4\.u_cell[^ ]*' "$netlist" | awk '{print $2}' | head -n 1)
    if [ -z "$gate2" ] || [ -z "$gate4" ]; then
        echo "no clk_div2 or clk_div4 gate instance in $netlist"
        return 1
    fi

    # Divider registers, found by name, with the bit each holds
    local registers
    registers=$(grep -oE '^ +[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ \\u_clock_root\.(count|sync_phase)\[[01]\][^ ]*|^ +[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ \\u_clock_root\.slip_request[^ ]*' "$netlist" |
        awk '{print $2}' | sort -u)
    local found
    found=$(echo "$registers" | grep -cE 'count\[|sync_phase\[')
    if [ "$found" -ne 4 ] || ! echo "$registers" | grep -q slip_request; then
        echo "divider registers not found in $netlist:"
        echo "$registers"
        return 1
    fi

    {
        echo "// ============================================================================"
        echo "// divider_target.svh : netlist nets, written by tests/divider/run.sh"
        echo "// ============================================================================"
        echo
        echo "localparam string TARGET       = \"netlist\";"
        echo "localparam string DIVIDED_NETS = \"${gate2#\\}/GCLK and ${gate4#\\}/GCLK\";"
        echo
        echo "assign div2_clock = dut.$gate2 .GCLK;"
        echo "assign div4_clock = dut.$gate4 .GCLK;"
        echo
        echo "initial begin"
        echo "    wait (power_up_step == 1);"
        for register in $registers; do
            case $register in
                *count\[0\]*)      value="power_up_count[0]" ;;
                *count\[1\]*)      value="power_up_count[1]" ;;
                *sync_phase\[0\]*) value="power_up_phase[0]" ;;
                *sync_phase\[1\]*) value="power_up_phase[1]" ;;
                *)                 value="1'b0" ;;
            esac
            echo "    force dut.$register .D = $value;"
        done
        echo "    wait (power_up_step == 2);"
        for register in $registers; do
            echo "    release dut.$register .D;"
        done
        echo "end"
    } > "$target/divider_target.svh"

    iverilog -g2012 -I "$target" -o "$target/divider_top_tb.vvp" -s divider_top_tb \
        "$target"/models/cells_{R,L,SL}.v "$target"/models/fakeram7_256x34.v "$target"/models/fakeram_256x64.v \
        "$netlist" tests/divider/neighbour_divider.sv tests/divider/divider_top_tb.sv \
        > "$target/build.log" 2>&1 ||
        { grep -i error "$target/build.log" | head -n 20; return 1; }
    echo "vvp -n $target/divider_top_tb.vvp" > "$target/command"
}

# ----------------------------------------------------------------------------
# Run list
# ----------------------------------------------------------------------------

# Lines are verdict, bench, divider source and plusargs. A netlist run takes
# the block lines whose divider is the RTL's own, since a case source cannot
# replace part of a netlist.
if [ -n "$netlist" ]; then
    limit=3600
    echo "divider runs on $netlist"
else
    limit=60
fi

runs=0
lines=()
keys=()
while read -r expected bench divider args; do
    case "$expected" in
        ''|'#'*) continue ;;
    esac
    if [ -n "$netlist" ]; then
        [ "$bench" = block ] && [ "$divider" = rtl/clock_root.sv ] || continue
        key=block_netlist
    else
        key=${bench}_$(basename "$divider" .sv)
    fi
    runs=$((runs + 1))
    lines[$runs]="$expected $bench $divider $args"
    keys[$runs]=$key
done < tests/cases/divider_runs.txt

if [ $runs -eq 0 ]; then
    echo "no divider runs listed"
    echo "DIVIDER FAIL"
    exit 1
fi

# ----------------------------------------------------------------------------
# Builds, one per bench and divider
# ----------------------------------------------------------------------------

declare -A built
for run in $(seq 1 $runs); do
    key=${keys[$run]}
    [ -n "${built[$key]:-}" ] && continue
    read -r expected bench divider args <<< "${lines[$run]}"
    target=$work/$key
    mkdir -p "$target"
    rm -f "$target/command"
    begin=$SECONDS
    case $key in
        unit_*)        build_unit "$divider" "$target" ;;
        block_netlist) build_block_netlist "$target" ;;
        block_*)       build_block_rtl "$divider" "$target" ;;
    esac
    if [ -f "$target/command" ]; then
        echo "built $key in $((SECONDS - begin)) s"
        built[$key]=$target
    else
        echo "build of $key failed"
        built[$key]=failed
    fi
done

# ----------------------------------------------------------------------------
# Runs, at most two simulators at once
# ----------------------------------------------------------------------------

for run in $(seq 1 $runs); do
    read -r expected bench divider args <<< "${lines[$run]}"
    target=${built[${keys[$run]}]}
    log=$work/run_$run.log
    rm -f "$log" "$log.status" "$log.seconds"
    if [ "$target" = failed ]; then
        : > "$log"
        echo 1 > "$log.status"
        echo 0 > "$log.seconds"
        continue
    fi

    while [ "$(jobs -rp | wc -l)" -ge $threads ]; do
        wait -n
    done
    (
        begin=$SECONDS
        # shellcheck disable=SC2046,SC2086
        timeout $limit $(cat "$target/command") $args < /dev/null > "$log" 2>&1
        echo $? > "$log.status"
        echo $((SECONDS - begin)) > "$log.seconds"
    ) &
done
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

# An expected failure counts only when the testbench judged its run to the
# end and printed the failure, never on a crash or a time-out
failed=0
for run in $(seq 1 $runs); do
    log=$work/run_$run.log
    read -r expected bench divider args <<< "${lines[$run]}"
    status=$(cat "$log.status")
    seconds=$(cat "$log.seconds")
    echo "--- run $run: $bench, $divider, $args"
    grep -v -e '\$finish called' -e '^- ' "$log" | head -n 60
    last=$(grep -v -e '\$finish called' -e '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    verdict=$(echo "$last" | grep -oE '^DIVIDER (PASS|FAIL)' | awk '{print $2}')
    complete=yes
    if [ "$status" -ne 0 ]; then
        complete=no
    elif [ "$bench" = block ] && ! echo "$last" | grep -qE "^DIVIDER (PASS 10 of 10 pulses|FAIL [0-9]+ of 10 pulses, 10 judged, [0-9]+ clock errors)$"; then
        complete=no
    fi
    if [ "$complete" = yes ] && [ "$verdict" = "$expected" ]; then
        echo "run $run: DIVIDER $expected as expected, $seconds s"
    else
        echo "run $run: expected DIVIDER $expected, got '${last}' (exit status $status), $seconds s"
        failed=$((failed + 1))
    fi
    echo
done

echo "divider: $runs runs, $failed unexpected, $((SECONDS - start)) s"
[ $failed -eq 0 ]
