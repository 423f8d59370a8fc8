#!/usr/bin/env bash
# ===========================================================================
# scan.sh  Scan shift simulation of a placed level
# ===========================================================================
# Usage: scripts/scan/scan.sh LEVEL [--full] [--flow DIR] [--out DIR]
#        scripts/scan/scan.sh --module NAME --netlist FILE --report FILE [--out DIR]

set -u
cd "$(dirname "$0")/../.."

level=""
module=""
netlist=""
report=""
out=""
flow=build/flow
full=0
flow_home=${FLOW_HOME:-/opt/orfs/flow}
time_limit=${SCAN_TIMEOUT:-900}
chain_limit=350

while [ $# -gt 0 ]; do
  case "$1" in
    --module)  module=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --report)  report=$2; shift ;;
    --out)     out=$2; shift ;;
    --flow)    flow=$2; shift ;;
    --full)    full=1 ;;
    ppe_*)     level=$1 ;;
    *)         echo "SCAN FAIL: unknown argument $1"; exit 2 ;;
  esac
  shift
done
if [ -n "$level" ]; then
  module=$level
fi
[ -n "$module" ] || { echo "SCAN FAIL: no level given"; exit 2; }
if [ $full = 1 ]; then
  out=${out:-build/checks/scan/${module}_full}
else
  out=${out:-build/checks/scan/$module}
fi

fail() {
  echo "SCAN FAIL ($module): $*"
  exit 1
}

for tool in iverilog vvp timeout awk; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
rm -f "$out/scan.vvp" "$out/run.log" "$out/design.v" "$out/scan_forces.svh" "$out/scan_enables.svh" "$out/expected.txt" "$out/flops.txt"

# ---------------------------------------------------------------------------
# Placed netlists
# ---------------------------------------------------------------------------
# A netlist that the flow wrote is taken when it is at least as new as the
# placed database, otherwise the netlist is written from the database here.
placed_netlist() {
  local name=$1
  local database=$flow/$name/placed.odb
  local candidate
  for candidate in $flow/$name/placed.v $flow/$name/results/asap7/$name/base/3_place.v; do
    if [ -f "$candidate" ] && ! [ "$database" -nt "$candidate" ]; then
      echo "$candidate"
      return 0
    fi
  done
  if ! [ -f "$database" ]; then
    echo "no placed netlist and no $database" >&2
    return 1
  fi
  if ! [ -f "$out/$name.placed.v" ] || [ "$database" -nt "$out/$name.placed.v" ]; then
    if ! command -v openroad > /dev/null; then
      echo "openroad is not installed" >&2
      return 1
    fi
    rm -f "$out/$name.placed.v"
    SCAN_DATABASE=$database SCAN_NETLIST=$out/$name.placed.v \
      openroad -no_init -no_splash -threads 4 -exit scripts/scan/write_netlist.tcl \
      > "$out/$name.write.log" 2>&1
  fi
  if ! [ -s "$out/$name.placed.v" ]; then
    echo "no netlist written from $database (see $out/$name.write.log)" >&2
    return 1
  fi
  echo "$out/$name.placed.v"
}

chain_report() {
  echo $flow/$1/reports/asap7/$1/base/scan_chains.txt
}

# The kit models cover RVT only. Every cell keeps its function across
# threshold flavours, so the copy is renamed to RVT.
add_netlist() {
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$1" >> "$out/design.v"
}

# Clock gate enables held low and SE pins to probe, under an instance path
add_forces() {
  local file=$1
  local path=$2
  grep -E '^\s*ICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+\s' "$file" \
    | awk -v path="$path" '{ name = $2; if (substr(name, 1, 1) == "\\") name = name " "; print "force " path "." name ".ENA = 1'"'"'b0;" }' \
    >> "$out/scan_forces.svh"
  grep -E '^\s*(ICGx|SDF[HL]x)[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+\s' "$file" \
    | awk -v path="$path" '{ name = $2; if (substr(name, 1, 1) == "\\") name = name " "; print "expect_enable(" path "." name ".SE);" }' \
    >> "$out/scan_enables.svh"
}

# Chain model of a partition: its ports as in its netlist, and on each
# chain a shift register of the length in its flow report
add_model() {
  local file=$1
  local report=$2
  awk '
    /^module / { inside = 1; header = 1 }
    !inside || /^[ \t]*$/ { next }
    header { print; if (/;/) header = 0; next }
    $1 == "input" || $1 == "output" { print; next }
    { exit }
  ' "$file" >> "$out/design.v"
  awk '$1 == "chain" && $3 == "length" {
    printf " reg [%d:0] chain_%d;\n", $4 - 1, $2
    printf " always @(posedge clk) if (scan_en) chain_%d <= (chain_%d << 1) | scan_in[%d];\n", $2, $2, $2
    printf " assign scan_out[%d] = chain_%d[%d];\n", $2, $2, $4 - 1
  }' "$report" >> "$out/design.v"
  echo "endmodule" >> "$out/design.v"
}

# Chain lengths from the flow report, placed at an offset on the port
add_expected() {
  local file=$1
  local offset=$2
  [ -f "$file" ] || fail "chain report $file is missing"
  awk -v offset="$offset" '$1 == "chain" && $3 == "length" { print $2 + offset, $4 }' "$file" \
    >> "$out/expected.txt"
}

# Flops of one netlist against the sum over its chains
add_flops() {
  local file=$1
  local first=$2
  local last=$3
  local name=$4
  local scan=$(grep -cE '^\s*SDF[HL]x' "$file")
  local other=$(grep -cE '^\s*(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7' "$file")
  echo "$first $last $scan $other $name" >> "$out/flops.txt"
}

case "${netlist:+given}$module" in
  ppe_tile|ppe_solver)
    netlist=$(placed_netlist "$module" 2> "$out/reason.txt") || fail "$(cat "$out/reason.txt")"
    report=$(chain_report "$module")
    add_netlist "$netlist"
    add_forces "$netlist" dut
    add_expected "$report" 0
    ;;
  ppe_top)
    # Port bits of each partition, interface specification section 7
    netlist=$(placed_netlist ppe_top 2> "$out/reason.txt") || fail "$(cat "$out/reason.txt")"
    tile=$(placed_netlist ppe_tile 2> "$out/reason.txt") || fail "$(cat "$out/reason.txt")"
    solver=$(placed_netlist ppe_solver 2> "$out/reason.txt") || fail "$(cat "$out/reason.txt")"
    for report in "$(chain_report ppe_top)" "$(chain_report ppe_tile)" "$(chain_report ppe_solver)"; do
      [ -f "$report" ] || fail "chain report $report is missing"
    done
    add_netlist "$netlist"
    add_forces "$netlist" dut
    add_expected "$(chain_report ppe_top)" 0
    add_flops "$netlist" 0 7 ppe_top
    for index in 0 1 2 3; do
      add_expected "$(chain_report ppe_tile)" $((8 + 16 * index))
    done
    add_expected "$(chain_report ppe_solver)" 72

    # The partition netlists make the run about ten times longer, so by
    # default each partition is replaced by a model of its chains.
    if [ $full = 1 ]; then
      add_netlist "$tile"
      add_netlist "$solver"
      for index in 0 1 2 3; do
        add_forces "$tile" dut.u_tile$index
        add_flops "$tile" $((8 + 16 * index)) $((23 + 16 * index)) u_tile$index
      done
      add_forces "$solver" dut.u_solver
      add_flops "$solver" 72 83 u_solver
    else
      add_model "$tile" "$(chain_report ppe_tile)"
      add_model "$solver" "$(chain_report ppe_solver)"
    fi
    ;;
  *)
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
    add_netlist "$netlist"
    add_forces "$netlist" dut
    add_expected "$report" 0
    ;;
esac
if [ ! -f "$out/flops.txt" ]; then
  add_flops "$netlist" 0 9999 "$module"
fi
touch "$out/scan_forces.svh" "$out/scan_enables.svh"

# Chain count from the scan_in port of the level
chains=$(awk -v name="$module" '
  $1 == "module" { inside = ($2 == name || index($2, name "(") == 1) }
  inside && $1 == "input" && /scan_in/ { if (match($0, /\[[0-9]+:0\]/)) print substr($0, RSTART + 1, RLENGTH - 4) + 1; else print 1; exit }
' "$out/design.v")
[ -n "$chains" ] || fail "no scan_in port on module $module"

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
cells=$flow_home/platforms/asap7/verilog/stdcell
[ -d "$cells" ] || fail "no cell models in $cells"
iverilog -g2012 -o "$out/scan.vvp" -s ppe_scan_tb -I "$out" \
  -DSCAN_DUT="$module" -DSCAN_CHAINS="$chains" \
  scripts/scan/ppe_scan_tb.sv "$out/design.v" \
  "$cells"/asap7sc7p5t_*.v "$cells/empty.v" sim/models/fake*.v > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/scan.vvp" ]; then
  grep -E 'error|assert' "$out/build.log" | head -20
  fail "Icarus cannot build the netlist (see $out/build.log)"
fi

begin=$(date +%s)
timeout "$time_limit" vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - begin ))
[ $status -eq 124 ] && fail "simulation exceeded ${time_limit} s"
grep -q '^SCAN DONE' "$out/run.log" || fail "no result in $out/run.log"

# ---------------------------------------------------------------------------
# Compare
# ---------------------------------------------------------------------------
echo "netlist: $netlist, $chains chains, $(wc -l < "$out/scan_forces.svh") clock gate enables held low"
echo "run: ${seconds} s"
awk -v limit="$chain_limit" -v chains="$chains" '
  FILENAME == ARGV[1] { expected[$1] = $2; next }
  FILENAME == ARGV[2] { first[++groups] = $1; last[groups] = $2; flops[groups] = $3; other[groups] = $4; name[groups] = $5; next }
  $1 == "CHAIN" {
    c = $2
    seen[c] = 1
    if ($3 != "LENGTH") { printf "chain %3d  %s\n", c, substr($0, index($0, $3)); bad++; next }
    length_of[c] = $4
    verdict = "ok"
    if ($10 != 0)                        verdict = "pattern errors"
    else if (!(c in expected))           verdict = "not in the flow report"
    else if ($4 != expected[c])          verdict = "flow reports " expected[c]
    else if ($4 > limit)                 verdict = "above " limit
    if (verdict != "ok") bad++
    printf "chain %3d  length %4d  inverted %d  compared %4d  errors %4d  %s\n", c, $4, $6, $8, $10, verdict
  }
  $1 == "SCAN_ENABLE" {
    enable_seen = 1
    printf "scan enable reaches %d SE pins, %d lagging\n", $3, $5
    if ($3 == 0 || $5 != 0) bad++
  }
  END {
    for (c = 0; c < chains; c++) if (!(c in seen)) { printf "chain %3d  no result\n", c; bad++ }
    if (!enable_seen) { print "no scan enable result"; bad++ }
    for (g = 1; g <= groups; g++) {
      total = 0
      for (c = first[g]; c <= last[g] && c < chains; c++) total += length_of[c]
      printf "%-10s scan flops %5d, on its chains %5d, flops without scan %d\n", name[g], flops[g], total, other[g]
      if (total != flops[g] || other[g] != 0) bad++
    }
    exit (bad > 0)
  }
' "$out/expected.txt" "$out/flops.txt" "$out/run.log"
status=$?
if [ $status -ne 0 ]; then
  fail "see the lines above and $out/run.log"
fi
echo "SCAN PASS ($module)"
