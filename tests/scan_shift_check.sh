#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist with the kit's cell models (Icarus)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Design top: RFL_TOP, else the make DESIGN, else dolina_rfl; a derivative builds under build/TOP/
top=${RFL_TOP:-${DESIGN:-dolina_rfl}}
build=build
[ "$top" = dolina_rfl ] || build=build/$top

# Arguments: [NETLIST] [CHAIN_REPORT] [--case SED_SCRIPT], where a case from tests/cases/
# edits a copy of the netlist first
netlist=$build/pnr/scan.v
report=$build/reports/scan_chains.txt
case_script=""
positional=()
while [ $# -gt 0 ]; do
    case "$1" in
        --case) case_script=$2; shift 2 ;;
        *) positional+=("$1"); shift ;;
    esac
done
[ ${#positional[@]} -ge 1 ] && netlist=${positional[0]}
[ ${#positional[@]} -ge 2 ] && report=${positional[1]}

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

for tool in iverilog vvp sed awk; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"

work=$build/scan_check
rm -rf $work
mkdir -p $work

# Netlist, with the case's damage if one is given
cp "$netlist" $work/netlist.v
if [ -n "$case_script" ]; then
    [ -f "$case_script" ] || fail "no case $case_script"
    sed -i -f "$case_script" $work/netlist.v
    cmp -s "$netlist" $work/netlist.v && fail "case $case_script changed nothing"
fi

# Cell models
# The kit ships RVT models only, so LVT and SLVT copies are made by name. Register and
# latch outputs get 50 ps, because without it a register behind a clock gate, a few delta
# cycles late, would take the value that its neighbour has just shifted.
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    base=$(basename "$file" .v)
    sed -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
        -e 's/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/' \
        "$file" > $work/${base}_R.v
    for flavour in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" $work/${base}_R.v > $work/${base}_${flavour}.v
    done
done

# Physical cells
# Taps, fill and decaps have no ports and no model, so each gets an empty module.
grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $work/netlist.v | sort -u | while read -r cell; do
    echo "module $cell (); endmodule"
done > $work/physical_cells.v

# Chain lengths
plusargs=$(awk '/^chain [0-9]+ +flops/ {printf "+length%d=%d ", $2, $4}' "$report")
[ "$(echo $plusargs | wc -w)" -eq 8 ] || fail "chain report $report does not list 8 chains"

iverilog -g2012 -DRFL_TOP="$top" -o $work/scan_shift.vvp -s scan_shift_tb \
    tests/scan_shift_pkg.sv sim/fakeram7_256x34.sv sim/fakeregfile_128x64.sv \
    sim/fakeram7_64x256.sv sim/thermal_droop_sensor.sv \
    $work/asap7sc7p5t_*.v $work/physical_cells.v $work/netlist.v tests/scan_shift_tb.sv \
    > $work/compile.log 2>&1 || { tail -20 $work/compile.log; fail "compile"; }

vvp -n $work/scan_shift.vvp $plusargs > $work/run.log 2>&1 || true
grep -E '^(chain|SCAN|ERROR)' $work/run.log || tail -5 $work/run.log
grep -q '^SCAN PASS$' $work/run.log || fail "see $work/run.log"
