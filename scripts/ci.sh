#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Check a sign-off verdict line in a log
verdict() {
    local log=$1
    shift
    grep -Eq "^SIGNOFF ($*)\b" "$log"
}

signoff_only() {
    local out=$1
    local groups=$2
    signoff run signoff/ifb.toml --only "$groups" -j 8 --out "$out" 2>&1 | tee "$out.log" | tail -n 40
    verdict "$out.log" "PASS|OPEN|PARTIAL"
}

signoff_early() {
    signoff run signoff/ifb.toml --early build/ifb/3_place.def -j 8 2>&1 | tee build/signoff-early.log | tail -n 40
    verdict build/signoff-early.log "PARTIAL|PASS|OPEN"
}

step "reference model self-test" python3 -m pytest -q model
step "project script tests" python3 -m pytest -q tests
step "sign-off lock, design, bench, mutants" signoff_only build/signoff-function "lock,design,bench,mutants"
step "16-lane workload" make bench-lanes16
step "flow to placement" make place
step "floorplan and scan targets" make check-floorplan
step "sign-off early on the placed layout" signoff_early

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
