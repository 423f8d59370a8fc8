#!/usr/bin/env bash
# ===========================================================================
# solver.sh  Builds and runs the solver unit testbench
# ===========================================================================
#
# Usage: tb/unit/solver.sh [CASE_FOLDER ...] [-- PLUSARG ...]
# Without folders, every case under tests/cases/solver is run.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/solver/bench
mkdir -p "$build"

folders=()
plusargs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    plusargs=("$@")
    break
  fi
  folders+=("$1")
  shift
done
if [ ${#folders[@]} -eq 0 ]; then
  folders=("$root"/tests/cases/solver/*/)
fi

list=$build/cases.txt
: > "$list"
for folder in "${folders[@]}"; do
  if [ -d "$folder" ]; then
    echo "${folder%/}" >> "$list"
  fi
done
if [ ! -s "$list" ]; then
  echo "ERROR no solver case found"
  echo "BENCH FAIL"
  exit 1
fi

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
  --Mdir "$build/obj" -o ppe_solver_tb --top-module ppe_solver_tb \
  "$root"/tb/unit/solver.vlt \
  "$root"/rtl/ppe_tables_pkg.sv \
  "$root"/rtl/solver/ppe_solver_pkg.sv \
  "$root"/rtl/solver/ppe_solver_fma.sv \
  "$root"/rtl/solver/ppe_solver_convert.sv \
  "$root"/rtl/solver/ppe_solver_lane.sv \
  "$root"/rtl/solver/ppe_solver_gather.sv \
  "$root"/rtl/solver/ppe_solver_control.sv \
  "$root"/rtl/solver/ppe_solver_registers.sv \
  "$root"/rtl/solver/ppe_solver.sv \
  "$root"/rtl/ppe_clock_gate.sv \
  "$root"/rtl/ppe_sram_256x64.sv \
  "$root"/rtl/ppe_regfile_128x64.sv \
  "$root"/sim/models/*.v \
  "$root"/tb/unit/ppe_solver_tb.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "BENCH FAIL"; exit 1; }

"$build/obj/ppe_solver_tb" +case_list="$list" "${plusargs[@]}" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
