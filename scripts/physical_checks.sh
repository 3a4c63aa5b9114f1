#!/usr/bin/env bash
# ============================================================================
# physical_checks.sh : clock, cross-ratio, DR-9, SLVT and utilization checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
unset CHECK_DB CHECK_STAGE CHECK_CORNER CHECK_PARASITICS CHECK_OUT CHECK_CASE

usage() {
    echo "usage: scripts/physical_checks.sh [--cases] FLOORPLAN_ODB FINAL_ODB PARASITICS OUT_DIR" >&2
    echo "       PARASITICS is a SPEF file, or 'placement' for estimates while developing" >&2
    exit 2
}

cases=0
if [ "${1:-}" = "--cases" ]; then
    cases=1
    shift
fi
[ $# -eq 4 ] || usage

floorplan_db=$(realpath -m "$1")
final_db=$(realpath -m "$2")
parasitics=$3
[ "$parasitics" = placement ] || parasitics=$(realpath -m "$parasitics")
out=$(realpath -m "$4")

if [ -z "${FLOW_HOME:-}" ]; then
    echo "FLOW_HOME is not set" >&2
    exit 1
fi

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Script runs
# ----------------------------------------------------------------------------

# The timing scripts need each corner's libraries, so they run inside the
# flow's environment. Each prints its lines to its own log in the out folder.
timing_script() {
    local script=$1 corner=$2 log=$3
    CHECK_DB=$final_db CHECK_CORNER=$corner CHECK_PARASITICS=$run_parasitics CHECK_OUT=$out \
    make --no-print-directory -C "$FLOW_HOME" \
        DESIGN_CONFIG="$root/flow/config.mk" \
        WORK_HOME="$out/flow" \
        NUM_CORES=3 \
        run RUN_SCRIPT="$root/scripts/$script.tcl" RUN_LOG_NAME_STEM="$(basename "$log" .log)" \
        > "$log" 2>&1
}

database_script() {
    local script=$1 db=$2 log=$3
    CHECK_DB=$db openroad -no_init -no_splash -exit -threads 3 "$root/scripts/$script.tcl" > "$log" 2>&1
}

# The setting is a corner for the timing scripts and a stage for utilization
run_script() {
    local script=$1 setting=$2 log=$3
    case $script in
        clock_report|cross_ratio|dr9_path)
            timing_script "$script" "$setting" "$log" ;;
        slvt_share)
            database_script "$script" "$final_db" "$log" ;;
        utilization)
            local db=$final_db
            [ "$setting" = floorplan ] && db=$floorplan_db
            CHECK_SYNTH_STAT=$(dirname "$floorplan_db" | sed 's|/results/|/reports/|')/synth_stat.txt \
            CHECK_STAGE=$setting database_script "$script" "$db" "$log" ;;
    esac
}

# A log less the tool's own messages
figures() {
    grep -Ev '^\[(INFO|WARNING)|^\(|^make' "$1"
}

# ----------------------------------------------------------------------------
# Bad-input cases
# ----------------------------------------------------------------------------

# Each case must make its script exit non-zero with a FAIL line for the item
if [ $cases -eq 1 ]; then
    rejected=0
    missed=0
    while read -r script kind case_file item; do
        case $script in ''|'#'*) continue ;; esac
        case $script in
            utilization) setting=floorplan ;;
            dr9_path)    setting=fast ;;
            *)           setting=slow ;;
        esac
        run_parasitics=placement
        log=$out/case_${case_file%.tcl}.log
        echo "=== $script with $case_file"
        if [ "$kind" = extracted ]; then
            if [ "$parasitics" = placement ]; then
                missed=$((missed + 1))
                echo "=== $script with $case_file: NOT RUN, it needs a SPEF"
                continue
            fi
            run_parasitics=$parasitics
        fi
        CHECK_CASE=$root/tests/cases/$case_file run_script "$script" "$setting" "$log"
        status=$?
        figures "$log"
        if [ $status -ne 0 ] && grep -Eq "^FAIL  $item( |$)" "$log"; then
            rejected=$((rejected + 1))
            echo "=== $script with $case_file: rejected as expected"
        else
            missed=$((missed + 1))
            echo "=== $script with $case_file: NOT REJECTED (exit $status, no FAIL line for $item)"
        fi
    done < tests/cases/physical_cases.txt
    echo
    echo "$rejected cases rejected, $missed not rejected"
    [ $missed -eq 0 ]
    exit
fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

passed=0
failed=0
failures=()
run_parasitics=$parasitics

step() {
    local script=$1 setting=$2
    local log=$out/${script}_$setting.log
    echo "=== $script $setting"
    run_script "$script" "$setting" "$log"
    local status=$?
    figures "$log"
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $script $setting: pass"
    else
        failed=$((failed + 1))
        failures+=("$script $setting")
        echo "=== $script $setting: FAIL (log $log)"
    fi
}

step utilization  floorplan
step utilization  final
step slvt_share   final
step clock_report slow
step clock_report fast
step cross_ratio  slow
step cross_ratio  fast
step dr9_path     fast

echo
[ -f "$out/cross_ratio.rst" ] && echo "cross-ratio table: $out/cross_ratio.rst"
[ -f "$out/dr9_path.rst" ] && echo "DR-9 path report: $out/dr9_path.rst"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
