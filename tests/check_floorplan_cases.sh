#!/bin/bash
# The floorplan check on its bad inputs: each case from tests/cases/ must make it fail
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci/floorplan-cases
mkdir -p "$out"
placed=build/pnr/4_place.odb
status=0

[ -f "$placed" ] || { echo "no placed database at $placed"; exit 1; }

# A copy of the placed database with an SRAM at R90 and a ring pin on the east edge
SOURCE_DB=$placed TARGET_DB=$out/turned.odb openroad -no_init -exit tests/cases/turned_macro.tcl > "$out/turned_build.log" 2>&1 \
    || { echo "turned_macro.tcl did not run"; exit 1; }
if CHECK_DB=$out/turned.odb openroad -no_init -exit tests/check_floorplan.tcl > "$out/turned.log" 2>&1; then
    echo "turned macro: the check passed a bad database"
    status=1
else
    echo "turned macro: fails as it must ($(grep -c '^FAIL' "$out/turned.log") items)"
fi

# A copy of the placed database with most common cells swapped to SLVT
SOURCE_DB=$placed TARGET_DB=$out/slvt.odb openroad -no_init -exit tests/cases/slvt_swap.tcl > "$out/slvt_build.log" 2>&1 \
    || { echo "slvt_swap.tcl did not run"; exit 1; }
if CHECK_DB=$out/slvt.odb openroad -no_init -exit tests/check_floorplan.tcl > "$out/slvt.log" 2>&1; then
    echo "SLVT swap: the check passed a bad database"
    status=1
else
    echo "SLVT swap: fails as it must ($(grep '^FAIL' "$out/slvt.log" | head -1))"
fi

# Flow settings with a turned staging buffer and signals on M8
if CHECK_SETTINGS=tests/cases/bad_settings.tcl openroad -no_init -exit tests/check_floorplan.tcl > "$out/settings.log" 2>&1; then
    echo "bad settings: the check passed bad settings"
    status=1
else
    echo "bad settings: fails as it must ($(grep -c '^FAIL' "$out/settings.log") items)"
fi

exit $status
