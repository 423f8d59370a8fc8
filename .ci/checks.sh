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

# One check: its log, then a result file holding its exit status. The
# file holds "started" until the check ends, so a check that is killed
# counts as failed.
check() {
  local name=$1
  shift
  echo "=== $name: $*"
  echo started > "$out/$name.status"
  "$@" > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
}

# Flow of the tile through global placement, with its checks. It is the
# longest chain, so it starts first.
(
  check flow-ppe_tile  make ci-flow
  check early-ppe_tile signoff run signoff/ppe_tile.toml --early build/flow/ppe_tile/results/asap7/ppe_tile/base/3_3_place_gp.odb --out "$out/early-ppe_tile"
) &

# Final revision sources, patched from the base
check copy-final make REVISION=final build/final/flow/source/stamps/copy.done

# Function checks of both revisions run beside the flow, which takes four
# cores. Mutants take most of their time, 12 to 15 minutes on 3 cores at
# each top and 4 to 8 minutes at the partitions, so every configuration
# starts at once and the tops get the most cores.
for config in ppe_top ppe_top_final; do
  check "function-$config" signoff run "signoff/$config.toml" \
    --only lock,design,bench,coverage,mutants -j 4 --out "$out/function-$config" &
done
for config in ppe_tile ppe_tile_final; do
  check "function-$config" signoff run "signoff/$config.toml" \
    --only lock,design,bench,coverage,mutants -j 3 --out "$out/function-$config" &
done
check function-ppe_solver signoff run signoff/ppe_solver.toml \
  --only lock,design,bench,coverage,mutants -j 2 --out "$out/function-ppe_solver" &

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

wait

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
