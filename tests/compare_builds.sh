#!/bin/bash
# Hashes of every stage database, the final DEF, SPEF and GDS and every view of two build
# folders of one design, in the form of runs/stage_hashes.txt; exits 1 when a file differs or is missing
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 BUILD_A BUILD_B [DESIGN]" >&2
    exit 2
fi
first=$1
second=$2
design=${3:-dolina_rfl}

files=("synth/$design.v")
for stage in 2_floorplan 3_pdn 4_place 5_cts_tree 5_cts 6_global 6_route 6_eco 6_eco_drc 6_eco2 \
        6_eco2_drc 6_clock 6_final; do
    files+=("pnr/$stage.odb")
done
files+=(pnr/6_final.def pnr/6_final.spef pnr/6_final.gds)
while read -r view; do
    files+=("views/$view")
done < <(cd "$first/views" && ls | grep -Ev '\.(hash|figures|raw\.lib)$' | LC_ALL=C sort)

status=0
for file in "${files[@]}"; do
    if [ ! -f "$first/$file" ] || [ ! -f "$second/$file" ]; then
        echo "$file missing"
        status=1
        continue
    fi
    hash_a=$(sha256sum "$first/$file" | cut -c1-16)
    hash_b=$(sha256sum "$second/$file" | cut -c1-16)
    if [ "$hash_a" = "$hash_b" ]; then
        echo "$file $hash_a $hash_b equal"
    else
        echo "$file $hash_a $hash_b differ"
        status=1
    fi
done
exit $status
