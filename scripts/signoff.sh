#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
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
        echo "PASS $name ($(( SECONDS - started )) s)" | tee "$logs/$name.status"
    else
        echo "FAIL $name ($(( SECONDS - started )) s), see $logs/$name.log" | tee "$logs/$name.status"
        tail -20 "$logs/$name.log"
    fi
}

# A step whose target would make rebuild an earlier layout runs only once
# that layout's step has passed. Otherwise it is reported failed without
# running, because make would spend hours repeating the same failure.
step_after() {
    local name=$1
    local earlier
    for earlier in $2; do
        if ! grep -q '^PASS' "$logs/$earlier.status"; then
            echo "FAIL $name, not run because $earlier failed" | tee "$logs/$name.status"
            return
        fi
    done
    shift 2
    step "$name" "$@"
}

# BASE LAYOUT
# Both levels to GDS through their ECO stages, the top on the partition's
# final views.
step bank-layout make bank-eco-views THREADS=$threads
step_after top-layout bank-layout make top-eco-gds THREADS=$threads

# BASE SIGN-OFF RUNS
# The partition's run comes first, since the top's check of its levels reads
# that run's verdict.
step bank-signoff make bank-signoff JOBS=$jobs
step top-signoff make top-signoff JOBS=$jobs

# BASE CHECKS
step_after bank-clock-report bank-layout make bank-clock-report THREADS=$threads
step_after top-clock-report top-layout make top-clock-report THREADS=$threads

for target in top-flat \
        bank-level-check bank-level-check-case top-level-check top-level-check-case \
        scan-chains-bank scan-chains-bank-case scan-chains-top scan-chains-top-case \
        scan-shift-bank scan-shift-bank-case scan-shift-top scan-shift-top-case \
        xcheck xcheck-fault; do
    step "$target" make "$target" THREADS=$threads
done

# ECO1 LAYOUT
# The arbiter patch on the routed partition, then the routed base top timed
# on the revision's partition views and merged with their GDS
step_after eco1-bank-layout bank-layout make bank-rev-views REV=eco1 THREADS=$threads
step_after eco1-top-layout "top-layout eco1-bank-layout" make top-eco1-gds THREADS=$threads

# ECO1 SIGN-OFF RUNS
step eco1-bank-signoff make bank-rev-signoff REV=eco1 JOBS=$jobs
step eco1-top-signoff make top-rev-signoff REV=eco1 JOBS=$jobs

# ECO1 CHECKS
for target in rev-bank-level-check rev-bank-level-check-case rev-top-level-check rev-top-level-check-case \
        rev-scan-bank rev-scan-bank-case rev-scan-top rev-scan-top-case rev-top-flat \
        bank-rev-count top-eco1-count rev-pin-order rev-pin-order-case bank-rev-check-case; do
    step "eco1-$target" make "$target" REV=eco1 THREADS=$threads
done

# ECO2 LAYOUT
# The threshold patch on the base top's final database, with the base
# partition
step_after eco2-top-layout top-layout make top-rev-gds REV=eco2 THREADS=$threads

# ECO2 SIGN-OFF RUN
# The partition is the base's, judged by the base's run above.
step eco2-top-signoff make top-rev-signoff REV=eco2 JOBS=$jobs

# ECO2 CHECKS
# The partition's own checks would repeat the base's on the same database.
for target in rev-top-level-check rev-top-level-check-case rev-scan-top rev-scan-top-case rev-top-flat \
        top-rev-count rev-pin-order rev-pin-order-case top-rev-check-case; do
    step "eco2-$target" make "$target" REV=eco2 THREADS=$threads
done

# CASES OF THE ECO CHECKS
for target in eco-count-case eco-count-fault handoff-pins-case; do
    step "$target" make "$target" THREADS=$threads
done

passed=$(grep -l '^PASS' "$logs"/*.status | wc -l)
failed=$(grep -l '^FAIL' "$logs"/*.status | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
