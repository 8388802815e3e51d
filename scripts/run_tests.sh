#!/usr/bin/env bash
# CI checks, closing with a count of passed and failed ones
set -u
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1 (exit $2, log $logs/$1.log)"
    fi
}

run() {
    local name=$1
    shift
    echo "== $name: $*"
    "$@" >"$logs/$name.log" 2>&1
    local status=$?
    tail -n 15 "$logs/$name.log"
    record "$name" "$status"
}

# The flow runs beside the function checks; they share the cores.
echo "== flow: make place (background)"
(make place >"$logs/flow.log" 2>&1; echo $? >"$logs/flow.status") &
flow_job=$!

run model-test make model-test
run engine-equiv make engine-equiv
run idct-equiv make idct-equiv
run reset-x make reset-x
run function make function SIGNOFF_CORES=8
run function-b make function-b SIGNOFF_CORES=8

wait "$flow_job"
tail -n 15 "$logs/flow.log"
record flow "$(cat "$logs/flow.status")"

# A check whose input the flow did not leave fails as well.
run flow-checks make flow-checks
run early make early SIGNOFF_CORES=8

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
