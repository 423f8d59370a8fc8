#!/usr/bin/env bash
# ===========================================================================
# run_bench.sh  Build the top-level testbench and run its tests
# ===========================================================================
# Usage: tb/run_bench.sh [test ...]   (all tests when none is named)
# RANDOM_START=1 starts every flop and memory from random values.

set -u
cd "$(dirname "$0")/.."

out=build/bench
tests="regs ring_reset estimates fullscale capture reset_phases profile_cut order workload loading iterations"
if [ $# -gt 0 ]; then
  tests="$*"
fi
mkdir -p "$out"

# Build
packages=$(ls rtl/*_pkg.sv rtl/*/*_pkg.sv 2>/dev/null)
sources=$(ls rtl/*.sv rtl/*/*.sv | grep -v '_pkg\.sv$')
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique \
  --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" \
  --top-module ppe_top_tb --Mdir "$out/obj" -o bench \
  sim/models/*.v $packages $sources tb/ppe_tb_*.sv tb/ppe_top_tb.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$out/build.log"
  echo "BUILD FAIL (see $out/build.log)"
  exit 1
fi

# Runs
start_args=""
if [ "${RANDOM_START:-0}" = 1 ]; then
  start_args="+verilator+rand+reset+2 +verilator+seed+$RANDOM"
fi
failed=0
total=0
printf '%-14s %-6s %8s %10s\n' test result seconds cycles
for test in $tests; do
  begin=$(date +%s.%N)
  "$out/obj/bench" +test="$test" $start_args +period_ns=1 > "$out/run.$test.log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  cycles=$(sed -n 's/^FIGURE cycles //p' "$out/run.$test.log" | tail -1)
  last=$(grep -v '^- ' "$out/run.$test.log" | grep -v '^FIGURE' | sed '/^\s*$/d' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$out/run.$test.log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %-6s %8.2f %10s\n' "$test" "$result" "$seconds" "${cycles:-?}"
  grep -h '^FIGURE [a-z_]*cycles' "$out/run.$test.log" | grep -v 'FIGURE cycles' | sed 's/^/               /'
done
printf '%-14s %-6s %8.2f\n' total "$([ $failed -eq 0 ] && echo PASS || echo FAIL)" "$total"
[ $failed -eq 0 ]
