#!/bin/sh
# Usage: tb/run.sh [TEST ...] from the project root; no TEST runs all twelve. Builds with Verilator into build/bench/.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=build/bench/obj
tests="workload nested window validity burst ready droop reset_core reset_domains reset_all ring errors"
[ $# -gt 0 ] && tests="$*"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module dolina_rfl_tb -Mdir "$build" -o dolina_rfl_tb \
  model/rfl_model.sv tb/rfl_tb_pkg.sv sim/*.sv rtl/*.sv tb/dolina_rfl_tb.sv \
  > build/bench/build.log 2>&1 || { tail -40 build/bench/build.log; exit 1; }

status=0
for test in $tests; do
  log=build/bench/$test.log
  start=$(date +%s.%N)
  "$build/dolina_rfl_tb" +test="$test" +period_ns=1.111 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-14s PASS  %6.2f s\n' "$test" "$seconds"
  else
    printf '%-14s FAIL  %6.2f s  %s\n' "$test" "$seconds" "$(grep -m1 'BENCH FAIL' "$log")"
    status=1
  fi
  grep '^FIGURE' "$log" || true
done
exit $status
