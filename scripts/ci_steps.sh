#!/usr/bin/env bash
# Runs the CI steps in order, keeps going after a failure, and prints one summary line
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== step $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== step $name FAILED in $((SECONDS - start)) s"
    fi
}

# A step that depends on an earlier one is still run, so that a missing input shows as its own failure
step kit make kit-check kit-check-faults
step model make model-test
step units make units
step function signoff run signoff/tlde.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step eco-units make eco-units
step eco-function bash -c 'make eco-source && signoff run signoff/tlde_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/eco_function'
step flow make place
step early make early
step floorplan make check-floorplan

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
