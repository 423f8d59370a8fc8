#!/usr/bin/env bash
# ===========================================================================
# top_lint.sh  Verilator lint of the whole top level
# ===========================================================================

# Lints ppe_top with the partitions. A missing partition fails the lint.
set -euo pipefail

repo="$(cd "$(dirname "$0")/../.." && pwd)"
work="${repo}/build/top/lint"
mkdir -p "${work}"

for partition in tile/ppe_tile.sv solver/ppe_solver.sv; do
  if [ ! -f "${repo}/rtl/${partition}" ]; then
    echo "LINT FAIL: rtl/${partition} is missing"
    exit 1
  fi
done

packages=$(ls "${repo}"/rtl/*_pkg.sv "${repo}"/rtl/tile/*_pkg.sv "${repo}"/rtl/solver/*_pkg.sv 2>/dev/null || true)
sources=$(ls "${repo}"/rtl/*.sv "${repo}"/rtl/tile/*.sv "${repo}"/rtl/solver/*.sv "${repo}"/rtl/top/*.sv \
          | grep -v '_pkg\.sv$')

verilator --lint-only -Wall --top-module ppe_top \
  -I"${repo}/rtl" -I"${repo}/rtl/tile" -I"${repo}/rtl/solver" -I"${repo}/rtl/top" \
  "${repo}/tb/unit/top_lint.vlt" "${repo}"/sim/models/*.v ${packages} ${sources} \
  2>&1 | tee "${work}/lint.log"

echo "LINT PASS"
