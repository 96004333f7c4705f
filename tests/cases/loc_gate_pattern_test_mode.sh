#!/usr/bin/env bash
# The gated-register check run on a copy of the database in which every
# clock gate of the calibration registers takes its test input from the
# test_mode pad, as in releases 1.0 and 1.0.1. A gated register with its
# enable low then loads at the capture pulse: the check must report that and
# exit non-zero.
set -u
cd "$(dirname "$0")/../.."
results=build/flow/results/ihp-sg13g2/stereo_chip/base
database=${LOC_GATE_PATTERN_ODB:-$results/6_final.odb}
chains=${SCAN_CHAINS_FILE:-$results/scan_chains.txt}
work=${LOC_GATE_PATTERN_WORK:-build/loc/loc_gate_pattern_test_mode}
mkdir -p "$work"
rm -f "$work/test_mode.odb"

cat > "$work/test_mode.tcl" << EOF
read_db $database
set block [ord::get_db_block]
set test_mode [[[\$block findInst pad_south_test_mode] findITerm p2c] getNet]
set moved 0
foreach gate [\$block getInsts] {
  set master [\$gate getMaster]
  if { [\$master findMTerm GCLK] == "NULL" || [\$master findMTerm SCE] == "NULL"
       || [string first u_calibration_registers [\$gate getName]] < 0 } {
    continue
  }
  set test_input [\$gate findITerm SCE]
  if { \$moved == 0 } {
    puts "moved: [\$gate getName] SCE from [[\$test_input getNet] getName] to [\$test_mode getName]"
  }
  \$test_input disconnect
  \$test_input connect \$test_mode
  incr moved
}
puts "moved: \$moved clock gates"
if { \$moved == 0 } {
  puts "error: no clock gate in the calibration registers"
  exit 1
}
write_db $work/test_mode.odb
EOF
openroad -no_init -exit "$work/test_mode.tcl" > "$work/test_mode.log" 2>&1
if [ ! -s "$work/test_mode.odb" ]; then
  echo "loc_gate_pattern_test_mode: FAIL, could not edit the database (log: $work/test_mode.log)"
  exit 1
fi
grep '^moved:' "$work/test_mode.log"

LOC_GATE_PATTERN_ODB=$work/test_mode.odb SCAN_CHAINS_FILE=$chains LOC_GATE_PATTERN_WORK=$work \
  bash scripts/loc_gate_pattern.sh
status=$?

if [ $status -eq 0 ]; then
  echo "loc_gate_pattern_test_mode: FAIL, the check passed gates opened by test_mode"
  exit 1
fi
if ! grep -q '^LOC_GATE mismatch .*: enable 0, ' "$work/simulation.log"; then
  echo "loc_gate_pattern_test_mode: FAIL, the check did not report a register loaded with its enable low"
  exit 1
fi
echo "loc_gate_pattern_test_mode: PASS, the check rejected the gates opened by test_mode"
