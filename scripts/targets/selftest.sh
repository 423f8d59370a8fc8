#!/usr/bin/env bash
# ===========================================================================
# selftest.sh  Project checks on their own cases
# ===========================================================================
# Usage: scripts/targets/selftest.sh [--out DIR]

set -u
cd "$(dirname "$0")/../.."

out=build/checks/selftest
cases=tests/cases/checks
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift ;;
    *)     echo "FAIL  selftest: unknown argument $1"; exit 1 ;;
  esac
  shift
done

# ---------------------------------------------------------------------------
# Running one case of each check
# ---------------------------------------------------------------------------
run_flat() {
  local folder=$1
  scripts/flat/flat_timing.sh --modes func --corners SS \
    --out "$folder/out" "$folder/ppe_tile" "$folder/ppe_solver" "$folder/ppe_top"
}

# The level is read from DEF with the kit's LEF and the case's partition LEF.
run_targets() {
  local folder=$1
  local lef=$FLOW_HOME/platforms/asap7/lef
  if [ -r "$folder/level.def" ]; then
    cat > "$folder/read_level.tcl" <<EOF
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeregfile_128x64.lef
read_lef $folder/partition.lef
read_def $folder/level.def
write_db $folder/level.odb
EOF
    openroad -no_init -no_splash -exit "$folder/read_level.tcl" > "$folder/read_level.log" 2>&1
  fi
  scripts/targets/targets.sh ppe_case --odb "$folder/level.odb" --rules "$folder/rules.tcl" --out "$folder/out"
}

# A partition's hand-off LEF against its plan LEF
run_views() {
  local folder=$1
  python3 scripts/views/lef_within.py "$folder/plan.lef" "$folder/handoff.lef"
}

# A hand-off package of one level
run_handoff() {
  local folder=$1
  python3 scripts/handoff/collect.py --revision case --out "$folder/package" \
    --summary "$folder/summary.txt" --report "level=$folder/report.json" \
    "$folder/level.gds=level/level.gds" "$folder/level.v=level/level.v" \
    "$folder/level_func_SS.sdc=level/constraints/level_func_SS.sdc"
}

# A revision's synthesized netlist against the base's
run_netlist() {
  local folder=$1
  python3 scripts/views/same_netlist.py "$folder/base.v" "$folder/other.v"
}

run_places() {
  local folder=$1
  python3 scripts/views/same_places.py "$folder/base.txt" "$folder/other.txt"
}

# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------
# Each case is the base of its check with one edit, a sed script whose
# header names the file, the line the check must print and, with
# '# remove', a file taken away instead.
problems=0
for check in flat targets views handoff netlist places; do
  folder=$out/$check/base
  rm -rf "$out/$check"
  mkdir -p "$out/$check"
  cp -r "$cases/$check/base" "$folder"
  if run_$check "$folder" > "$folder.log" 2>&1; then
    echo "PASS  $check base passes"
  else
    echo "FAIL  $check base fails, see $folder.log"
    problems=$((problems + 1))
  fi

  for edit in "$cases/$check"/*.sed; do
    name=$(basename "$edit" .sed)
    file=$(sed -n 's/^# file: //p' "$edit")
    expect=$(sed -n 's/^# expect: //p' "$edit")
    folder=$out/$check/$name
    cp -r "$cases/$check/base" "$folder"
    if [ -z "$file" ] || [ -z "$expect" ] || [ ! -f "$folder/$file" ]; then
      echo "FAIL  $check $name: the case names no file of the base or no expected line"
      problems=$((problems + 1))
      continue
    fi
    if grep -q "^# remove" "$edit"; then
      rm "$folder/$file"
    else
      sed -i -f "$edit" "$folder/$file"
    fi
    if run_$check "$folder" > "$folder.log" 2>&1; then
      echo "FAIL  $check $name passes, expected '$expect'"
      problems=$((problems + 1))
    elif grep -qF -- "$expect" "$folder.log"; then
      echo "PASS  $check $name fails: $(grep -F -m1 -- "$expect" "$folder.log")"
    else
      echo "FAIL  $check $name fails without '$expect', see $folder.log"
      problems=$((problems + 1))
    fi
  done
done

if [ $problems -gt 0 ]; then
  echo "SELFTEST FAIL ($problems problems)"
  exit 1
fi
echo "SELFTEST PASS"
