#!/usr/bin/env bash
# The current density check run on a sign-off run's output with the allowed
# fraction of the DC limit lowered from 70% to 1%, below the worst segment of
# every layer of the grid. The check must report the excess and exit non-zero.
# Usage: tests/cases/current_density_lowered_fraction.sh [sign-off output folder]
set -u
cd "$(dirname "$0")/../.."
folder=${1:-build/signoff/stereo_chip}
work=build/power_checks/current_density_lowered_fraction
mkdir -p "$work"

python3 scripts/current_density.py "$folder" --fraction 0.01 > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"

if [ $status -eq 0 ]; then
  echo "current_density_lowered_fraction: FAIL, the check passed a 1% limit"
  exit 1
fi
if ! grep -q '^FAIL: .* above 1%$' "$work/check.log"; then
  echo "current_density_lowered_fraction: FAIL, the check failed for another reason"
  exit 1
fi
echo "current_density_lowered_fraction: PASS, the check rejected the 1% limit"
