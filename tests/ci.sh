#!/bin/bash
# The project's test command (make test): function, sign-off groups for CI, flow to placement, own checks
set -uo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-8}

# make test exports the default design's netlist and build folder, which would steer the
# derivative's make to the block's netlist
unset NETLIST DESIGN BUILD_DIR
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# step NAME COMMAND...: runs one check, keeps its log, and records its result
step() {
    local name=$1
    shift
    local start=$(date +%s)
    local status=pass
    "$@" > "$out/$name.log" 2>&1 || status=FAIL
    echo "$status  $name ($(( $(date +%s) - start )) s)" >> "$out/results.txt"
    echo "$status  $name ($(( $(date +%s) - start )) s)"
    if [ "$status" = FAIL ]; then
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
}

# configuration DESIGN THREADS: the sign-off groups that need only the sources (coverage
# since the RTL freeze), then the flow through global placement, which stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply and holds the placed design to the floorplan and scan targets, then
# the committed IR feed points and the constraints and taps of the placed database
configuration() {
    local design=$1
    local jobs=$2
    local build=build
    [ "$design" = dolina_rfl ] || build=build/$design
    step "$design.signoff_function" signoff run "signoff/$design.toml" -j "$jobs" \
        --only lock,design,bench,coverage,mutants --out "$out/$design.signoff-function"
    step "$design.flow_place" make place DESIGN="$design" THREADS="$jobs"
    step "$design.power_sources" make power-sources DESIGN="$design" THREADS="$jobs"
    step "$design.signoff_early" signoff run "signoff/$design.toml" -j "$jobs" \
        --early "$build/pnr/4_place.odb" --out "$out/$design.signoff-early"
}

# Both configurations side by side, each on half the threads
half=$(( threads > 1 ? threads / 2 : 1 ))
configuration dolina_rfl "$half" > "$out/dolina_rfl.txt" 2>&1 &
three_lanes=$!
configuration dolina_rfl4 "$half" > "$out/dolina_rfl4.txt" 2>&1 &
four_lanes=$!

# Own checks on views and RTL, each with its bad-input case
step sensor_views tclsh tests/check_sensor_views.tcl --self-test
step reset_xcheck tests/reset_xcheck.sh
step reserved_tracks tests/check_reserved_tracks.sh

wait "$three_lanes" "$four_lanes"
cat "$out/dolina_rfl.txt" "$out/dolina_rfl4.txt"

# The clock report must fail on the placed database, which has no clock tree
step clock_report_bad_input tests/clock_report_cases.sh

# The floorplan check must fail on a turned macro and on bad flow settings
step floorplan_bad_inputs tests/check_floorplan_cases.sh

passed=$(grep -c '^pass' "$out/results.txt")
failures=$(grep '^FAIL' "$out/results.txt" | awk '{print $2}' | tr '\n' ' ')
failed=$(grep -c '^FAIL' "$out/results.txt")
echo "$passed passed, $failed failed${failures:+: $failures}"
[ "$failed" -eq 0 ]
