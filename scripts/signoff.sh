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

# LAYOUT
# Both levels to GDS through their ECO stages, the top on the partition's
# final views.
step bank-layout make bank-eco-views THREADS=$threads
step top-layout make top-eco-gds THREADS=$threads

# SIGN-OFF RUNS
# The partition's run comes first, since the top's check of its levels reads
# that run's verdict.
step bank-signoff make bank-signoff JOBS=$jobs
step top-signoff make top-signoff JOBS=$jobs

# PROJECT CHECKS
for target in bank-clock-report top-clock-report top-flat \
        bank-level-check bank-level-check-case top-level-check top-level-check-case \
        scan-chains-bank scan-chains-bank-case scan-chains-top scan-chains-top-case \
        scan-shift-bank scan-shift-bank-case scan-shift-top scan-shift-top-case \
        xcheck xcheck-fault; do
    step "$target" make "$target" THREADS=$threads
done

passed=$(grep -l '^PASS' "$logs"/*.status | wc -l)
failed=$(grep -l '^FAIL' "$logs"/*.status | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
