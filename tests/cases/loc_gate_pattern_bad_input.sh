#!/usr/bin/env bash
# The gated-register check given a database that does not exist, and a chain
# order from which the calibration registers' flops are cut. Each must fail
# with its own message.
set -u
cd "$(dirname "$0")/../.."
results=build/flow/results/ihp-sg13g2/stereo_chip/base
database=${LOC_GATE_PATTERN_ODB:-$results/6_final.odb}
chains=${SCAN_CHAINS_FILE:-$results/scan_chains.txt}
work=${LOC_GATE_PATTERN_WORK:-build/loc/loc_gate_pattern_bad_input}
rm -rf "$work"
mkdir -p "$work"
failed=0

grep -v 'u_calibration_registers' "$chains" > "$work/no_calibration.txt"

expect() {
  local name=$1 odb=$2 order=$3 message=$4
  LOC_GATE_PATTERN_ODB=$odb SCAN_CHAINS_FILE=$order LOC_GATE_PATTERN_WORK=$work/$name \
    bash scripts/loc_gate_pattern.sh > "$work/$name.log" 2>&1
  local status=$?
  grep 'FAIL' "$work/$name.log"
  if [ $status -eq 0 ] || ! grep -q "$message" "$work/$name.log"; then
    echo "loc_gate_pattern_bad_input: FAIL, the $name input was not rejected with '$message'"
    failed=1
  fi
}

expect missing_database "$work/none.odb" "$chains" "FAIL, missing $work/none.odb"
expect no_calibration "$database" "$work/no_calibration.txt" "is on no chain"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "loc_gate_pattern_bad_input: PASS, the check rejected every bad input"
