#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s)

# Run one step with its output in its own log, and record its verdict and time
step() {
    local name=$1
    shift
    local begin
    begin=$(date +%s)
    echo "CI step $name: $*"
    if "$@" > "$logs/$name.log" 2>&1; then
        echo passed > "$logs/$name.status"
    else
        echo FAILED > "$logs/$name.status"
        tail -60 "$logs/$name.log" | sed "s/^/  $name: /"
    fi
    echo "$(( $(date +%s) - begin ))" > "$logs/$name.seconds"
    echo "CI step $name: $(cat "$logs/$name.status") in $(cat "$logs/$name.seconds") s"
}

# Mark a step that could not start because one before it failed
skip() {
    echo FAILED > "$logs/$1.status"
    echo 0 > "$logs/$1.seconds"
    echo "CI step $1: FAILED, not run because step $2 failed"
}

passed_step() {
    [ "$(cat "$logs/$1.status" 2>/dev/null)" = passed ]
}

# Make each target in a make of its own, side by side, and fail if any
# fails. The syntheses call the flow's make, which under one make -j runs
# its own steps in parallel and can start a step before the file it reads.
each() {
    local pids=() status=0
    for target in "$@"; do
        make "$target" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    return $status
}

# Patched sources of the ECO steps, which later steps read
step eco-sources make eco-sources b1-sources

# Function checks of each revision beside the syntheses
step function signoff run signoff/lltx.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-ci &
if passed_step eco-sources; then
    step eco1-function signoff run signoff/lltx_eco1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco1 &
    step eco2-function signoff run signoff/lltx_eco2.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-ci-eco2 &
    step b1-function signoff run signoff/lltx_b1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff-ci-b1 &
    step b1-bench-bad make b1-bench-bad &
    step synthesis each synth eco1-synth eco2-synth b-synth b1-synth
else
    skip eco1-function eco-sources
    skip eco2-function eco-sources
    skip b1-function eco-sources
    skip b1-bench-bad eco-sources
    skip synthesis eco-sources
fi

# ECO netlists beside the placements of the base and stepping B, then each
# placed database's checks and early sign-off side by side. Stepping B's
# function checks are the ECO revision's, which run above.
if passed_step synthesis; then
    step eco-netlists make eco-netlist-check-bad eco1-prove-bad eco2-prove-bad eco2-netlist-prove-bad b1-netlist-prove-bad &
    step b-place make b-place &
    b_place=$!
    step place make place
    if passed_step place; then
        step flow make ci-flow &
        step early make early &
    else
        skip flow place
        skip early place
    fi
    wait "$b_place"
    if passed_step b-place; then
        step b-floorplan make b-check-floorplan &
        step b-early make b-early &
    else
        skip b-floorplan b-place
        skip b-early b-place
    fi
else
    for name in eco-netlists place flow early b-place b-floorplan b-early; do
        skip "$name" synthesis
    done
fi
wait

# Summary with each step's time
passed=0
failed=0
failures=()
echo "CI steps:"
for name in eco-sources function eco1-function eco2-function b1-function b1-bench-bad synthesis eco-netlists place flow early b-place b-floorplan b-early; do
    status=$(cat "$logs/$name.status" 2>/dev/null || echo FAILED)
    printf '  %-14s %-7s %5s s\n' "$name" "$status" "$(cat "$logs/$name.seconds" 2>/dev/null || echo -)"
    if [ "$status" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done
echo "CI took $(( $(date +%s) - started )) s; failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
