#!/bin/sh
# Four-state reset check in Icarus: control outputs known after reset, and unknown without one
set -e

cd "$(dirname "$0")/.."

# Design top: RFL_TOP, else the make DESIGN, else dolina_rfl; a derivative builds under build/TOP/
top=${RFL_TOP:-${DESIGN:-dolina_rfl}}
out=build/xcheck
[ "$top" = dolina_rfl ] || out=build/$top/xcheck
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "XCHECK FAIL iverilog not installed"; exit 1; }

# Constant part-selects in always_comb only draw a sensitivity note from Icarus
iverilog -g2012 -gsupported-assertions -DRFL_TOP="$top" -o "$out/xcheck.vvp" -s reset_xcheck_tb \
    tests/reset_xcheck_pkg.sv sim/*.sv rtl/*.sv tests/reset_xcheck_tb.sv > "$out/build.log" 2>&1 \
    || { grep -v "sorry: constant selects" "$out/build.log"; echo "XCHECK FAIL build"; exit 1; }

vvp -n "$out/xcheck.vvp" > "$out/reset.log" 2>&1 || true
vvp -n "$out/xcheck.vvp" +no_reset > "$out/no_reset.log" 2>&1 || true

status=0
if grep -q "^XCHECK PASS" "$out/reset.log"; then
    echo "xcheck reset: pass"
else
    grep "XCHECK\|unknown" "$out/reset.log" | head -5
    echo "xcheck reset: FAIL"
    status=1
fi

# Bad input: without a reset the same check must fail
if grep -q "^XCHECK FAIL" "$out/no_reset.log"; then
    echo "xcheck without reset: fails as it must"
else
    echo "xcheck without reset: did not fail, so the check is blind"
    status=1
fi

exit $status
