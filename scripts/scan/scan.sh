#!/usr/bin/env bash
# ===========================================================================
# scan.sh  Scan shift simulation of a placed or finished level
# ===========================================================================
# Usage: scripts/scan/scan.sh LEVEL [--full] [--stage placed|final] [--flow DIR]
#                             [--solver-flow DIR] [--spec FILE] [--out DIR]
#
# --flow names the build folder of the levels (build/flow, the base
# revision's; build/final/flow for the final revision). A revision that
# shares the base revision's solver gives its folder with --solver-flow.
#        scripts/scan/scan.sh --module NAME --netlist FILE --report FILE [--out DIR]

set -u
cd "$(dirname "$0")/../.."

level=""
module=""
netlist=""
report=""
out=""
flow=build/flow
solver_flow=""
stage=placed
spec=doc/interface.rst
full=0
flow_home=${FLOW_HOME:-/opt/orfs/flow}
chain_limit=350

while [ $# -gt 0 ]; do
  case "$1" in
    --module)  module=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --report)  report=$2; shift ;;
    --out)     out=$2; shift ;;
    --flow)    flow=$2; shift ;;
    --solver-flow) solver_flow=$2; shift ;;
    --stage)   stage=$2; shift ;;
    --spec)    spec=$2; shift ;;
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
case "$stage" in
  placed|final) ;;
  *) echo "SCAN FAIL: unknown stage $stage"; exit 2 ;;
esac
suffix=""
[ $stage = final ] && suffix=_final
[ $full = 1 ] && suffix=${suffix}_full
out=${out:-build/checks/scan/$module$suffix}

# The hierarchy run simulates every partition netlist, so it gets longer
if [ $full = 1 ]; then
  time_limit=${SCAN_TIMEOUT:-3600}
else
  time_limit=${SCAN_TIMEOUT:-900}
fi

fail() {
  echo "SCAN FAIL ($module): $*"
  exit 1
}

for tool in iverilog vvp timeout awk; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out"
rm -f "$out/scan.vvp" "$out/run.log" "$out/design.v" "$out/scan_forces.svh" "$out/scan_enables.svh" \
  "$out/expected.txt" "$out/flops.txt" "$out/problems.txt" "$out/groups.txt" "$out/lengths.txt"

# The build folder of a level
level_flow() {
  if [ "$1" = ppe_solver ] && [ -n "$solver_flow" ]; then
    echo "$solver_flow"
  else
    echo "$flow"
  fi
}

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# A netlist that the flow wrote is taken when it is at least as new as the
# database of the stage, otherwise the netlist is written from the database.
level_netlist() {
  local name=$1
  local folder=$(level_flow "$name")
  local database=$folder/$name/$stage.odb
  local candidates="$folder/$name/placed.v $folder/$name/results/asap7/$name/base/3_place.v"
  local candidate
  if [ $stage = final ]; then
    candidates="$folder/$name/final.v $folder/$name/results/asap7/$name/base/6_final.v"
  fi
  for candidate in $candidates; do
    if [ -f "$candidate" ] && ! [ "$database" -nt "$candidate" ]; then
      echo "$candidate"
      return 0
    fi
  done
  if ! [ -f "$database" ]; then
    echo "no $stage netlist and no $database" >&2
    return 1
  fi
  if ! [ -f "$out/$name.$stage.v" ] || [ "$database" -nt "$out/$name.$stage.v" ]; then
    if ! command -v openroad > /dev/null; then
      echo "openroad is not installed" >&2
      return 1
    fi
    rm -f "$out/$name.$stage.v"
    SCAN_DATABASE=$database SCAN_NETLIST=$out/$name.$stage.v \
      openroad -no_init -no_splash -threads 4 -exit scripts/scan/write_netlist.tcl \
      > "$out/$name.write.log" 2>&1
  fi
  if ! [ -s "$out/$name.$stage.v" ]; then
    echo "no netlist written from $database (see $out/$name.write.log)" >&2
    return 1
  fi
  echo "$out/$name.$stage.v"
}

# Scan port map of a level, traced through its port buffers in the database
level_map() {
  local name=$1
  local database=$(level_flow "$name")/$name/$stage.odb
  [ -f "$database" ] || { echo "no $database for the scan port map" >&2; return 1; }
  command -v openroad > /dev/null || { echo "openroad is not installed" >&2; return 1; }
  if ! [ -s "$out/$name.map" ] || [ "$database" -nt "$out/$name.map" ]; then
    rm -f "$out/$name.map"
    SCAN_DATABASE=$database SCAN_MAP=$out/$name.map \
      openroad -no_init -no_splash -threads 4 -exit scripts/scan/write_netlist.tcl \
      > "$out/$name.map.log" 2>&1
  fi
  [ -s "$out/$name.map" ] || { echo "no scan port map from $database (see $out/$name.map.log)" >&2; return 1; }
  echo "$out/$name.map"
}

# The chains are stitched at placement, and later stages keep them
chain_report() {
  echo $(level_flow "$1")/$1/reports/asap7/$1/base/scan_chains.txt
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

# Scan flops and plain flops of one netlist, and the chains that hold them
add_flops() {
  local file=$1
  local chains=$2
  local name=$3
  local scan=$(grep -cE '^\s*SDF[HL]x' "$file")
  local other=$(grep -cE '^\s*(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7' "$file")
  echo "$name $scan $other $chains" >> "$out/flops.txt"
}

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
case "${netlist:+given}$module" in
  ppe_tile|ppe_solver)
    netlist=$(level_netlist "$module" 2> "$out/reason.txt") || fail "$(cat "$out/reason.txt")"
    report=$(chain_report "$module")
    [ -f "$report" ] || fail "chain report $report is missing"
    add_netlist "$netlist"
    add_forces "$netlist" dut
    awk '$1 == "chain" && $3 == "length" { print $2, $4 }' "$report" > "$out/expected.txt"
    ;;
  ppe_top)
    netlist=$(level_netlist ppe_top 2> "$out/reason.txt") || fail "$(cat "$out/reason.txt")"
    map=$(level_map ppe_top 2> "$out/reason.txt") || fail "$(cat "$out/reason.txt")"
    add_netlist "$netlist"
    add_forces "$netlist" dut

    # Chain lengths by level: the top's own and one report per partition
    # master, since the instances of a master share its netlist
    report=$(chain_report ppe_top)
    [ -f "$report" ] || fail "chain report $report is missing"
    awk '$1 == "chain" && $3 == "length" { print "ppe_top", $2, $4 }' "$report" > "$out/lengths.txt"
    masters=$(awk '$3 == "partition" { print $5 } $7 == "partition" { print $9 }' "$map" | sort -u)
    for master in $masters; do
      [ -f "$(chain_report "$master")" ] || fail "chain report $(chain_report "$master") is missing"
      awk -v master="$master" '$1 == "chain" && $3 == "length" { print master, $2, $4 }' \
        "$(chain_report "$master")" >> "$out/lengths.txt"
    done

    # Every port bit must enter and leave the same chain: one of the top's
    # own, or the same bit of one partition instance.
    awk -v expected="$out/expected.txt" -v groups="$out/groups.txt" '
      FILENAME == ARGV[1] { length_of[$1 " " $2] = $3; if ($1 == "ppe_top") own_report[$2] = 1; next }
      $1 != "port" { next }
      {
        port = $2
        in_bit = $6
        out_bit = $10
        gsub(/[^0-9]/, "", in_bit)
        gsub(/[^0-9]/, "", out_bit)
        if ($3 == "own" && $7 == "own") {
          key = "ppe_top " port
          owner = "ppe_top"
          own_map[port] = 1
        } else if ($3 == "partition" && $7 == "partition" && $4 == $8 && in_bit == out_bit && in_bit != "") {
          key = $5 " " in_bit
          owner = $4 " " $5
        } else {
          printf "port %d enters %s %s %s and leaves from %s %s %s\n", port, $3, $4, $6, $7, $8, $10
          next
        }
        if (!(key in length_of)) {
          printf "port %d: no chain %s in the flow report\n", port, key
          next
        }
        print port, length_of[key] > expected
        chains[owner] = chains[owner] (chains[owner] == "" ? "" : ",") port
      }
      END {
        for (port in own_report) if (!(port in own_map)) printf "own chain %d of the flow report is not on its port\n", port
        for (owner in chains) print owner, chains[owner] > groups
      }
    ' "$out/lengths.txt" "$map" >> "$out/problems.txt"
    sort -o "$out/groups.txt" "$out/groups.txt"

    # The map must also be the one that the interface specification gives
    # in section 7, a range of port bits for each owner.
    [ -f "$spec" ] || fail "$spec is missing"
    awk '
      FILENAME == ARGV[1] {
        if ($0 ~ /^7\. /) section = 1
        else if ($0 ~ /^[0-9]+\. /) section = 0
        if (section && match($0, /^\[[0-9]+:[0-9]+\]/)) {
          split(substr($0, 2, RLENGTH - 2), bounds, ":")
          owner = "own"
          if (match($0, /``[A-Za-z0-9_]+``/)) owner = substr($0, RSTART + 2, RLENGTH - 4)
          for (bit = bounds[2]; bit <= bounds[1]; bit++) {
            spec[bit] = owner " " (owner == "own" ? "-" : bit - bounds[2])
            rows++
          }
        }
        next
      }
      $1 == "port" {
        in_bit = $6
        gsub(/[^0-9]/, "", in_bit)
        found = ($3 == "own") ? "own -" : $4 " " in_bit
        seen[$2] = 1
        if (!($2 in spec)) printf "port %d is not in the specification table\n", $2
        else if (spec[$2] != found) printf "port %d reaches %s, the specification gives %s\n", $2, found, spec[$2]
      }
      END {
        if (rows == 0) print "no scan table in section 7 of the specification"
        for (bit in spec) if (!(bit in seen)) printf "port %d of the specification is missing\n", bit
      }
    ' "$spec" "$map" >> "$out/problems.txt"

    own_chains=$(awk '$1 == "ppe_top" { print $2 }' "$out/groups.txt")
    add_flops "$netlist" "${own_chains:-none}" ppe_top

    # The partition netlists make the run about ten times longer, so by
    # default each partition is replaced by a model of its chains.
    for master in $masters; do
      partition=$(level_netlist "$master" 2> "$out/reason.txt") || fail "$(cat "$out/reason.txt")"
      if [ $full = 1 ]; then
        add_netlist "$partition"
        for instance in $(awk -v master="$master" '$2 == master { print $1 }' "$out/groups.txt"); do
          add_forces "$partition" "dut.$instance"
          add_flops "$partition" "$(awk -v instance="$instance" '$1 == instance { print $3 }' "$out/groups.txt")" "$instance"
        done
      else
        add_model "$partition" "$(chain_report "$master")"
      fi
    done
    ;;
  *)
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
    [ -f "$report" ] || fail "chain report $report is missing"
    add_netlist "$netlist"
    add_forces "$netlist" dut
    awk '$1 == "chain" && $3 == "length" { print $2, $4 }' "$report" > "$out/expected.txt"
    ;;
esac
if [ ! -f "$out/flops.txt" ]; then
  add_flops "$netlist" all "$module"
fi
touch "$out/scan_forces.svh" "$out/scan_enables.svh" "$out/expected.txt" "$out/problems.txt"

# Chain count from the scan_in port of the level
chains=$(awk -v name="$module" '
  $1 == "module" { inside = ($2 == name || index($2, name "(") == 1) }
  inside && $1 == "input" && /scan_in/ { if (match($0, /\[[0-9]+:0\]/)) print substr($0, RSTART + 1, RLENGTH - 4) + 1; else print 1; exit }
' "$out/design.v")
[ -n "$chains" ] || fail "no scan_in port on module $module"

# The flush must be longer than the longest chain, so a chain over the
# limit is still measured and reported with its length.
longest=$(awk 'BEGIN { longest = 0 } $2 > longest { longest = $2 } END { print longest }' "$out/expected.txt")
window=$(( longest + 50 > 400 ? longest + 50 : 400 ))

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------
cells=$flow_home/platforms/asap7/verilog/stdcell
[ -d "$cells" ] || fail "no cell models in $cells"
iverilog -g2012 -o "$out/scan.vvp" -s ppe_scan_tb -I "$out" \
  -DSCAN_DUT="$module" -DSCAN_CHAINS="$chains" -DSCAN_WINDOW="$window" \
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
if [ -s "$out/problems.txt" ]; then
  echo "scan port map: $(wc -l < "$out/problems.txt") problems"
  sed 's/^/  /' "$out/problems.txt" | head -40
elif [ "$module" = ppe_top ]; then
  echo "scan port map: $chains port bits, as in $spec section 7"
fi
awk -v limit="$chain_limit" -v chains="$chains" '
  FILENAME == ARGV[1] { expected[$1] = $2; next }
  FILENAME == ARGV[2] { name[++groups] = $1; flops[groups] = $2; other[groups] = $3; list[groups] = $4; next }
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
      if (list[g] == "all") for (c = 0; c < chains; c++) total += length_of[c]
      else { count = split(list[g], members, ","); for (m = 1; m <= count; m++) total += length_of[members[m]] }
      printf "%-10s scan flops %5d, on its chains %5d, flops without scan %d\n", name[g], flops[g], total, other[g]
      if (total != flops[g] || other[g] != 0) bad++
    }
    exit (bad > 0)
  }
' "$out/expected.txt" "$out/flops.txt" "$out/run.log"
status=$?
if [ $status -ne 0 ] || [ -s "$out/problems.txt" ]; then
  fail "see the lines above and $out/run.log"
fi
echo "SCAN PASS ($module)"
