#!/bin/bash
# Own check of the hand-off views, then its bad inputs: a moved pin, a blocked reserved track and a loose setup constraint
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build}
threads=${THREADS:-4}
design=${DESIGN:-dolina_rfl}
views=$build/views
work=$build/handoff
mkdir -p "$work"
openroad_run() {
    openroad -no_init -exit -threads "$threads" tests/check_handoff.tcl
}
status=0

# Views of the final database
HANDOFF_STEP=layout openroad_run > "$work/layout.log" 2>&1 || status=1
grep -E '^(pass|FAIL) |^HANDOFF' "$work/layout.log" || tail -5 "$work/layout.log"
for corner in slow fast; do
    if ! HANDOFF_STEP=flat HANDOFF_CORNER=$corner openroad_run > "$work/flat_$corner.log" 2>&1; then
        echo "FAIL  flat timing at $corner did not run"
        tail -5 "$work/flat_$corner.log"
        status=1
        continue
    fi
    HANDOFF_STEP=model HANDOFF_CORNER=$corner openroad_run > "$work/model_$corner.log" 2>&1 || status=1
    grep -E '^(pass|FAIL|note) |^HANDOFF' "$work/model_$corner.log" || tail -5 "$work/model_$corner.log"
done

# Bad inputs, each made from the built abstract by a sed script in tests/cases
for case in moved_pin:"pin layers and places" blocked_track:"no M7 obstruction within spacing"; do
    name=${case%%:*}
    expected=${case#*:}
    lef=$work/bad_$name.lef
    sed -f "tests/cases/handoff_$name.sed" "$views/$design.lef" > "$lef"
    if cmp -s "$lef" "$views/$design.lef"; then
        echo "FAIL  bad input $name: the sed script changed nothing"
        status=1
        continue
    fi
    HANDOFF_STEP=layout HANDOFF_LEF=$lef openroad_run > "$work/bad_$name.log" 2>&1
    if [ $? -eq 0 ]; then
        echo "FAIL  bad input $name passed"
        status=1
    elif grep -q "^FAIL  $expected" "$work/bad_$name.log"; then
        echo "pass  bad input $name fails: $(grep -m1 "^FAIL  $expected" "$work/bad_$name.log" | cut -c7-)"
    else
        echo "FAIL  bad input $name failed, but not on its fault"
        grep -E '^FAIL|Error' "$work/bad_$name.log" | head -5
        status=1
    fi
done

# Bad timing model: a copy of the views whose SS model is edited by an awk script in tests/cases
bad_views=$work/bad_views
rm -rf "$bad_views"
mkdir -p "$bad_views"
for file in "$views"/*; do
    ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" "$bad_views/"
done
rm "$bad_views/${design}_ss.lib"
awk -f tests/cases/handoff_loose_setup.awk "$views/${design}_ss.lib" > "$bad_views/${design}_ss.lib"
expected="slow: setup slack of every input"
if cmp -s "$bad_views/${design}_ss.lib" "$views/${design}_ss.lib"; then
    echo "FAIL  bad input loose_setup: the awk script changed nothing"
    status=1
elif HANDOFF_STEP=model HANDOFF_CORNER=slow HANDOFF_VIEWS=$bad_views openroad_run > "$work/bad_loose_setup.log" 2>&1; then
    echo "FAIL  bad input loose_setup passed"
    status=1
elif grep -q "^FAIL  $expected" "$work/bad_loose_setup.log"; then
    echo "pass  bad input loose_setup fails: $(grep -m1 "^FAIL  $expected" "$work/bad_loose_setup.log" | cut -c7-)"
else
    echo "FAIL  bad input loose_setup failed, but not on its fault"
    grep -E '^FAIL|Error' "$work/bad_loose_setup.log" | head -5
    status=1
fi

[ "$status" -eq 0 ] && echo "check_handoff: PASS" || echo "check_handoff: FAIL"
exit $status
