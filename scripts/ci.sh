#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "CI step $name: $*"
    if "$@"; then
        passed=$((passed + 1))
        echo "CI step $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "CI step $name: FAILED"
    fi
}

step function signoff run signoff/lltx.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
step eco-sources make eco-sources
step eco1-function signoff run signoff/lltx_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco1
step eco2-function signoff run signoff/lltx_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco2
step eco-netlists make eco-netlist-check-bad eco1-prove-bad eco2-prove-bad eco2-netlist-prove-bad
step flow make ci-flow
step early make early

echo "CI failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
