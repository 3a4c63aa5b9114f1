#!/usr/bin/env bash
# ============================================================================
# handoff.sh : hand-off views of the final database and their read-back
# ============================================================================
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

usage() {
    echo "usage: scripts/handoff.sh RESULTS_DIR OUT_DIR   views of RESULTS_DIR/6_final.odb, then the read-back" >&2
    echo "       scripts/handoff.sh --cases OUT_DIR       the read-back on the bad inputs of tests/cases/" >&2
    exit 2
}

cases=0
if [ "${1:-}" = "--cases" ]; then
    cases=1
    shift
    [ $# -eq 1 ] || usage
    out=$(realpath -m "$1")
else
    [ $# -eq 2 ] || usage
    results=$(realpath -m "$1")
    out=$(realpath -m "$2")
fi
work=$out/work

design=$(sed -n 's/^export DESIGN_NAME *= *//p' flow/config.mk)
platform=$(sed -n 's/^export PLATFORM *= *//p' flow/config.mk)
python=${PYTHON_EXE:-python3}

missing=()
[ -n "${FLOW_HOME:-}" ] || missing+=("FLOW_HOME")
for tool in openroad sta "$python"; do
    command -v "$tool" > /dev/null || missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "FAIL  inputs                         not found: ${missing[*]}"
    echo "handoff: could not run"
    exit 1
fi
tech_file=$FLOW_HOME/platforms/$platform/KLayout/$platform.lyt

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# openroad runs in the flow's environment, which names each corner's
# libraries and the extraction rules. Every session keeps to two threads.
flow_run() {
    local script=$1 log=$2
    shift 2
    env "$@" make --no-print-directory -C "$FLOW_HOME" \
        DESIGN_CONFIG="$root/flow/config.mk" \
        WORK_HOME="$work/flow" \
        NUM_CORES=2 \
        run RUN_SCRIPT="$root/scripts/$script" RUN_LOG_NAME_STEM="$(basename "$log" .log)" \
        > "$log" 2>&1
}

sta_run() {
    local script=$1 log=$2
    shift 2
    env "$@" sta -no_init -no_splash -threads 2 -exit "$root/scripts/$script" > "$log" 2>&1
}

# A log less the tools' own messages
figures() {
    grep -E '^(pass|FAIL|info) |^(handoff[a-z_]*|write_netlist): ' "$1"
}

passed=0
failed=0
failures=()

# A step passes when its command succeeds, its log holds no FAIL line and
# every file it must write is there
step() {
    local name=$1 log=$2 outputs=$3
    shift 3
    echo "=== $name"
    local started=$SECONDS
    "$@" < /dev/null
    local status=$?
    figures "$log"
    local absent=""
    for file in $outputs; do
        [ -s "$file" ] || absent="$absent $(basename "$file")"
    done
    if [ $status -eq 0 ] && [ -z "$absent" ] && ! grep -q '^FAIL ' "$log"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL (exit $status${absent:+, not written:$absent}; log $log)"
    fi
}

label_of() {
    case $1 in slow) echo ss ;; fast) echo ff ;; esac
}

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Every view is read by the tool that uses it. VIEWS is the folder of views,
# CHECK_WORK takes the session's logs and figures.
layout_check() {
    local views=$1 check_work=$2
    step layout "$check_work/layout.log" "" \
        eval '"$python" scripts/handoff_layout.py --gds "$views/$design.gds" --lef "$views/$design.lef" \
            --facts "$check_work/database.txt" --tech "$tech_file" > "$check_work/layout.log" 2>&1'
}

lvs_check() {
    local views=$1 check_work=$2
    step lvs_netlist "$check_work/lvs.log" "" \
        flow_run handoff_lvs.tcl "$check_work/lvs.log" HANDOFF_VIEWS="$views" HANDOFF_WORK="$check_work"
}

netlist_check() {
    local views=$1 check_work=$2 mode=$3 corner=$4
    local label
    label=$(label_of "$corner")
    step "netlist ${mode} $label" "$check_work/netlist_${mode}_$label.log" "" \
        sta_run handoff_readback.tcl "$check_work/netlist_${mode}_$label.log" HANDOFF_VIEW=netlist HANDOFF_MODE="$mode" \
        HANDOFF_CORNER="$corner" HANDOFF_VIEWS="$views" HANDOFF_WORK="$check_work"
}

model_check() {
    local views=$1 check_work=$2 corner=$3
    local label
    label=$(label_of "$corner")
    step "model $label" "$check_work/model_$label.log" "" \
        sta_run handoff_readback.tcl "$check_work/model_$label.log" HANDOFF_VIEW=model HANDOFF_MODE=func \
        HANDOFF_CORNER="$corner" HANDOFF_VIEWS="$views" HANDOFF_WORK="$check_work"
}

summary() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$passed passed, $failed failed, $((SECONDS / 60)) min $((SECONDS % 60)) s"
}

# ----------------------------------------------------------------------------
# Bad-input cases
# ----------------------------------------------------------------------------

# Each case edits a copy of one view and must make its check fail with a
# FAIL line for the item named in the list
if [ $cases -eq 1 ]; then
    if [ ! -s "$work/database.txt" ] || [ ! -s "$out/$design.lef" ]; then
        echo "FAIL  inputs                         no views in $out: run make handoff first"
        echo "handoff: could not run"
        exit 1
    fi
    rejected=0
    not_rejected=0
    while read -r check view case_file item; do
        case $check in ''|'#'*) continue ;; esac
        case_dir=$out/cases/${case_file%.tcl}
        rm -rf "$case_dir"
        mkdir -p "$case_dir/work"
        for file in "$out"/*; do
            [ -f "$file" ] && ln -s "$file" "$case_dir/"
        done
        find "$work" -maxdepth 1 -type f -exec cp {} "$case_dir/work/" \;
        rm -f "$case_dir/$view"
        cp "$out/$view" "$case_dir/$view"
        echo "=== $check with $case_file"
        HANDOFF_CASE_FILE=$case_dir/$view tclsh "tests/cases/$case_file" || echo "case: $case_file did not apply"
        failed_before=$failed
        case $check in
            layout)       layout_check "$case_dir" "$case_dir/work" ;;
            lvs_netlist)  lvs_check "$case_dir" "$case_dir/work" ;;
            netlist_*_*)  IFS=_ read -r _ mode label <<< "$check"
                          netlist_check "$case_dir" "$case_dir/work" "$mode" "$([ "$label" = ss ] && echo slow || echo fast)" ;;
            model_*)      model_check "$case_dir" "$case_dir/work" "$([ "${check#model_}" = ss ] && echo slow || echo fast)" ;;
            *)            echo "unknown check $check"; failed=$((failed + 1)) ;;
        esac
        if [ $failed -gt $failed_before ] && grep -rqE "^FAIL  $item( |$)" "$case_dir/work"/*.log; then
            rejected=$((rejected + 1))
            echo "=== $check with $case_file: rejected as expected"
        else
            not_rejected=$((not_rejected + 1))
            echo "=== $check with $case_file: NOT REJECTED (no FAIL line for $item)"
        fi
    done < tests/cases/handoff_cases.txt
    echo
    echo "$rejected cases rejected, $not_rejected not rejected"
    [ $not_rejected -eq 0 ] && [ $rejected -gt 0 ]
    exit
fi

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

database=$results/6_final.odb
for file in "$database" "$results/6_final.gds"; do
    if [ ! -s "$file" ]; then
        echo "FAIL  inputs                         no $file"
        echo "handoff: could not run"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$work"
echo "handoff: views of $database"

# ORFS's 6_final.gds is already the routed block merged with the kit's cell
# layouts, so it is copied as it is
step gds "$work/gds.log" "$out/$design.gds" \
    eval 'cp "$results/6_final.gds" "$out/$design.gds" && echo "handoff: $design.gds copied from 6_final.gds" > "$work/gds.log"'

step views "$work/views.log" "$out/$design.lef $out/$design.spef $out/${design}_lvs.v $work/database.txt" \
    flow_run handoff_views.tcl "$work/views.log" HANDOFF_DB="$database" HANDOFF_VIEWS="$out" HANDOFF_WORK="$work"

step netlist "$work/netlist.log" "$out/$design.v" \
    eval 'NETLIST_DB="$database" NETLIST_OUT="$out/$design.v" openroad -no_init -no_splash -exit -threads 2 \
        scripts/write_netlist.tcl > "$work/netlist.log" 2>&1'

for mode in func shift; do
    for corner in slow fast; do
        label=$(label_of $corner)
        outputs="$out/${design}_${mode}_$label.sdc $work/committed_${mode}_$label.txt"
        [ $mode = func ] && outputs="$outputs $out/${design}_model_$label.sdc $work/model_generation_$label.sdc $work/model_reference_$label.sdc"
        step "sdc $mode $label" "$work/timing_${mode}_$label.log" "$outputs" \
            flow_run handoff_timing.tcl "$work/timing_${mode}_$label.log" HANDOFF_DB="$database" \
            HANDOFF_SPEF="$out/$design.spef" HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
            HANDOFF_VIEWS="$out" HANDOFF_WORK="$work"
    done
done

# write_timing_model's model and the flat figures in one session per
# corner, then the model corrected on them in sta
for corner in slow fast; do
    label=$(label_of $corner)
    step "characterisation $label" "$work/characterisation_$label.log" \
        "$work/model_raw_$label.lib $work/model_flat_$label.txt $work/model_session_$label.txt" \
        flow_run handoff_flat.tcl "$work/characterisation_$label.log" HANDOFF_STEP=model HANDOFF_DB="$database" \
        HANDOFF_SPEF="$out/$design.spef" HANDOFF_CORNER=$corner HANDOFF_WORK="$work" \
        HANDOFF_SDC="$work/model_generation_$label.sdc" HANDOFF_OUT="$work/model_raw_$label.lib"
    step "liberty $label" "$work/liberty_$label.log" "$out/${design}_$label.lib" \
        sta_run handoff_model.tcl "$work/liberty_$label.log" HANDOFF_CORNER=$corner \
        HANDOFF_VIEWS="$out" HANDOFF_WORK="$work"
done

# The flat slack at every port under each hand-off SDC, which the netlist
# view must reproduce
for mode in func shift; do
    for corner in slow fast; do
        label=$(label_of $corner)
        step "flat $mode $label" "$work/flat_${mode}_$label.log" "$work/flat_${mode}_$label.txt" \
            flow_run handoff_flat.tcl "$work/flat_${mode}_$label.log" HANDOFF_STEP=figures \
            HANDOFF_DB="$database" HANDOFF_SPEF="$out/$design.spef" HANDOFF_CORNER=$corner \
            HANDOFF_SDC="$out/${design}_${mode}_$label.sdc" HANDOFF_OUT="$work/flat_${mode}_$label.txt"
    done
done

echo
echo "handoff: read-back"
layout_check "$out" "$work"
lvs_check "$out" "$work"
for mode in func shift; do
    for corner in slow fast; do
        netlist_check "$out" "$work" $mode $corner
    done
done
for corner in slow fast; do
    model_check "$out" "$work" $corner
done

summary
[ $failed -eq 0 ]
