#!/usr/bin/env bash
# The per-rail drop check run on a copy of a sign-off run's output in which
# one VDD node sits at 1.17 V, a drop of 30 mV or 2.5% of the supply. The
# check must fail VDD against both budgets and leave VSS alone.
# Usage: tests/cases/ir_per_rail_raised_drop.sh [sign-off output folder]
set -u
cd "$(dirname "$0")/../.."
folder=${1:-build/signoff/stereo_chip}
work=build/power_checks/ir_per_rail_raised_drop
rm -rf "$work"
mkdir -p "$work/ir"

for file in "$folder/report.json" "$folder/ir/VDD.voltage.csv" "$folder/ir/VSS.voltage.csv"; do
  if [ ! -s "$file" ]; then
    echo "ir_per_rail_raised_drop: FAIL, no $file"
    exit 1
  fi
done
ln -s "$(realpath "$folder/report.json")" "$work/report.json"
ln -s "$(realpath "$folder/ir/VSS.voltage.csv")" "$work/ir/VSS.voltage.csv"
awk -F, -v OFS=, 'NR == 500 { $6 = "1.170000" } { print }' "$folder/ir/VDD.voltage.csv" > "$work/ir/VDD.voltage.csv"

python3 scripts/ir_per_rail.py "$work" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"

if [ $status -eq 0 ]; then
  echo "ir_per_rail_raised_drop: FAIL, the check passed a 2.5% drop"
  exit 1
fi
if [ "$(grep -c '^FAIL: VDD drops 2.500% at the workload' "$work/check.log")" -ne 1 ] \
    || [ "$(grep -c '^FAIL: VDD drops 3.125% at 1.25 times' "$work/check.log")" -ne 1 ] \
    || grep -q '^FAIL: VSS' "$work/check.log"; then
  echo "ir_per_rail_raised_drop: FAIL, the check did not fail VDD alone against both budgets"
  exit 1
fi
echo "ir_per_rail_raised_drop: PASS, the check rejected the 30 mV node"
