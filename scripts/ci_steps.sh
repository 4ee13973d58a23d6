#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
}

step model-test python3 model/test_model.py
step generated make check-generated
step generated-check-fails make check-generated-bad
step bench make bench
step squarer-spacing make squarer-spacing
step squarer-spacing-check-fails make squarer-spacing-bad
step place-cov_partition make ci-place-cov_partition
step floorplan-check-fails make check-floorplan-bad-cov_partition
step early-cov_partition make early-cov_partition
step early-chlorite_btp make early-chlorite_btp
step pins-chlorite_btp make ci-pins-chlorite_btp
step pins-check-fails make pins-bad-chlorite_btp
step mode-switch make mode-switch
step mode-switch-check-fails make mode-switch-bad
step four-state make four-state-rtl
step four-state-check-fails make four-state-bad
step scan-flush-check-fails make scan-flush-bad
step margins-check-fails make margins-bad
step measure-check-fails make measure-bad
step antenna-check-fails make strict-antenna-bad
step notch-check-fails make notch-clear-bad
step wide-space-check-fails make wide-space-bad
step handoff-check-fails make handoff-bad

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
