#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
half=$(( threads / 2 > 0 ? threads / 2 : 1 ))
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.status

# One step: a make target, its log and its verdict
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "PASS $name ($(( SECONDS - started )) s)" | tee "$logs/$name.status"
    else
        echo "FAIL $name ($(( SECONDS - started )) s), see $logs/$name.log" | tee "$logs/$name.status"
        tail -20 "$logs/$name.log"
    fi
}

# FUNCTION LANE
function_lane() {
    step lock signoff lock
    step lint make lint
    step model make model
    step cases make cases
    step formal make formal
    step formal-full make formal-full
    step formal-miter make formal-miter
    step formal-miter-full make formal-miter-full
    step formal-miter-fault make formal-miter-fault
    step formal-bank-queue make formal-bank-queue
    step formal-bank-queue-fault make formal-bank-queue-fault
    step formal-bank-queue-eco1 make formal-bank-queue-eco1
    step formal-bank-queue-eco1-fault make formal-bank-queue-eco1-fault
    step formal-bank-queue-eco1-mutants make formal-bank-queue-eco1-mutants
    step xcheck make xcheck
    step xcheck-fault make xcheck-fault
    step eco-count-case make eco-count-case
    step eco-count-fault make eco-count-fault
    step handoff-pins-case make handoff-pins-case
    step handoff-missing-case make handoff-missing-case
    step bench-mutants-coverage make ci-function JOBS=$half
}

# FLOW LANE
# The partition through placement and its checks, then the top placed on
# the views of the placed partition, and its checks.
flow_lane() {
    step bank-place make bank-place THREADS=$half
    step bank-floorplan-check make bank-floorplan-check THREADS=$half
    step bank-floorplan-check-case make bank-floorplan-check-case THREADS=$half
    step bank-early make bank-early THREADS=$half
    step top-place make top-trial-place THREADS=$half
    step top-floorplan-check make top-trial-check THREADS=$half
    step top-early make top-trial-early THREADS=$half
}

function_lane &
flow_lane &
wait

passed=$(grep -l '^PASS' "$logs"/*.status | wc -l)
failed=$(grep -l '^FAIL' "$logs"/*.status | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
