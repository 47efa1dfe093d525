#!/usr/bin/env bash
# Swap ECO test on gcd
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/eco
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${ECO_TEST_WORK:-$root/build/eco_gcd}
threads=${ECO_TEST_THREADS:-4}
base=$work/results/asap7/gcd/base
eco=$work/results/asap7/gcd/eco
log=$work/logs/asap7/gcd/eco/5_eco_swap.log
eco_args=(ECO_CONFIG=$case_dir/gcd.mk ECO_WORK=$work ECO_RESULTS=$eco FLOW_THREADS=$threads ECO_MODE=swap
  "ECO_USE_VT=RVT LVT SLVT")
mkdir -p "$work"

# Route gcd without timing repair, unless the other ECO test has
if [ ! -s "$base/5_route.odb" ]; then
  echo "Routing gcd in $work (log route.log)"
  make -j1 --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$case_dir/gcd.mk" \
    WORK_HOME="$work" NUM_CORES="$threads" route > "$work/route.log" 2>&1
fi

# Swap on the routed database
echo "Running the swap ECO (log eco_swap.log)"
start=$(date +%s)
make -C "$root" --no-print-directory do-eco "${eco_args[@]}" ECO_INPUT="$base" > "$work/eco_swap.log" 2>&1
echo "Swap ECO done in $(( $(date +%s) - start )) s"
grep '^ECO' "$log"
grep -E '^ECO swaps: [1-9][0-9]* cells' "$log" || { echo "FAIL: the swap ECO swapped no cell of gcd"; exit 1; }
grep -E '^ECO after, slow corner: ' "$log" || { echo "FAIL: the swap ECO gave no timing after its swaps"; exit 1; }
before=$(sed -n 's/^ECO wires before: //p' "$log")
after=$(sed -n 's/^ECO wires after: //p' "$log")
[ -n "$before" ] && [ "$before" = "$after" ] || { echo "FAIL: wires before ($before) and after ($after) differ"; exit 1; }
test -s "$eco/5_route.odb" || { echo "FAIL: $eco/5_route.odb is missing"; exit 1; }
setup_before=$(sed -n 's/^ECO before, slow corner: setup WNS \([-0-9.]*\) .*/\1/p' "$log")
setup_after=$(sed -n 's/^ECO after, slow corner: setup WNS \([-0-9.]*\) .*/\1/p' "$log")
python3 -c "import sys; sys.exit(0 if float('$setup_after') > float('$setup_before') else 1)" || {
  echo "FAIL: setup WNS did not improve ($setup_before to $setup_after ps)"; exit 1; }

# Refuse a swap between masters of different outlines
echo "Trying a swap between different outlines (log swap_bad.log)"
if make -j1 --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$case_dir/gcd.mk" WORK_HOME="$work" \
    FLOW_VARIANT=eco_swap_bad NUM_CORES=1 MDE_SWAP_BAD_ODB="$base/5_route.odb" MDE_SWAP_BAD_SDC="$base/5_route.sdc" \
    RUN_SCRIPT="$case_dir/swap_bad.tcl" RUN_LOG_NAME_STEM=swap_bad run > "$work/swap_bad.log" 2>&1; then
  echo "FAIL: a swap from a BUFx2 to a BUFx4 passed the footprint check"; exit 1
fi
grep -q "would change its outline or pins" "$work/swap_bad.log" || {
  echo "FAIL: the bad swap stopped for another reason (see $work/swap_bad.log)"; exit 1; }
echo "The footprint check refused the bad swap as it must"
echo "PASS: swap ECO on gcd"
