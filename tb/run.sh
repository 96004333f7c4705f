#!/usr/bin/env bash
# Builds the stereo_chip testbench with Verilator and runs every test, one line per run.
# Usage: tb/run.sh [test ...]   (from any directory; output under build/bench/)
# BENCH_BUILD, BENCH_RTL_DIR, BENCH_EXTRA_SOURCES, BENCH_VERILATOR_ARGS and BENCH_PLUSARGS give another
# build folder, another RTL folder, more sources, more Verilator options and plusargs for every run.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
rtl=${BENCH_RTL_DIR:-$root/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
period_ns=7.518
mkdir -p "$build/logs"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload throughput resets backpressure occlusion displacement calibration spi_jtag bist
         bist_fault ring_reuse link_flush grid_access bist_reset link_reset_points)
fi

# the kit's pad and cell models stand in for the pads and tie cells of the top level
sources=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$rtl"/*.sv
  "$root/tb/stereo_model.sv"
  "$root/tb/stereo_stimulus.sv"
  "$root/tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"
  "$root/tb/stereo_chip_tb.sv"
  "$root/tb/timing_exception_binds.sv"
)
read -r -a extra_sources <<< "${BENCH_EXTRA_SOURCES:-}"
sources+=("${extra_sources[@]}")
read -r -a verilator_args <<< "${BENCH_VERILATOR_ARGS:-}"

start=$(date +%s.%N)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Werror-IMPLICIT --timescale 1ns/1ps -I"$root/tb" "${verilator_args[@]}" \
      --top-module stereo_chip_tb --Mdir "$build/obj" -o stereo_chip_tb "${sources[@]}" \
      > "$build/logs/build.log" 2>&1; then
  grep -E '%Error' "$build/logs/build.log" | head -20
  echo "BUILD FAIL (log: $build/logs/build.log)"
  exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

plusargs_of() {
  case $1 in
    bist_fault) echo "+test=bist_fault +fault_macro=u_grid_right_2,u_grid_left_3 +fault_addr=77 +fault_bit=5 +fault_value=1 +fault_index=6,3" ;;
    *) echo "+test=$1" ;;
  esac
}

failed=0
total=0
for test in "${tests[@]}"; do
  log=$build/logs/$test.log
  t0=$(date +%s.%N)
  # plusargs are split on purpose
  (cd "$root" && "$build/obj/stereo_chip_tb" $(plusargs_of "$test") ${BENCH_PLUSARGS:-} +period_ns=$period_ns) > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $t0" | bc)
  total=$(echo "$total + $seconds" | bc)
  cycles=$(grep -m1 '^FIGURE cycles ' "$log" | awk '{print $3}')
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|%Error' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  extra=$(grep -m1 '^FIGURE cycles_per_left_peak' "$log" | awk '{print "cycles_per_left_peak " $3}')
  printf '%-17s %s  %6.2f s  %8s cycles  %s\n' "$test" "$verdict" "$seconds" "${cycles:-?}" "$extra"
done
printf 'runs %.1f s in all, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
