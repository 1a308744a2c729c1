#!/usr/bin/env bash
# The checks that run on every landing. The function checks and the flow run side by side;
# each step passes or fails on its own, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

function_threads="${CI_FUNCTION_THREADS:-6}"
flow_threads="${CI_FLOW_THREADS:-8}"
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir/steps"

# step NAME COMMAND...: runs the command, keeps its log and writes its result
step() {
    local name="$1"
    shift
    local started=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        echo "passed $((SECONDS - started))" >"$log_dir/steps/$name"
    else
        echo "failed $((SECONDS - started))" >"$log_dir/steps/$name"
    fi
}

# A signoff run passes on SIGNOFF PASS, OPEN or PARTIAL, and on nothing else.
signoff_step() {
    local output
    output=$(mktemp)
    signoff run "$@" >"$output" 2>&1
    local status=$?
    cat "$output"
    local verdict
    verdict=$(tail -n 1 "$output")
    rm -f "$output"
    [ $status -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

function_checks() {
    step model_tests make model-test
    step performance_model make perf-short
    step cases_regenerate make cases-check
    step top_function signoff_step signoff/dcmp_top.toml --only lock,design,bench,mutants \
        -j "$function_threads" --out build/ci/signoff_top
    step lane_function signoff_step signoff/dcmp_lane.toml --only lock,design,coverage \
        -j "$function_threads" --out build/ci/signoff_lane
}

flow_checks() {
    step technology_setup make test-platform
    step lane_global_place make lane-gpl THREADS="$flow_threads"
    step lane_early signoff_step signoff/dcmp_lane.toml --early build/flow/dcmp_lane/3_place_gpl.odb \
        -j "$flow_threads" --out build/ci/early_lane
    step top_synthesis make top-synth THREADS="$flow_threads"
    step top_early signoff_step signoff/dcmp_top.toml --early build/flow/dcmp_top/1_synth.v \
        -j "$flow_threads" --out build/ci/early_top
    step floorplan_check make check-floorplan THREADS="$flow_threads"
    step top_coverage signoff_step signoff/dcmp_top.toml --only coverage \
        -j 2 --out build/ci/coverage_top
}

function_checks &
function_job=$!
flow_checks &
flow_job=$!
wait $function_job $flow_job

passed=0
failed=0
for result in "$log_dir"/steps/*; do
    name=$(basename "$result")
    read -r verdict seconds <"$result"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/      | /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
