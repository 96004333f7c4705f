#!/usr/bin/env bash
# bist_reset from a power-up with every register at 1. The macro model's check fails the run if
# A_BIST_EN changes next to an access, which a collar that powers up with A_BIST_EN high and a
# wrapper that powers up with MEN high give on the second edge.
# Usage: tests/cases/powerup_ones.sh [RTL folder]
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build=$root/build/bench_powerup_ones

BENCH_BUILD=$build BENCH_RTL_DIR=${1:-$root/rtl} BENCH_EXTRA_SOURCES=$root/tests/cases/powerup_ones.sv \
  BENCH_VERILATOR_ARGS="--x-initial unique" BENCH_PLUSARGS="+verilator+rand+reset+1" bash tb/run.sh bist_reset
status=$?
if [ $status -ne 0 ]; then
  echo "powerup_ones: FAIL, see $build/logs/bist_reset.log"
  exit 1
fi
echo "powerup_ones: PASS"
