#!/usr/bin/env bash
# ===========================================================================
# solver.sh  Builds and runs the solver unit testbench
# ===========================================================================
#
# Usage: tb/unit/solver.sh [CASE ...] [-- PLUSARG ...]
# A case is a folder name under tests/cases/solver or a path to a case
# folder. Without cases, every folder under tests/cases/solver is run.
# SOLVER_WORK selects another build folder.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SOLVER_WORK:-$root/build/solver/bench}
mkdir -p "$build"

names=()
plusargs=()
while [ $# -gt 0 ]; do
  if [ "$1" = "--" ]; then
    shift
    plusargs=("$@")
    break
  fi
  if [[ "$1" == */* && -d "$1" ]]; then
    names+=("$(cd "$1" && pwd)")
  else
    names+=("${1%/}")
  fi
  shift
done
if [ ${#names[@]} -eq 0 ]; then
  for folder in "$root"/tests/cases/solver/*/; do
    names+=("$(basename "$folder")")
  done
fi
if [ ${#names[@]} -eq 0 ]; then
  echo "ERROR no solver case found"
  echo "BENCH FAIL"
  exit 1
fi
list=$(IFS=,; echo "${names[*]}")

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

# Case names are relative to the repository root
cd "$root"
"$build/obj/ppe_solver_tb" +case="$list" "${plusargs[@]}" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
