#!/usr/bin/env bash
# Cell count at a given lane count
set -euo pipefail

lanes=${1:-4}
root=$(pwd)
work=build/count/lanes$lanes
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work"

# Unpack the slow-corner LVT libraries
for group in AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do
  [ -f "$work/$group.lib" ] || zcat "$libs/asap7sc7p5t_$group.lib.gz" > "$work/$group.lib"
done
cp "$libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$work/SEQ.lib"

# Set the lane count in a copy of the package
sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/mde_pkg.sv > "$work/mde_pkg.sv"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/mde_pkg.sv#$work/mde_pkg.sv#")

# Synthesize flat and map for the period
cd "$work"
logic_libs="-liberty SIMPLE_LVT_SS_nldm_211120.lib -liberty AO_LVT_SS_nldm_211120.lib -liberty OA_LVT_SS_nldm_211120.lib -liberty INVBUF_LVT_SS_nldm_220122.lib"
{
  for macro in fakeram7_64x256 fakeram7_128x64 fakeram_256x128 fakeram_256x64; do
    echo "read_liberty -lib -ignore_miss_func $libs/$macro.lib"
  done
  echo "read_liberty -lib SEQ.lib"
  echo "read_slang $(for f in $files; do case $f in /*) echo -n "$f ";; build/*) echo -n "$root/$f ";; *) echo -n "$root/$f ";; esac; done) --top mde_top"
  echo "synth -top mde_top -flatten"
  echo "dfflibmap -liberty SEQ.lib"
  echo "abc -D 943 $logic_libs -dont_use *x1p* -dont_use *xp*"
  echo "opt_clean"
  echo "stat $logic_libs -liberty SEQ.lib"
} > count.ys
echo "count: synthesizing at LANES=$lanes"
TMPDIR=/tmp yosys -q -l count.log count.ys > /dev/null
grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$" count.log | tail -1 | awk -v l="$lanes" '{print "count: LANES=" l " cells " $1}'
grep "Chip area for module" count.log | tail -1 | awk '{print "count: area " $NF " um2 with macros"}'
