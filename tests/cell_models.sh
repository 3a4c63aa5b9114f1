#!/usr/bin/env bash
# ============================================================================
# cell_models.sh : kit cell and macro models for netlist simulation
# ============================================================================
set -euo pipefail

work=${1:?usage: cell_models.sh DIRECTORY}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$work"

if [ ! -d "$kit/stdcell" ]; then
    echo "cell_models: $kit/stdcell not found" >&2
    exit 1
fi

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------

# Flip-flop outputs get 1 ps of delay. Clock buffers add zero-delay steps
# only, so a register whose clock passes many more buffers than its
# neighbour's would otherwise take the neighbour's new value, and a chain
# would shift two places on one edge. The timescale line carries over into
# the netlist, which has none of its own. The kit's files each set 1ns/10ps
# again, which would make that delay 1 ns, so their own lines are dropped.
{
    echo '`timescale 1ps/1ps'
    cat "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
    sed -e '/^module S\?DFF\|^module SDF/,/^endmodule/ s/^\tbuf (\(QN\?\), /\tbuf #1 (\1, /' \
        "$kit"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
} | sed -e '2,$ {/^[[:space:]]*`timescale/d}' > "$work/cells_R.v"

if [ "$(grep -c '`timescale' "$work/cells_R.v")" -ne 1 ]; then
    echo "cell_models: more than one timescale left in cells_R.v" >&2
    exit 1
fi

flops=$(grep -c '^module S\?DFF\|^module SDF' "$work/cells_R.v" || true)
delayed=$(grep -c 'buf #1 (' "$work/cells_R.v" || true)
if [ "$flops" -eq 0 ] || [ "$delayed" -ne "$flops" ]; then
    echo "cell_models: $delayed of $flops flip-flop outputs delayed" >&2
    exit 1
fi

# The other threshold flavours have the same function, and the primitives
# are defined once
for flavour in L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$work/cells_R.v" |
        awk '/^primitive/{skip=1} !skip{print} /^endprimitive/{skip=0}' > "$work/cells_${flavour}.v"
done

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models OR each write into the old word
for macro in fakeram7_256x34 fakeram_256x64; do
    sed -e 's/<= *(wd_in) *| *(mem\[addr_in\]);/<= wd_in;/' \
        -e '/specify/,/endspecify/d' "$kit/$macro.v" > "$work/$macro.v"
    if ! grep -q 'mem\[addr_in\] <= wd_in;' "$work/$macro.v"; then
        echo "cell_models: write of $macro not corrected" >&2
        exit 1
    fi
done
