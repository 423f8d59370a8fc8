#!/usr/bin/env bash
# ===========================================================================
# targets.sh  Floorplan, Vt, scan and tap targets of a finished level
# ===========================================================================
# Usage: scripts/targets/targets.sh LEVEL [--odb FILE] [--rules FILE] [--out DIR] [--revision base|final]

set -u
cd "$(dirname "$0")/../.."

level=""
odb=""
rules=""
out=""
revision=base
time_limit=${TARGETS_TIMEOUT:-900}

while [ $# -gt 0 ]; do
  case "$1" in
    --odb)   odb=$2; shift ;;
    --rules) rules=$2; shift ;;
    --out)   out=$2; shift ;;
    --revision) revision=$2; shift ;;
    ppe_*)   level=$1 ;;
    *)       echo "FAIL  targets: unknown argument $1"; echo "TARGETS FAIL"; exit 1 ;;
  esac
  shift
done

fail() {
  echo "FAIL  targets ($level): $*"
  echo "TARGETS FAIL ($level)"
  exit 1
}

[ -n "$level" ] || fail "no level given"
odb=${odb:-build/flow/$level/final.odb}
rules=${rules:-flow/$level/targets.tcl}
out=${out:-build/checks/targets/$level}
for tool in openroad timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -r "$odb" ] || fail "no database $odb"
[ -r "$rules" ] || fail "no targets $rules"
mkdir -p "$out"

TARGETS_ODB=$odb TARGETS_RULES=$rules TARGETS_REVISION=$revision \
  timeout $time_limit openroad -threads 4 -no_init -no_splash -exit scripts/targets/targets.tcl \
  > "$out/targets.log" 2>&1
status=$?

# OpenROAD's own notes pass, and any other line that is not a verdict or a
# figure counts as a failure.
problems=0
while IFS= read -r line; do
  case "$line" in
    PASS\ *|INFO\ *) echo "$line" ;;
    FAIL\ *)         echo "$line"; problems=$((problems + 1)) ;;
    "[INFO "*)       ;;
    *)               echo "FAIL  unparsed line: $line"; problems=$((problems + 1)) ;;
  esac
done < "$out/targets.log"
grep -q "^INFO  done" "$out/targets.log" || { echo "FAIL  the run ended early"; problems=$((problems + 1)); }
[ $status = 0 ] || { echo "FAIL  openroad ended with status $status"; problems=$((problems + 1)); }

if [ $problems -gt 0 ]; then
  echo "TARGETS FAIL ($level, $odb, $problems problems)"
  exit 1
fi
echo "TARGETS PASS ($level, $odb)"
