#!/usr/bin/env bash
# The per-rail drop check run on spoiled copies of a sign-off run's output: a
# voltage that is not a number, and a folder without report.json. Each must
# fail with its own message.
# Usage: tests/cases/ir_per_rail_bad_input.sh [sign-off output folder]
set -u
cd "$(dirname "$0")/../.."
folder=${1:-build/signoff/stereo_chip}
work=build/power_checks/ir_per_rail_bad_input
rm -rf "$work"
mkdir -p "$work/garbled/ir" "$work/no_report/ir"
failed=0

ln -s "$(realpath "$folder/report.json")" "$work/garbled/report.json"
ln -s "$(realpath "$folder/ir/VDD.voltage.csv")" "$work/garbled/ir/VDD.voltage.csv"
awk -F, -v OFS=, 'NR == 200 { $6 = "" } { print }' "$folder/ir/VSS.voltage.csv" > "$work/garbled/ir/VSS.voltage.csv"
ln -s "$(realpath "$folder/ir/VDD.voltage.csv")" "$work/no_report/ir/VDD.voltage.csv"
ln -s "$(realpath "$folder/ir/VSS.voltage.csv")" "$work/no_report/ir/VSS.voltage.csv"

expect() {
  local name=$1 message=$2
  python3 scripts/ir_per_rail.py "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  grep '^FAIL' "$work/$name.log"
  if [ $status -eq 0 ] || ! grep -q "$message" "$work/$name.log"; then
    echo "ir_per_rail_bad_input: FAIL, the $name input was not rejected with '$message'"
    failed=1
  fi
}

expect garbled "VSS.voltage.csv:200: cannot parse"
expect no_report "cannot read .*report.json"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "ir_per_rail_bad_input: PASS, the check rejected every spoiled input"
