#!/usr/bin/env bash
# Droop alarm stall in Icarus, on the RTL and on a netlist with the kit's cell models
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Design top and lane count: RFL_TOP, else the make DESIGN, else dolina_rfl. A derivative top wraps
# dolina_rfl as u_rfl and builds under build/TOP/.
top=${RFL_TOP:-${DESIGN:-dolina_rfl}}
case $top in
    dolina_rfl4) lanes=${RFL_LANES:-4} ;;
    *) lanes=${RFL_LANES:-3} ;;
esac
build=build
defines="-DRFL_TOP=$top -DRFL_LANES=$lanes"
if [ "$top" != dolina_rfl ]; then
    build=build/$top
    defines="$defines -DRFL_WRAPPED"
fi

# Arguments: [NETLIST] [OUT]
netlist=${1:-$build/views/$top.v}
work=${2:-$build/alarm_stall}

fail() {
    echo "ALARM FAIL: $*"
    exit 1
}

for tool in iverilog vvp sed grep; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$models" ] || fail "no cell models in $models"

rm -rf "$work"
mkdir -p "$work/cells"

# Cell models, prepared as for the scan shift simulation
# The kit ships RVT models only, so LVT and SLVT copies are made by name. Register and
# latch outputs get 50 ps, because without it a register behind a clock gate, a few delta
# cycles late, would take the value that its neighbour has just written.
for file in "$models"/asap7sc7p5t_*_RVT_TT_*.v; do
    base=$(basename "$file" .v)
    sed -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
        -e 's/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/' \
        "$file" > "$work/cells/${base}_R.v"
    for flavour in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$work/cells/${base}_R.v" > "$work/cells/${base}_${flavour}.v"
    done
done

# Taps, fill and decaps have no ports and no model. A synthesis netlist has none, and grep's status
# would end the script under pipefail.
{ grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" || true; } | sort -u | while read -r cell; do
    echo "module $cell (); endmodule"
done > "$work/cells/physical_cells.v"

macros="sim/fakeram7_256x34.sv sim/fakeregfile_128x64.sv sim/fakeram7_64x256.sv sim/thermal_droop_sensor.sv"

# Constant part-selects in always_comb only draw a sensitivity note from Icarus
iverilog -g2012 -gsupported-assertions $defines -o "$work/rtl.vvp" -s alarm_stall_tb \
    tests/scan_shift_pkg.sv sim/*.sv rtl/*.sv tests/alarm_stall_tb.sv > "$work/rtl_build.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$work/rtl_build.log" | tail -20; fail "RTL build"; }
iverilog -g2012 -DNETLIST $defines -o "$work/netlist.vvp" -s alarm_stall_tb \
    tests/scan_shift_pkg.sv $macros "$work"/cells/*.v "$netlist" tests/alarm_stall_tb.sv \
    > "$work/netlist_build.log" 2>&1 || { tail -20 "$work/netlist_build.log"; fail "netlist build"; }

# Two phases of the alarm within the core cycle, early and 111 ps before the next edge
status=0
for view in rtl netlist; do
    for phase in 0.3 1.0; do
        log=$work/$view.phase$phase.log
        vvp -n "$work/$view.vvp" +phase=$phase > "$log" 2>&1 || true
        echo "$view, alarm $phase ns after a core edge:"
        grep '^ALARM' "$log" | sed 's/^/  /'
        grep -q '^ALARM PASS$' "$log" || status=1
    done
done
[ $status -eq 0 ] || fail "see $work"
