#!/usr/bin/env bash
# The bench built with tests/cases/exception_faults.sv and run once for each fault. Every run must
# fail, and its log must name each check that the fault breaks.
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build=$root/build/bench_exception_faults
mkdir -p "$root/build"

# fault, optionally @ the bench test that it runs in (spi_jtag otherwise), then the checks that it
# must fire, named by the end of their instance paths
cases=(
  "reset_stage pipe_reset_sync.u_reset_release_check.reset_release_on_reset_values"
  "scan_en_pulse scan_en_low_core scan_en_low_link u_scan_enable_core.u_scan_enable_check.scan_enable_low u_scan_enable_link.u_scan_enable_check.scan_enable_low"
  "retime_core_set u_scan_enable_core.u_scan_enable_check.scan_enable_low"
  "retime_link_set u_scan_enable_link.u_scan_enable_check.scan_enable_low"
  "test_mode_pulse test_mode_low"
  "loc_link_moved loc_link_inputs_held"
  "loc_host_ready_low loc_host_ready_high"
  "link_mask_off@resets u_soft_reset_mask_check.fifo_reset_masked"
  "core_mask_off@resets u_soft_reset_mask_check.pipe_reset_masked u_soft_reset_mask_check.fifo_reset_masked"
  "head_held@workload u_match_slot_check.match_taken"
)

failed=0
for entry in "${cases[@]}"; do
  read -r fault checks <<< "$entry"
  test=spi_jtag
  if [[ $fault == *@* ]]; then
    test=${fault#*@}
    fault=${fault%@*}
  fi

  # the error limit lets a run go on past its first failed check
  BENCH_BUILD=$build BENCH_EXTRA_SOURCES=$root/tests/cases/exception_faults.sv \
    BENCH_PLUSARGS="+exception_fault=$fault +verilator+error+limit+100" \
    bash tb/run.sh "$test" > "$build.$fault.out" 2>&1
  status=$?
  log=$build/logs/$test.log
  cp "$log" "$build/logs/$fault.log" 2> /dev/null

  if grep -q '^BUILD FAIL' "$build.$fault.out" || ! grep -q "^exception fault: $fault" "$log"; then
    echo "exception_faults $fault: FAIL, the faulty bench did not build or run"
    failed=$((failed + 1))
    continue
  fi
  if [ $status -eq 0 ]; then
    echo "exception_faults $fault: FAIL, the bench passed"
    failed=$((failed + 1))
    continue
  fi
  missing=()
  for check in $checks; do
    grep -q "Assertion failed in .*$check: " "$log" || missing+=("$check")
  done
  if [ ${#missing[@]} -ne 0 ]; then
    echo "exception_faults $fault: FAIL, ${missing[*]} did not fire"
    failed=$((failed + 1))
    continue
  fi
  echo "exception_faults $fault: PASS, $(grep -m1 "Assertion failed.*${checks%% *}" "$log" | sed 's/^.*Assertion failed in //')"
done
[ "$failed" -eq 0 ]
