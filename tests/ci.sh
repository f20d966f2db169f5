#!/bin/bash
# The project's test command (make test): function, sign-off groups for CI, flow to placement, own checks
set -uo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-8}
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=()

# step NAME COMMAND...: runs one check, keeps its log, and counts it
step() {
    local name=$1
    shift
    local start=$(date +%s)
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($(( $(date +%s) - start )) s)"
        tail -15 "$out/$name.log" | sed 's/^/      /'
    fi
}


# Sign-off groups that need only the sources
# Coverage runs here since the RTL freeze
step signoff_function signoff run signoff/dolina_rfl.toml -j "$threads" \
    --only lock,design,bench,coverage,mutants --out "$out/signoff-function"

# Own checks on views and RTL, each with its bad-input case
step sensor_views tclsh tests/check_sensor_views.tcl --self-test
step reset_xcheck tests/reset_xcheck.sh
step reserved_tracks tests/check_reserved_tracks.sh

# Flow through global placement: stops on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply, and holds the placed design
# to the floorplan and scan targets
step flow_place make place THREADS="$threads"

# The committed feed points of the IR analysis must match the power grid
step power_sources make power-sources THREADS="$threads"

# Constraints and taps of the placed database
step signoff_early signoff run signoff/dolina_rfl.toml -j "$threads" \
    --early build/pnr/4_place.odb --out "$out/signoff-early"

# The clock report must fail on the placed database, which has no clock tree
step clock_report_bad_input tests/clock_report_cases.sh

# The floorplan check must fail on a turned macro and on bad flow settings
step floorplan_bad_inputs tests/check_floorplan_cases.sh

echo "$passed passed, $failed failed${failures:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
