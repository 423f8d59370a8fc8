#!/usr/bin/env bash
# ===========================================================================
# netlist.sh  Quick mapped netlist of a level for early checks
# ===========================================================================
# Usage: scripts/early/netlist.sh LEVEL   (writes build/early/LEVEL.v)
#
# The netlist serves only the constraint checks of an early sign-off run of a
# level that CI does not place. Partitions and SRAMs stay black boxes, and
# the slow-corner RVT cells are mapped without timing optimization.
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:?level}
out=build/early
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out/lib"

# Liberty copies, unpacked
libs=""
for name in SEQ_RVT_SS_nldm_220123 SIMPLE_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 \
            AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120; do
  target="$out/lib/asap7sc7p5t_$name.lib"
  if [ -f "$platform/asap7sc7p5t_$name.lib" ]; then
    cp "$platform/asap7sc7p5t_$name.lib" "$target"
  else
    gunzip -c "$platform/asap7sc7p5t_$name.lib.gz" > "$target"
  fi
  libs="$libs $target"
done
seq_lib="$out/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

# Sources and black boxes
files=$(python3 -c "import json,sys; print(' '.join(json.load(open('designs/$level.json'))['files']))")
boxes="fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 ICGx1_ASAP7_75t_R"
if [ "$level" = ppe_top ]; then
  boxes="$boxes ppe_tile ppe_solver"
fi
box_args=""
for box in $boxes; do
  box_args="$box_args --blackboxed-module $box"
done

script="$out/$level.ys"
{
  for lib in $libs; do
    echo "read_liberty -lib $lib"
  done
  for macro in fakeram_256x64 fakeram7_64x256 fakeregfile_128x64; do
    echo "read_liberty -lib $platform/$macro.lib"
  done
  echo "read_slang --keep-hierarchy --ignore-assertions --top $level $box_args $files"
  echo "setattr -unset init"
  echo "synth -top $level -flatten"
  echo "dfflibmap -liberty $seq_lib -dont_use DFFHQx4*"
  echo "abc$(for lib in $libs; do printf ' -liberty %s' "$lib"; done) -dont_use *x1p*"
  echo "hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L"
  echo "opt_clean"
  echo "stat"
  echo "write_verilog -noattr -noexpr $out/$level.v"
} > "$script"

TMPDIR=/tmp yosys -q -l "$out/$level.yosys.log" -s "$script"
test -s "$out/$level.v"

# A black box keeps the parameters of its instance, which the timer cannot read
perl -0pi -e 's/(\n\s*ppe_(?:tile|solver)) #\(.*?\n\s*\)/$1/gs' "$out/$level.v"
echo "netlist: $out/$level.v"
