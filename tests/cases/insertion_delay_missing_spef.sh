#!/bin/bash
# The insertion-delay check pointed at a folder without the corners' SPEF
# files: it must not fall back to an estimate, and must exit non-zero.
set -u
cd "$(dirname "$0")/../.."
database=${INSERTION_ODB:-build/flow/results/ihp-sg13g2/stereo_chip/base/6_final.odb}
empty=$(mktemp -d)

INSERTION_ODB=$database INSERTION_SPEF_DIR=$empty INSERTION_CORNERS=slow \
  openroad -no_init -exit scripts/insertion_delay.tcl
status=$?
rmdir "$empty"

if [ $status -eq 0 ]; then
  echo "insertion_delay_missing_spef: FAIL, the check passed without parasitics"
  exit 1
fi
echo "insertion_delay_missing_spef: PASS, the check failed without parasitics"
