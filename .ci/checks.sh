#!/usr/bin/env bash
# ===========================================================================
# checks.sh  Landing checks of the estimator
# ===========================================================================
# Every check runs, even after a failure, and the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# One check: its log, then a result file holding its exit status
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

# Function checks run beside the flow, since neither needs the other
function_checks() {
  for level in ppe_tile ppe_solver ppe_top; do
    check "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants --out "$out/function-$level"
  done

  # Final revision, on the patched copy of the sources
  check copy-final make REVISION=final build/final/flow/source/stamps/copy.done
  for level in ppe_tile ppe_top; do
    check "function-${level}_final" signoff run "signoff/${level}_final.toml" --only lock,design,bench --out "$out/function-${level}_final"
  done
}
function_checks &
function_job=$!

# Design descriptions, reference model and the reset check
check designs   python3 designs/generate.py --check
check bumps     python3 scripts/power/bump_sources.py --check
check model     python3 -m pytest -q tests/model
check fourstate scripts/fourstate/fourstate.sh rtl
check selftest  scripts/targets/selftest.sh

# Constraints of the levels that CI does not place, on quick netlists
for level in ppe_solver ppe_top; do
  check "netlist-$level" scripts/early/netlist.sh "$level"
  check "early-$level" signoff run "signoff/$level.toml" --early "build/early/$level.v" --out "$out/early-$level"
done

# Flow of the tile through global placement, with its checks
check flow-ppe_tile  make ci-flow
check early-ppe_tile signoff run signoff/ppe_tile.toml --early build/flow/ppe_tile/results/asap7/ppe_tile/base/3_3_place_gp.odb --out "$out/early-ppe_tile"

wait "$function_job"

# Summary
passed=0
failed=0
for status in "$out"/*.status; do
  name=$(basename "$status" .status)
  if [ "$(cat "$status")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (log: $out/$name.log)"
    tail -n 25 "$out/$name.log"
  fi
done
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
