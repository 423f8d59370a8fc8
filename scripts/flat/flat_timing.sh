#!/usr/bin/env bash
# ===========================================================================
# flat_timing.sh  Flat timing of the top with every partition
# ===========================================================================
# Usage: scripts/flat/flat_timing.sh [--ideal] [--out DIR] [--modes LIST] [--corners LIST]
#                                    [TILE_SIGNOFF SOLVER_SIGNOFF TOP_SIGNOFF]
#
# Each session applies the constraints that the top's sign-off applied in
# the same mode and corner (TOP_SIGNOFF/timing/MODE/CORNER/effective.sdc),
# so that the top's ports count from the register that the sign-off chose
# for its port delays. The mode files alone would choose again among every
# register of the flat design, most of them inside the partitions, and so
# time the top's ports against other budgets than its own sign-off does.

set -u
cd "$(dirname "$0")/../.."

out=build/checks/flat
clocks=propagated
modes="func shift"
corners="SS FF TT"
folders=()
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${FLAT_TIMEOUT:-3600}

while [ $# -gt 0 ]; do
  case "$1" in
    --ideal)   clocks=ideal ;;
    --out)     out=$2; shift ;;
    --modes)   modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    -*)        echo "FAIL  flat timing: unknown option $1"; exit 1 ;;
    *)         folders+=("$1") ;;
  esac
  shift
done
case ${#folders[@]} in
  0) folders=(build/signoff/ppe_tile build/signoff/ppe_solver build/signoff/ppe_top) ;;
  3) ;;
  *) echo "FAIL  flat timing: give the tile, solver and top sign-off folders, or none"; exit 1 ;;
esac

fail() {
  echo "FAIL  flat timing: $*"
  echo "FLAT FAIL"
  exit 1
}

for tool in sta tclsh timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
declare -A folder
index=0
for level in ppe_tile ppe_solver ppe_top; do
  folder[$level]=${folders[$index]}
  index=$((index + 1))
  netlist=${folder[$level]}/layout/final.v
  [ -r "$netlist" ] || fail "no netlist $netlist"
  grep -q "^module $level\b" "$netlist" || fail "$netlist does not define $level"
  for corner in $corners; do
    [ -r "${folder[$level]}/parasitics/$corner.spef" ] || fail "no parasitics ${folder[$level]}/parasitics/$corner.spef"
  done
done
for mode in $modes; do
  for corner in $corners; do
    constraints=${folder[ppe_top]}/timing/$mode/$corner/effective.sdc
    [ -r "$constraints" ] || fail "no constraints $constraints from the top's sign-off"
  done
done
netlists="${folder[ppe_tile]}/layout/final.v ${folder[ppe_solver]}/layout/final.v ${folder[ppe_top]}/layout/final.v"
mkdir -p "$out"

# Lines of a tool's log that are not verdicts or figures count as failures.
problems=0
review() {
  local session=$1
  local log=$2
  local line
  while IFS= read -r line; do
    case "$line" in
      PASS\ *|INFO\ *) echo "$session  $line" ;;
      FAIL\ *)         echo "$session  $line"; problems=$((problems + 1)) ;;
      *)               echo "$session  FAIL  unparsed line: $line"; problems=$((problems + 1)) ;;
    esac
  done < "$log"
}

# ---------------------------------------------------------------------------
# Parasitics joined at the partition pins, for each corner
# ---------------------------------------------------------------------------
joined=""
for corner in $corners; do
  spef=$out/spef/$corner
  rm -rf "$spef"
  pairs=""
  for instance in u_tile0 u_tile1 u_tile2 u_tile3; do
    pairs="$pairs $instance ${folder[ppe_tile]}/parasitics/$corner.spef"
  done
  pairs="$pairs u_solver ${folder[ppe_solver]}/parasitics/$corner.spef"
  timeout $time_limit tclsh scripts/flat/join_spef.tcl "$spef" "${folder[ppe_top]}/parasitics/$corner.spef" $pairs \
    > "$out/join_$corner.log" 2>&1
  status=$?
  review "$corner" "$out/join_$corner.log"
  if [ $status = 0 ]; then
    joined="$joined $corner"
  else
    echo "$corner  FAIL  join_spef.tcl ended with status $status"
    problems=$((problems + 1))
  fi
done

# ---------------------------------------------------------------------------
# One sta session for each mode and corner, two at a time
# ---------------------------------------------------------------------------
run_session() {
  local mode=$1
  local corner=$2
  local reports=$out/${mode}_$corner
  mkdir -p "$reports"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_NETLISTS="$netlists" FLAT_CONSTRAINTS=${folder[ppe_top]}/timing/$mode/$corner/effective.sdc \
    FLAT_SPEF=$out/spef/$corner FLAT_REPORTS=$reports \
    timeout $time_limit sta -threads 4 -no_splash -exit scripts/flat/flat_timing.tcl > "$reports/sta.log" 2>&1
  echo $? > "$reports/status"
}

for corner in $joined; do
  for mode in $modes; do
    run_session $mode $corner &
  done
  wait
  for mode in $modes; do
    reports=$out/${mode}_$corner
    review "$mode $corner" "$reports/sta.log"
    status=$(cat "$reports/status")
    grep -q "^INFO  done" "$reports/sta.log" || { echo "$mode $corner  FAIL  the session ended early"; problems=$((problems + 1)); }
    [ "$status" = 0 ] || { echo "$mode $corner  FAIL  sta ended with status $status"; problems=$((problems + 1)); }
  done
done

if [ $problems -gt 0 ]; then
  echo "FLAT FAIL ($problems problems, clocks $clocks, reports in $out)"
  exit 1
fi
echo "FLAT PASS (clocks $clocks, reports in $out)"
