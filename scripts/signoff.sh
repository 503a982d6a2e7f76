#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
route_threads=${ROUTE_THREADS:-8}
jobs=${JOBS:-4}
logs=build/signoff_logs
mkdir -p "$logs"
rm -f "$logs"/*.status

# One step: a make target, its log and its verdict
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" >"$logs/$name.log" 2>&1; then
        echo "PASS $name ($(( SECONDS - started )) s)" | tee "$logs/$name.status.part"
    else
        echo "FAIL $name ($(( SECONDS - started )) s), see $logs/$name.log" | tee "$logs/$name.status.part"
        tail -20 "$logs/$name.log"
    fi
    mv "$logs/$name.status.part" "$logs/$name.status"
}

# Wait until the named steps, which another branch runs, have a verdict
await() {
    local name
    for name in "$@"; do
        while [ ! -e "$logs/$name.status" ]; do
            sleep 20
        done
    done
}

# A step whose target would make rebuild an earlier layout, or read an earlier
# sign-off run, runs only once those steps have passed. Otherwise it is
# reported failed without running, because make would spend hours repeating
# the same failure.
step_after() {
    local name=$1
    local earlier
    await $2
    for earlier in $2; do
        if ! grep -q '^PASS' "$logs/$earlier.status"; then
            echo "FAIL $name, not run because $earlier failed" | tee "$logs/$name.status"
            return
        fi
    done
    shift 2
    step "$name" "$@"
}

layout="THREADS=$threads ROUTE_THREADS=$route_threads"

# BASE PARTITION
step bank-layout make bank-eco-views $layout

# PARTITION BRANCH
# The partition's sign-off run and checks, then the eco1 partition with its
# run and checks, while the top is laid out.
partition_branch() {
    step bank-signoff make bank-signoff JOBS=$jobs
    step_after bank-clock-report bank-layout make bank-clock-report THREADS=$threads
    local target
    for target in bank-level-check bank-level-check-case scan-chains-bank scan-chains-bank-case \
            scan-shift-bank scan-shift-bank-case xcheck xcheck-fault; do
        step "$target" make "$target" THREADS=$threads
    done

    step_after eco1-bank-layout bank-layout make bank-rev-views REV=eco1 $layout
    step_after eco1-bank-signoff eco1-bank-layout make bank-rev-signoff REV=eco1 JOBS=$jobs
    for target in rev-bank-level-check rev-bank-level-check-case rev-scan-bank rev-scan-bank-case \
            bank-rev-count bank-rev-check-case; do
        step "eco1-$target" make "$target" REV=eco1 THREADS=$threads
    done
}

# BASE TOP
# The top's run needs the partition's run to have passed, since its level
# check reads that run's verdict.
base_top_branch() {
    step_after top-signoff bank-signoff make top-signoff JOBS=$jobs
    step_after top-clock-report top-layout make top-clock-report THREADS=$threads
    local target
    for target in top-flat top-level-check top-level-check-case scan-chains-top scan-chains-top-case \
            scan-shift-top scan-shift-top-case; do
        step "$target" make "$target" THREADS=$threads
    done
}

# ECO1 TOP
# The routed base top timed on the eco1 partition's views and merged with
# their GDS. Its flat timing reads both eco1 runs.
eco1_top_branch() {
    step_after eco1-top-layout "top-layout eco1-bank-layout" make top-eco1-gds $layout
    step_after eco1-top-signoff "eco1-bank-signoff eco1-top-layout" make top-rev-signoff REV=eco1 JOBS=$jobs
    local target
    for target in rev-top-level-check rev-top-level-check-case rev-scan-top rev-scan-top-case \
            top-eco1-count rev-pin-order rev-pin-order-case; do
        step "eco1-$target" make "$target" REV=eco1 THREADS=$threads
    done
    step_after eco1-rev-top-flat "eco1-bank-signoff eco1-top-signoff" make rev-top-flat REV=eco1 THREADS=$threads
}

# ECO2 TOP
# The threshold patch on the base top's final database, with the base
# partition, which the base's run judges. The sign-off configuration's frozen
# exceptions are written from the stage's change list before its run.
eco2_top_branch() {
    step_after eco2-top-layout top-layout make top-rev-gds REV=eco2 $layout
    step_after eco2-top-rev-frozen-list eco2-top-layout make top-rev-frozen-list REV=eco2
    step_after eco2-top-signoff "bank-signoff eco2-top-rev-frozen-list" make top-rev-signoff REV=eco2 JOBS=$jobs
    local target
    for target in rev-top-level-check rev-top-level-check-case rev-scan-top rev-scan-top-case rev-top-flat \
            top-rev-count rev-pin-order rev-pin-order-case top-rev-check-case; do
        step "eco2-$target" make "$target" REV=eco2 THREADS=$threads
    done
}

# BRANCHES
# The revisions' RTL copies are written once before the branches, which
# afterwards only read them unless their content changes.
make rev-rtl REV=eco1 >"$logs/rev-rtl.log" 2>&1
make top-rev-rtl REV=eco2 >>"$logs/rev-rtl.log" 2>&1

partition_branch &
branches=($!)
step_after top-layout bank-layout make top-eco-gds $layout
base_top_branch &
branches+=($!)
eco1_top_branch &
branches+=($!)
eco2_top_branch &
branches+=($!)
wait "${branches[@]}"

# CASES OF THE ECO CHECKS
for target in eco-count-case eco-count-fault handoff-pins-case; do
    step "$target" make "$target" THREADS=$threads
done

passed=$(grep -l '^PASS' "$logs"/*.status | wc -l)
failed=$(grep -l '^FAIL' "$logs"/*.status | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
