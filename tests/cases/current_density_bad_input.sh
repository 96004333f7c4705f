#!/usr/bin/env bash
# The current density check run on three spoiled copies of a sign-off run's
# output: a current that is not a number, a missing VSS file, and a technology
# LEF without the TopVia2 limit. Each must fail with its own message.
# Usage: tests/cases/current_density_bad_input.sh [sign-off output folder]
set -u
cd "$(dirname "$0")/../.."
folder=${1:-build/signoff/stereo_chip}
work=build/power_checks/current_density_bad_input
rm -rf "$work"
mkdir -p "$work/garbled/ir" "$work/missing/ir" "$work/unlimited"
failed=0

ln -s "$(realpath "$folder/layout")" "$work/garbled/layout"
ln -s "$(realpath "$folder/layout")" "$work/missing/layout"
ln -s "$(realpath "$folder/ir/VSS.current.csv")" "$work/garbled/ir/VSS.current.csv"
ln -s "$(realpath "$folder/ir/VDD.current.csv")" "$work/missing/ir/VDD.current.csv"
awk -F, -v OFS=, 'NR == 1000 { $7 = "n/a" } { print }' "$folder/ir/VDD.current.csv" > "$work/garbled/ir/VDD.current.csv"
sed '/^LAYER TopVia2/,/^END TopVia2/{/DCCURRENTDENSITY/d}' \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef" > "$work/unlimited/tech.lef"

expect() {
  local name=$1 message=$2
  shift 2
  python3 scripts/current_density.py "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep '^FAIL' "$work/$name.log"
  if [ $status -eq 0 ] || ! grep -q "$message" "$work/$name.log"; then
    echo "current_density_bad_input: FAIL, the $name input was not rejected with '$message'"
    failed=1
  fi
}

expect garbled "VDD.current.csv:1000: cannot parse" "$work/garbled"
expect missing "cannot read .*VSS.current.csv" "$work/missing"
expect unlimited "TopVia2: no DCCURRENTDENSITY value" "$folder" --tech-lef "$work/unlimited/tech.lef"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "current_density_bad_input: PASS, the check rejected every spoiled input"
