#!/usr/bin/env bash
# Views test on gcd
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/views
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=${VIEWS_TEST_WORK:-$root/build/views_gcd}
threads=${VIEWS_TEST_THREADS:-4}
results=$work/results/asap7/gcd/base
views=$work/views
views_args=(VIEWS=$views VIEWS_CONFIG=$case_dir/gcd.mk VIEWS_WORK=$work VIEWS_SOURCE=$results VIEWS_DESIGN=gcd
  VIEWS_NICKNAME=gcd VIEWS_FUNC_SDC=$case_dir/gcd_func.sdc VIEWS_SHIFT_SDC=$case_dir/gcd_shift.sdc
  "VIEWS_PIN_ORDER=flow/floorplan.py pin-table" VIEWS_SCAN_CHAINS= VIEWS_SETTINGS=
  VIEWS_CHECK_WORK=$work/check VIEWS_CHECK_PENDING=$work/check/views.pending FLOW_THREADS=$threads
  "ECO_USE_VT=RVT LVT SLVT")
mkdir -p "$work"

# Build gcd to GDS
echo "Building gcd in $work (log flow.log)"
start=$(date +%s)
make -j1 --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$case_dir/gcd.mk" \
  WORK_HOME="$work" NUM_CORES="$threads" finish > "$work/flow.log" 2>&1
echo "Built in $(( $(date +%s) - start )) s"

# Write the views
echo "Writing the views (log views.log)"
make -C "$root" --no-print-directory views "${views_args[@]}" > "$work/views.log" 2>&1
for file in gcd.gds gcd.lef gcd_slow.lib gcd_fast.lib gcd.v gcd.spef gcd_func.sdc gcd_shift.sdc gcd_pin_order.csv; do
  test -s "$views/$file" || { echo "FAIL: $views/$file is missing"; exit 1; }
  echo "Written $file"
done

# Check the views
echo "Checking the views (log check.log)"
if ! make -C "$root" --no-print-directory views-check "${views_args[@]}" > "$work/check.log" 2>&1; then
  tail -20 "$work/check.log"
  echo "FAIL: the check rejected the views of gcd"
  exit 1
fi
grep -E '^(PASS|FAIL|NOTE) ' "$work/check.log"

# Write the port slack table
slack_args=(PORT_SLACK_RUN=gcd PORT_SLACK_CSV=$work/port_slack.csv PORT_SLACK_RST=$work/port_slack.rst
  PORT_SLACK_WORK=$work/port_slack)
echo "Writing the port slack table (log port_slack.log)"
if ! make -C "$root" --no-print-directory port-slack "${views_args[@]}" "${slack_args[@]}" \
  > "$work/port_slack.log" 2>&1; then
  tail -20 "$work/port_slack.log"
  echo "FAIL: no port slack table for gcd"
  exit 1
fi
grep -E '^(PASS|FAIL) |worst' "$work/port_slack.log"

# Compare the SS columns with the block slacks that the views check printed
echo "Comparing the SS slacks with the views check"
mismatched=$(awk 'FNR == NR { if ($1 == "views:" && NF == 6) { setup[$2] = $3; hold[$2] = $5 }; next }
  FNR > 1 { split($0, field, ",")
    if (!(field[1] in setup) || setup[field[1]] != field[3] || hold[field[1]] != field[4]) print field[1] }' \
  "$work/check.log" "$work/port_slack.csv")
test -z "$mismatched" || { echo "FAIL: SS slack differs from the views check at $mismatched"; exit 1; }
echo "SS slack equals the views check at $(( $(wc -l < "$work/port_slack.csv") - 1 )) ports"

# Check that the table fails without its parasitics
echo "Writing the port slack table without the parasitics"
if make -C "$root" --no-print-directory port-slack "${views_args[@]}" PORT_SLACK_RUN=gcd \
  PORT_SLACK_CSV=$work/port_slack_bad/port_slack.csv PORT_SLACK_RST=$work/port_slack_bad/port_slack.rst \
  PORT_SLACK_WORK=$work/port_slack_bad PORT_SLACK_FLAGS="--spef $work/missing.spef" > "$work/port_slack_bad.log" 2>&1; then
  echo "FAIL: the port slack table was written without the parasitics"
  exit 1
fi
grep -m1 'missing final parasitics' "$work/port_slack_bad/port_slack.pending" \
  || { echo "FAIL: no 'missing final parasitics' miss"; exit 1; }

# Check that each bad view fails
python3 "$case_dir/bad_views.py" gcd "$views" "$work/bad"
expect_failure() {
  local name=$1
  local message=$2
  shift 2
  echo "Checking the views with $name"
  if make -C "$root" --no-print-directory views-check "${views_args[@]}" VIEWS_CHECK_FLAGS="$*" \
    > "$work/bad.log" 2>&1; then
    echo "FAIL: the check passed with $name"
    exit 1
  fi
  grep -m1 "$message" "$work/check/views.pending" || { echo "FAIL: no '$message' miss in the check"; exit 1; }
}
expect_failure "a pin dropped from the pin order" 'missing from the pin order' --pin-order "$work/bad/pin_dropped.csv"
expect_failure "a LEF one site too wide" 'LEF size' --lef "$work/bad/wrong_size.lef"
expect_failure "an input turned into an output in the SS Liberty" 'an output in the SS Liberty' \
  --liberty "$work/bad/wrong_direction.lib"
expect_failure "the FF Liberty in place of the SS one" 'setup slack' --liberty "$views/gcd_fast.lib"
expect_failure "a missing final database" 'missing final database' --odb "$work/missing.odb"
echo "Views test passed"
