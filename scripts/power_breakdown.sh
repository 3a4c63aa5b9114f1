#!/usr/bin/env bash
# ============================================================================
# power_breakdown.sh : power and area breakdown of a build's databases
# ============================================================================
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
unset CHECK_DB CHECK_CORNER CHECK_PARASITICS CHECK_CASE POWER_ACTIVITY POWER_OUT

usage() {
    echo "usage: scripts/power_breakdown.sh [--cases] RESULTS_DIR OUT_DIR" >&2
    echo "       RESULTS_DIR holds 6_final.odb, 6_final.spef and 3_place.odb" >&2
    exit 2
}

cases=0
if [ "${1:-}" = "--cases" ]; then
    cases=1
    shift
fi
[ $# -eq 2 ] || usage
results=$(realpath -m "$1")
out=$(realpath -m "$2")

if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set" >&2
    exit 1
fi
for file in 6_final.odb 6_final.spef 3_place.odb; do
    if [ ! -f "$results/$file" ]; then
        echo "power_breakdown: no $results/$file" >&2
        exit 1
    fi
done
mkdir -p "$out"
start=$SECONDS

# ----------------------------------------------------------------------------
# Activity of each netlist
# ----------------------------------------------------------------------------

# Each database is simulated as its own netlist, so every pin has its own
# toggle count. A build is reused while its sources are unchanged.
activity() {
    local stem=$1
    local log=$out/activity_$stem.log
    echo "=== activity of $stem.odb"
    if scripts/power_activity.sh "$results/$stem.odb" "$out/activity/$stem" > "$log" 2>&1; then
        grep -E '^(write_netlist|power_activity|workload):' "$log"
        return 0
    fi
    tail -n 20 "$log"
    echo "=== activity of $stem.odb: FAIL (log $log)"
    return 1
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# session: name, database stem, corner, parasitics, case file or empty,
# activity stem if not the database's own
session() {
    local name=$1 stem=$2 corner=$3 parasitics=$4 case_file=${5:-} activity_stem=${6:-$2}
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    CHECK_DB=$results/$stem.odb CHECK_CORNER=$corner CHECK_PARASITICS=$parasitics CHECK_CASE=$case_file \
    POWER_ACTIVITY=$out/activity/$activity_stem/activity.saif POWER_OUT=$dir \
    make --no-print-directory -C "$FLOW_HOME" \
        DESIGN_CONFIG="$root/flow/config.mk" \
        WORK_HOME="$dir/flow" \
        NUM_CORES=1 \
        run RUN_SCRIPT="$root/scripts/power_breakdown.tcl" RUN_LOG_NAME_STEM=power_breakdown \
        > "$dir/session.log" 2>&1
}

# The session's own lines, less the tool's messages
figures() {
    grep -E '^(pass|FAIL|info) |^power_breakdown:' "$1"
}

# ----------------------------------------------------------------------------
# Bad-input cases
# ----------------------------------------------------------------------------

# Each case must end its session with a FAIL line for its item
if [ $cases -eq 1 ]; then
    activity 6_final || exit 1
    rejected=0
    missed=0
    index=0
    while read -r stem activity_stem case_file item; do
        case $stem in ''|'#'*) continue ;; esac
        index=$((index + 1))
        name=case_$index
        parasitics=$results/6_final.spef
        [ "$stem" = 3_place ] && parasitics=placement
        case_path=""
        [ "$case_file" = - ] || case_path=$root/tests/cases/$case_file
        echo "=== power_breakdown on $stem.odb with the activity of $activity_stem.odb, case $case_file"
        session "$name" "$stem" slow "$parasitics" "$case_path" "$activity_stem"
        status=$?
        figures "$out/$name/session.log"
        if [ $status -ne 0 ] && grep -Eq "^FAIL  $item( |$)" "$out/$name/session.log"; then
            rejected=$((rejected + 1))
            echo "=== case $index: rejected as expected"
        else
            missed=$((missed + 1))
            echo "=== case $index: NOT REJECTED (exit $status, no FAIL line for $item)"
        fi
    done < tests/cases/power_cases.txt
    echo
    echo "$rejected cases rejected, $missed not rejected"
    [ $missed -eq 0 ] && [ $rejected -gt 0 ]
    exit
fi

# ----------------------------------------------------------------------------
# Breakdowns
# ----------------------------------------------------------------------------

# The final database's two sessions run beside the placed netlist's build
# (2 jobs), so at most 4 threads are busy
failed=0
activity 6_final || failed=1
if [ $failed -eq 0 ]; then
    session final_ss 6_final slow "$results/6_final.spef" &
    final_ss=$!
    session final_tt 6_final typical "$results/6_final.spef" &
    final_tt=$!
    POWER_JOBS=2 activity 3_place || failed=1
    wait $final_ss || failed=1
    wait $final_tt || failed=1
    if [ $failed -eq 0 ]; then
        session place_ss 3_place slow placement || failed=1
    fi
fi

for name in final_ss final_tt place_ss; do
    log=$out/$name/session.log
    [ -f "$log" ] || continue
    echo "=== $name"
    figures "$log"
done

echo
echo "power_breakdown: $results, $((SECONDS - start)) s"
if [ $failed -ne 0 ]; then
    echo "power_breakdown: FAIL"
    exit 1
fi
echo "power_breakdown: tables in $out/final_ss, $out/final_tt and $out/place_ss"
