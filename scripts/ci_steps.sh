#!/usr/bin/env bash
# ==============================================================================
# ci_steps.sh - run the integration checks and count them
# ==============================================================================
set -uo pipefail

build=${BUILD:-build}
threads=${THREADS:-8}
logs=$build/ci
mkdir -p "$logs"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log"
    fi
}

# Function: lock, design, bench and coverage, then mutants
step function  signoff run signoff/snoop_agent.toml --only lock,design,bench,coverage --out "$build/signoff/function"
step mutants   signoff run signoff/snoop_agent.toml --only mutants --out "$build/signoff/mutants"

# Layout through global placement, with its own failure conditions
step layout    make place THREADS="$threads"
step equiv     make equiv THREADS="$threads"
step early     make early-layout THREADS="$threads"
step floorplan make check-layout THREADS="$threads"

# The routed layout, whose outline the die-area goal judges beside the
# throughput goal of the bench
step routed    make eco check-layout-final THREADS="$threads"
step goals     signoff run signoff/snoop_agent.toml --only bench,placement,goals --out "$build/signoff/goals"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
