#!/usr/bin/env bash
# bist_reset with rst_n reaching collar 0 1 ns after the BIST controller. The macro model's
# check fails the run if A_BIST_EN changes on the edge after an access, so the run must pass.
# Usage: tests/cases/collar_clear_skew.sh [RTL folder]
set -u
cd "$(dirname "$0")/../.."
root=$(pwd)
build=$root/build/bench_collar_clear_skew

BENCH_BUILD=$build BENCH_RTL_DIR=${1:-$root/rtl} BENCH_EXTRA_SOURCES=$root/tests/cases/collar_clear_skew.sv \
  BENCH_PLUSARGS="+collar_skew" bash tb/run.sh bist_reset
status=$?
if [ $status -ne 0 ]; then
  echo "collar_clear_skew: FAIL, A_BIST_EN moved next to an access with the collar's clear late"
  exit 1
fi
echo "collar_clear_skew: PASS"
