#!/usr/bin/env bash
# The bench run on a copy of the RTL in which DROP_FULL is cleared by a write to any other address and
# kept by a write to its own. The occlusion run must fail on the counter read that follows a STATUS
# write of 0.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
work=$root/build/bench_counter_clear_other_address
rm -rf "$work/rtl"
mkdir -p "$work"
cp -r rtl "$work/rtl"

sed -i 's/(access_write \&\& (reg_addr == ADDRESS_DROP_FULL)) ? 16'"'"'d0 : drop_full_count}/(access_write \&\& (reg_addr != ADDRESS_DROP_FULL)) ? 16'"'"'d0 : drop_full_count}/' \
  "$work/rtl/calibration_registers.sv"
changed=$(diff rtl/calibration_registers.sv "$work/rtl/calibration_registers.sv" | grep -c '^<')
if [ "$changed" -ne 1 ]; then
  echo "counter_clear_other_address: FAIL, changed $changed lines in the copy of calibration_registers.sv, expected 1"
  exit 1
fi
diff rtl/calibration_registers.sv "$work/rtl/calibration_registers.sv" | grep '^[<>]'

BENCH_BUILD=$work BENCH_RTL_DIR=$work/rtl bash tb/run.sh occlusion > "$work/summary.txt" 2>&1
status=$?
cat "$work/summary.txt"
log=$work/logs/occlusion.log

if grep -q '^BUILD FAIL' "$work/summary.txt" || [ ! -s "$log" ]; then
  echo "counter_clear_other_address: FAIL, the bench did not build or run on the copy"
  exit 1
fi
if [ $status -eq 0 ] || ! grep -q '^occlusion  *FAIL' "$work/summary.txt"; then
  echo "counter_clear_other_address: FAIL, the occlusion run passed with DROP_FULL cleared by other writes"
  exit 1
fi
if ! grep -q '^ERROR at .*: occlusion: counter 0x1110 reads 0, expected [1-9][0-9]* after a STATUS write of 0' "$log"; then
  echo "counter_clear_other_address: FAIL, the occlusion run failed, but not on DROP_FULL after the STATUS write"
  exit 1
fi
grep -m4 '^ERROR' "$log"
failed_checks=$(grep -m1 -o '[0-9]* checks failed' "$log")
echo "counter_clear_other_address: PASS, the occlusion run failed (${failed_checks:-count not found})"
