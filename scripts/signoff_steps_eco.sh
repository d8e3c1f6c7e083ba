#!/usr/bin/env bash
# ==============================================================================
# signoff_steps_eco.sh - release 1.2 ECO layout, sign-off and own checks
# ==============================================================================
set -uo pipefail

build=${BUILD:-build}
threads=${THREADS:-8}
record=${RECORD:-0}
logs=$build/signoff_steps_eco
eco=$build/eco/layout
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

# The release 1.1 layout rebuilt from its own sources, the patch applied to it,
# and GDS and views of the result; nothing below can run without them
step layout make eco-gds eco-views THREADS="$threads"
if [ "$failed" -ne 0 ]; then
    echo "signoff: the layout failed, so nothing was judged"
    exit 1
fi

# On the ECO layout: its own configuration, whose frozen table must be that of
# the patch, then the checks that the command does not make. Without
# recording, the record check compares the run with runs/signoff.csv.
record_flag=()
if [ "$record" = 1 ]; then
    record_flag=(--record)
fi
# The measurements' database is named as well: make exports it, so a value
# derived from the outer LAYOUT_DIR would reach the inner make first.
on_eco=(LAYOUT_DIR="$eco" -o "$eco/final.odb" FLOORPLAN_DB="$build/layout/floorplan.odb" MEASURE_DB="$eco/final.odb")
step frozen      make eco-frozen-check THREADS="$threads"
step ir-sources  make ir-sources-check THREADS="$threads"
step command     signoff run signoff/snoop_agent_eco.toml "${record_flag[@]}" --out "$build/signoff/snoop_agent-eco"
step measure     make measure THREADS="$threads" "${on_eco[@]}"
step paths       make measure-paths THREADS="$threads" "${on_eco[@]}" MEASURE_PARASITICS=spef \
                     MEASURE_SPEF="$build/signoff/snoop_agent-eco/parasitics/%.spef"
# The placed layout is release 1.1's, which the ECO does not change
step placed      make check-layout THREADS="$threads"
step floorplan   make check-layout-final THREADS="$threads" "${on_eco[@]}"
step netlist-sim make netlist-sim THREADS="$threads" "${on_eco[@]}"
step selftests   make measure-selftest netlist-sim-selftest THREADS="$threads" "${on_eco[@]}"
step eco-selftest make eco-selftest THREADS="$threads"
step eco-tests   make eco-tests-check THREADS="$threads"

grep -h "^SIGNOFF" "$logs/command.log" || true
echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed, in $SECONDS s"
[ "$failed" -eq 0 ]
