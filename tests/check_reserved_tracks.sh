#!/bin/bash
# Cases of the reserved M7 track check (flow/reserved_tracks.tcl), which the route stage runs
# on the routed nets: shapes beside a top-level track, a RECT patch among them, must pass,
# and a wire on a track, a patch reaching over one and a jog that crosses one must fail.
set -uo pipefail
cd "$(dirname "$0")/.."
status=0
clear=$(tclsh flow/reserved_tracks.tcl tests/cases/reserved_tracks_clear.def 2>&1)
if [ "$(echo "$clear" | tail -1)" != "M7 shapes on the top level's tracks: 0" ]; then
    echo "clear case: expected no shape on a reserved track, got:"
    echo "$clear"
    status=1
else
    echo "clear case: no shape on a reserved track"
fi
covered=$(tclsh flow/reserved_tracks.tcl tests/cases/reserved_tracks_covered.def 2>&1)
if [ "$(echo "$covered" | tail -1)" != "M7 shapes on the top level's tracks: 3" ]; then
    echo "covered case: expected all 3 shapes on reserved tracks, got:"
    echo "$covered"
    status=1
else
    echo "covered case: fails as it must, 3 shapes found"
fi
exit $status
