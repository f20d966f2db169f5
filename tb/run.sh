#!/bin/sh
# Usage: [RFL_LANES=4] tb/run.sh [TEST ...] from the project root; no TEST runs all twelve. Builds with Verilator
# into build/bench/, or into $RFL_BENCH_DIR when it is set; the four-lane build goes to its subfolder lanes4/.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Lane count and top; the three-lane build takes the bench defaults
lanes=${RFL_LANES:-3}
out=${RFL_BENCH_DIR:-build/bench}
defines=
case $lanes in
  3) ;;
  4)
    out=$out/lanes4
    defines="-DRFL_TOP=dolina_rfl4 -DRFL_LANES=4"
    ;;
  *)
    echo "RFL_LANES must be 3 or 4, not $lanes" >&2
    exit 2
    ;;
esac
build=$out/obj
mkdir -p "$out"
tests="workload nested window validity burst ready droop reset_core reset_domains reset_all ring errors"
[ $# -gt 0 ] && tests="$*"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $defines \
  --top-module dolina_rfl_tb -Mdir "$build" -o dolina_rfl_tb \
  model/rfl_model.sv tb/rfl_tb_pkg.sv sim/*.sv rtl/*.sv tb/dolina_rfl_tb.sv \
  > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

status=0
for test in $tests; do
  log=$out/$test.log
  start=$(date +%s%N)
  "$build/dolina_rfl_tb" +test="$test" +period_ns=1.111 > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))

  # Verilator prints its own run report after the bench's last line, each line starting with "- "
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-14s PASS  %6d ms\n' "$test" "$milliseconds"
  else
    printf '%-14s FAIL  %6d ms  %s\n' "$test" "$milliseconds" "$(grep -m1 'BENCH FAIL' "$log")"
    status=1
  fi
  grep '^FIGURE' "$log" || true
done
exit $status
