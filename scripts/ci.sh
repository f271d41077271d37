#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

# Thread counts on a 15-core machine: the flow on 8, and sign-off and the equivalence checker on 4 each. The early
# check runs beside the flow and the function checks, so 16 threads are asked for during its few minutes.
flow_threads=${NUM_THREADS:-8}
signoff_cores=4

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

# Every step that must leave a result
expected=(model scripts function lanes16 reset-rtl scan-protocol place early floorplan floorplan-broken flow equivalence
    gate-workload routed scan-chains scan-flush reset-netlist)

# Run one step with its output in a log, and record its result and time. A step behind a failed one is
# recorded as failed without running.
step() {
    local id=$1 name=$2
    shift 2
    local log=$log_dir/$id.log
    if [ -n "${blocked:-}" ]; then
        echo "FAIL 0 $name (not run: $blocked)" > "$log_dir/$id.result"
        echo "--- $name: FAIL (not run: $blocked)"
        return 1
    fi
    echo "=== $name (log $log)"
    local start=$SECONDS
    local result=pass
    "$@" > "$log" 2>&1 || result=FAIL
    local seconds=$((SECONDS - start))
    echo "$result $seconds $name" > "$log_dir/$id.result"
    if [ "$result" = pass ]; then
        echo "--- $name: pass ($seconds s)"
    else
        # Print the status and the log's end in one write, since other steps print beside it
        printf '%s\n%s\n' "--- $name: FAIL ($seconds s)" "$(tail -n 20 "$log" | sed "s/^/    $id: /")"
        return 1
    fi
}

# Run sign-off with its own output folder, and pass on PASS, OPEN or PARTIAL only
signoff_checks() {
    local out=$1
    shift
    signoff run signoff/ifb.toml "$@" -j "$signoff_cores" --out "$out" 2>&1 | tee "$out.log" || return 1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)\b' "$out.log"
}

# Function checks beside the flow
function_checks() {
    step function "sign-off lock, design, bench, coverage, mutants" \
        signoff_checks build/signoff-function --only lock,design,bench,coverage,mutants
    step lanes16 "16-lane workload" make bench-lanes16
    step reset-rtl "four-state reset on the RTL, and a run without reset that must fail" make reset-rtl reset-broken
    step scan-protocol "scan bench refusing a capture that breaks the scan protocol" make scan-protocol-broken
}

# Flow, with the checks of the placed layout beside its later stages and the checks of the final layout after it
layout_checks() {
    local blocked=
    step place "flow to placement and scan stitching on $flow_threads threads" make scan NUM_THREADS="$flow_threads" \
        || blocked="placement failed"

    # Judge the stitched layout, since the scan exceptions match no path before the chains exist
    step early "sign-off early check of the placed layout: constraints, exceptions and taps" \
        signoff_checks build/signoff-early --early build/ifb/3_scan.def &
    {
        step floorplan "floorplan, pin and scan targets" make check-floorplan
        step floorplan-broken "floorplan stopping on a pin table with a row too few or too many" make floorplan-broken
    } &
    step flow "flow from placement to a routed, filled GDS on $flow_threads threads" make gds NUM_THREADS="$flow_threads" \
        || blocked="the flow failed"
    step equivalence "equivalence of the final netlist with the RTL, and a changed gate that must be found" \
        make equivalence-final equivalence-broken &
    step gate-workload "workload on the final netlist, and a cut kick bit that must fail" \
        make gate-workload gate-workload-broken NETLIST=build/ifb/6_final.v &
    step routed "router violations, unrouted nets and slack of the routed, extracted layout" make check-routed \
        NUM_THREADS="$flow_threads" &
    step scan-chains "scan chains of the final layout" make check-scan
    step scan-flush "scan flush of the final netlist, and a broken chain that must fail" make scan-flush-final
    step reset-netlist "four-state reset on the final netlist" make reset-final
    wait
}

echo "ci: flow on $flow_threads threads, sign-off on $signoff_cores cores, logs in $log_dir"
started=$SECONDS

# Model and script tests, alone
step model "reference model self-test" python3 -m pytest -q model
step scripts "project script tests" python3 -m pytest -q tests

function_checks &
layout_checks &
wait

# Summary from the recorded results
echo
passed=0
failed=0
for id in "${expected[@]}"; do
    if [ -f "$log_dir/$id.result" ]; then
        read -r result seconds name < "$log_dir/$id.result"
    else
        result=FAIL
        seconds=0
        name="$id (no result recorded)"
    fi
    printf '%-4s %6s s  %s\n' "$result" "$seconds" "$name"
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
