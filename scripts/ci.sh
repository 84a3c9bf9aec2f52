#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
    local name=$1
    shift
    echo "=== $name"

    # The checks' own counts are relabelled, so that the count below is the only closing line.
    if "$@" 2>&1 | sed -E 's/^([0-9]+ passed, [0-9]+ failed)$/check count: \1/'; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        echo "=== $name: failed"
    fi
}

# A check that must fail on a bad input
fails() {
    ! "$@"
}

step "testbench copy with the test patches" \
    make source
step "sign-off lock, design, bench, mutants and coverage" \
    signoff run signoff/crsic.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
step "bench fails on the bad case folders" \
    make bench-bad
step "case folders of the testbench copy match the model" \
    make cases-check-copy
step "tracker bench" \
    make tracker-bench
step "tracker bench fails on release 1.1's tracker, as it must" \
    make tracker-bench-base
step "lane-side unit bench" \
    make unit-frontend
step "ring and core resets at each cycle of an access" \
    make unit-ring-reset
step "flow through global placement, early sign-off and floorplan targets" \
    make ci-place NUM_CORES=8
step "floorplan check fails on a bad floorplan" \
    fails make check-floorplan-bad
step "scan shift check fails on a broken chain" \
    fails make scan-check-bad
step "reset check fails on an unreset control output" \
    fails make reset-check-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
