#!/usr/bin/env bash
# The gated-register check run on the start layout of the metal-only ECO,
# whose clock gates take their test input from test_mode. A gated register
# with its enable low then loads at the capture pulse: the check must report
# that and exit non-zero.
# Usage: tests/cases/loc_gate_pattern_start_layout.sh START_ODB START_SCAN_CHAINS
set -u
cd "$(dirname "$0")/../.."
database=${1:?start database}
chains=${2:?start scan chains}
work=build/loc/loc_gate_pattern_start_layout
mkdir -p "$work"

LOC_GATE_PATTERN_ODB=$database SCAN_CHAINS_FILE=$chains LOC_GATE_PATTERN_WORK=$work \
  bash scripts/loc_gate_pattern.sh
status=$?

if [ $status -eq 0 ]; then
  echo "loc_gate_pattern_start_layout: FAIL, the check passed the start layout"
  exit 1
fi
if ! grep -q '^LOC_GATE mismatch .*: enable 0, ' "$work/simulation.log"; then
  echo "loc_gate_pattern_start_layout: FAIL, the check did not report a register loaded with its enable low"
  exit 1
fi
echo "loc_gate_pattern_start_layout: PASS, the check rejected the start layout's gates"
