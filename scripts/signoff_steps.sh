#!/usr/bin/env bash
# ==============================================================================
# signoff_steps.sh - full layout, sign-off run and the project's own checks
# ==============================================================================
set -uo pipefail

build=${BUILD:-build}
threads=${THREADS:-8}
record=${RECORD:-0}
logs=$build/signoff_steps
mkdir -p "$logs"

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "signoff: $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
        tail -25 "$logs/$name.log"
    fi
}

# Layout to GDS and the hand-off views; nothing below can run without it
step layout make gds views THREADS="$threads"
if [ "$failed" -ne 0 ]; then
    echo "signoff: the layout failed, so nothing was judged"
    exit 1
fi

# The sign-off command on the whole design, then the checks it does not make.
# Without recording, its record check compares the run with the committed
# runs/signoff.csv; a run that records writes the file and compares nothing.
record_flag=()
if [ "$record" = 1 ]; then
    record_flag=(--record)
fi
step ir-sources  make ir-sources-check THREADS="$threads"
step command     signoff run signoff/snoop_agent.toml "${record_flag[@]}" --out "$build/signoff/snoop_agent"
step measure     make measure THREADS="$threads"
# The measurement's parasitics setting is passed too, since make signoff
# exports the one it derived without a SPEF.
step paths       make measure-paths THREADS="$threads" MEASURE_PARASITICS=spef \
                     MEASURE_SPEF="$build/signoff/snoop_agent/parasitics/%.spef"
step floorplan   make check-layout check-layout-final THREADS="$threads"
step netlist-sim make netlist-sim THREADS="$threads"
step selftests   make measure-selftest netlist-sim-selftest THREADS="$threads"

grep -h "^SIGNOFF" "$logs/command.log" || true
echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed, in $SECONDS s"
[ "$failed" -eq 0 ]
