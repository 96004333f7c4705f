#!/usr/bin/env bash
# The current density check run on a copy of a sign-off run's output in which
# the first TopMetal1 segment of VDD carries 5 A, over 60 mA per um on any
# TopMetal1 shape of the chip (the widest, a pad's pin, is 80 um). The check
# must fail that layer of VDD alone.
# Usage: tests/cases/current_density_raised_current.sh [sign-off output folder]
set -u
cd "$(dirname "$0")/../.."
folder=${1:-build/signoff/stereo_chip}
work=build/power_checks/current_density_raised_current
rm -rf "$work"
mkdir -p "$work/ir"

for file in "$folder/ir/VDD.current.csv" "$folder/ir/VSS.current.csv" "$folder/layout/final.def"; do
  if [ ! -s "$file" ]; then
    echo "current_density_raised_current: FAIL, no $file"
    exit 1
  fi
done
ln -s "$(realpath "$folder/layout")" "$work/layout"
ln -s "$(realpath "$folder/ir/VSS.current.csv")" "$work/ir/VSS.current.csv"
awk -F, -v OFS=, '!done && $1 == "TopMetal1" && $4 == "TopMetal1" { $7 = "5.0"; done = 1; print "raised: line " NR > "/dev/stderr" } { print }' \
  "$folder/ir/VDD.current.csv" > "$work/ir/VDD.current.csv"

python3 scripts/current_density.py "$work" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"

if [ $status -eq 0 ]; then
  echo "current_density_raised_current: FAIL, the check passed 5 A on a TopMetal1 segment"
  exit 1
fi
if ! grep -q '^FAIL: VDD TopMetal1 ' "$work/check.log" || [ "$(grep -c '^FAIL:' "$work/check.log")" -ne 1 ]; then
  echo "current_density_raised_current: FAIL, the check did not fail VDD TopMetal1 alone"
  exit 1
fi
echo "current_density_raised_current: PASS, the check rejected the raised segment"
