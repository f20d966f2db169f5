#!/bin/bash
# Cases of the reserved M7 track check (flow/reserved_tracks.tcl), which the route stage runs
# on the routed nets and make signoff on the final DEF: shapes beside a top-level track, a
# RECT patch among them, must pass with status 0, and a wire on a track, a patch reaching
# over one and a jog that crosses one must fail with status 1.
set -uo pipefail
cd "$(dirname "$0")/.."
status=0
clear=$(tclsh flow/reserved_tracks.tcl tests/cases/reserved_tracks_clear.def 2>&1)
clear_status=$?
if [ "$(echo "$clear" | tail -1)" != "M7 shapes on the top level's tracks: 0" ] || [ $clear_status -ne 0 ]; then
    echo "clear case: expected no shape on a reserved track and status 0, got status $clear_status:"
    echo "$clear"
    status=1
else
    echo "clear case: no shape on a reserved track"
fi
covered=$(tclsh flow/reserved_tracks.tcl tests/cases/reserved_tracks_covered.def 2>&1)
covered_status=$?
if [ "$(echo "$covered" | tail -1)" != "M7 shapes on the top level's tracks: 3" ] || [ $covered_status -ne 1 ]; then
    echo "covered case: expected all 3 shapes on reserved tracks and status 1, got status $covered_status:"
    echo "$covered"
    status=1
else
    echo "covered case: fails as it must, 3 shapes found"
fi
exit $status
