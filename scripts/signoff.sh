#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
listed=0
failed=0

# A miss of an own check counts as open when signoff/pending lists it under the check's name.
pending_row() {
    [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    elif pending_row "$name"; then
        listed=$((listed + 1))
        echo "=== $name: failed, listed in signoff/pending"
    else
        failed=$((failed + 1))
        echo "=== $name: failed"
    fi
}

fails() {
    ! "$@"
}

# BUILD
step source make source
step eco make eco
step layout make finish

# VIEWS, UNIT BENCHES AND OWN CHECKS
# They read only the final database, its netlists and the testbench copy, so they run beside the sign-off
# command. Their output and counts are kept apart and added after it.
own_checks() {
    step handoff make handoff
    step area-breakdown make area-breakdown
    step tracker-bench make tracker-bench
    step tracker-bench-base make tracker-bench-base
    step cases-check-copy make cases-check-copy
    step unit-frontend make unit-frontend
    step unit-ring-reset make unit-ring-reset

    step scan-check make scan-check
    step reset-check make reset-check
    step reset-check-final make reset-check-final
    step gray-report make gray-report
    step clock-report make clock-report
    step floorplan-final make check-floorplan-final

    # OWN CHECKS ON BAD INPUTS
    step scan-check-bad fails make scan-check-bad
    step scan-check-bad-link fails make scan-check-bad-link
    step reset-check-bad fails make reset-check-bad
    step handoff-readback-bad fails make handoff-readback-bad
    step report-cases make report-cases
    for target in gray-report-bad-spread gray-report-bad-delay gray-report-bad-bit gray-report-bad-unbounded \
        clock-report-bad-sinkless clock-report-bad-late-sink; do
        step $target fails make $target
    done
    echo "$passed $listed $failed" > "$counts"
}

output=$(mktemp)
counts=$(mktemp)
( passed=0; listed=0; failed=0; own_checks ) > "$output" 2>&1 &
own=$!

# SIGN-OFF COMMAND
step signoff signoff run signoff/crsic.toml ${SIGNOFF_ARGS:-}

wait $own
cat "$output"
if read -r own_passed own_listed own_failed < "$counts" && [ -n "$own_failed" ]; then
    passed=$((passed + own_passed))
    listed=$((listed + own_listed))
    failed=$((failed + own_failed))
else
    echo "=== own checks: no result"
    failed=$((failed + 1))
fi

rm -f "$output" "$counts"

echo "$passed passed, $listed listed as pending, $failed failed"
[ "$failed" -eq 0 ]
