#!/bin/bash
# Bad-input case of tests/clock_report.tcl: the placed database has no clock tree, so the
# report must fail, and for that reason.
set -uo pipefail
cd "$(dirname "$0")/.."
db=${1:-build/pnr/4_place.odb}
out=build/ci/clock_report_place.txt
mkdir -p build/ci
if [ ! -f "$db" ]; then
    echo "clock_report_cases: $db is missing"
    exit 1
fi
CLOCK_DB=$db CLOCK_PARASITICS=placement CLOCK_REPORT=$out \
    openroad -no_init -exit -threads "${THREADS:-4}" tests/clock_report.tcl > build/ci/clock_report_place.log 2>&1
status=$?
if [ "$status" -eq 0 ]; then
    echo "clock_report_cases: the report passed a database without a clock tree"
    exit 1
fi
if ! grep -q "no clock tree" "$out"; then
    echo "clock_report_cases: the report failed (status $status), but not on the missing tree"
    tail -5 build/ci/clock_report_place.log
    exit 1
fi
echo "clock_report_cases: the placed database fails as it should: $(grep -c '^FAIL' "$out") failures"
