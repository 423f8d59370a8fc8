#!/usr/bin/env bash
# ===========================================================================
# fourstate.sh  Four-state reset check of ppe_top in Icarus
# ===========================================================================
# Usage: scripts/fourstate/fourstate.sh [rtl | netlist] [--rtl DIR] [--flow DIR] [--out DIR]

set -u
cd "$(dirname "$0")/../.."

mode=rtl
rtl_dir=rtl
out=""
flow=build/flow
flow_home=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${FOURSTATE_TIMEOUT:-900}

while [ $# -gt 0 ]; do
  case "$1" in
    rtl|netlist) mode=$1 ;;
    --rtl)       rtl_dir=$2; shift ;;
    --out)       out=$2; shift ;;
    --flow)      flow=$2; shift ;;
    *)           echo "FOURSTATE FAIL: unknown argument $1"; exit 2 ;;
  esac
  shift
done
out=${out:-build/checks/fourstate/$mode}

# A gate-level run is about a thousand times slower, so the netlist run
# stops after the first later reset and the reset in the solve is left out.
if [ "$mode" = rtl ]; then
  run_args="+check_cycles=${FOURSTATE_CYCLES:-2000} +solve_reset"
else
  run_args="+check_cycles=${FOURSTATE_CYCLES:-200}"
fi

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
rm -f "$out/fourstate.vvp" "$out/run.log"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
if [ "$mode" = rtl ]; then
  [ -f "$rtl_dir/top/ppe_top.sv" ] || fail "$rtl_dir/top/ppe_top.sv is missing"
  for partition in tile/ppe_tile.sv solver/ppe_solver.sv; do
    [ -f "$rtl_dir/$partition" ] || fail "$rtl_dir/$partition is missing"
  done
  packages=$(ls "$rtl_dir"/*_pkg.sv "$rtl_dir"/*/*_pkg.sv 2>/dev/null)
  sources=$(ls "$rtl_dir"/*.sv "$rtl_dir"/*/*.sv | grep -v '_pkg\.sv$')
  models="scripts/fourstate/ICGx1_ASAP7_75t_R.v $(ls sim/models/fake*.v)"
  design="$packages $sources"
else
  # The kit ships its cell models for RVT only. Every cell keeps its
  # function across threshold flavours, so the copies are renamed to RVT,
  # and every clock gate takes the check's own gate model.
  cells=$flow_home/platforms/asap7/verilog/stdcell
  [ -d "$cells" ] || fail "no cell models in $cells"
  design=""
  for level in ppe_top ppe_tile ppe_solver; do
    netlist=$flow/$level/synth.v
    [ -f "$netlist" ] || fail "$netlist is missing (run make synth-$level)"
    sed -E -e 's/\bICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+\b/ICGx1_ASAP7_75t_R/g' \
      -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/$level.v"
    design="$design $out/$level.v"
  done
  awk '/^module ICGx/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' \
    "$cells"/asap7sc7p5t_SEQ_*.v > "$out/cells_sequential.v"
  models="scripts/fourstate/ICGx1_ASAP7_75t_R.v $out/cells_sequential.v $cells/empty.v"
  for file in "$cells"/asap7sc7p5t_*.v; do
    case "$file" in
      *_SEQ_*) ;;
      *)       models="$models $file" ;;
    esac
  done
  models="$models $(ls sim/models/fake*.v)"
fi

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# Icarus stops at the first construct it cannot elaborate, so its error
# lines give the file and line that the RTL must change.
iverilog -g2012 -o "$out/fourstate.vvp" -s ppe_fourstate_tb \
  scripts/fourstate/ppe_fourstate_tb.sv $models $design > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/fourstate.vvp" ]; then
  grep -v 'constant selects in always_\*' "$out/build.log" | grep -E 'error|sorry|assert' | sort -u | head -20
  fail "Icarus cannot build the $mode design (see $out/build.log)"
fi
echo "build: $(grep -c 'sorry' "$out/build.log") Icarus 'sorry' notes, see $out/build.log"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
begin=$(date +%s)
timeout "$time_limit" vvp -n "$out/fourstate.vvp" $run_args > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - begin ))
[ $status -eq 124 ] && fail "simulation exceeded ${time_limit} s"

grep -E '^(NOTE|UNKNOWN|FIGURE)' "$out/run.log"
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/run.log" | tail -1)
echo "run: ${seconds} s, exit status $status"
if [ "$verdict" != "FOURSTATE PASS" ] || grep -q '^UNKNOWN' "$out/run.log"; then
  [ -n "$verdict" ] || fail "no verdict in $out/run.log"
  echo "$verdict"
  exit 1
fi
echo "FOURSTATE PASS ($mode)"
