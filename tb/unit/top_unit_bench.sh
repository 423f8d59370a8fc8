#!/usr/bin/env bash
# ===========================================================================
# top_unit_bench.sh  Build and run one unit testbench of the top level
# ===========================================================================

# Usage: tb/unit/top_unit_bench.sh BENCH [PLUSARGS...]
# BENCH is the testbench module, for example ppe_ring_stop_tb. TOP_RTL and
# TOP_WORK select another copy of rtl/top and another build folder.
set -euo pipefail

bench="$1"
shift
repo="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${TOP_RTL:-${repo}/rtl/top}"
work="${TOP_WORK:-${repo}/build/top/${bench}}"

mkdir -p "${work}"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module "${bench}" -Mdir "${work}/obj" \
  -I"${repo}/rtl" -I"${rtl}" \
  "${repo}"/sim/models/*.v \
  "${repo}/rtl/ppe_clock_gate.sv" "${repo}/rtl/ppe_sram_64x256.sv" \
  "${rtl}"/*.sv \
  "${repo}/tb/unit/${bench}.sv" > "${work}/build.log" 2>&1 || {
    cat "${work}/build.log"
    echo "BENCH FAIL (build)"
    exit 1
  }

"${work}/obj/V${bench}" "$@" | tee "${work}/run.log"

# A run without a closing BENCH PASS line fails
grep -q "^BENCH PASS" "${work}/run.log"
