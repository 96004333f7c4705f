#!/usr/bin/env bash
# The launch-off-capture check run on a copy of the placed database in which
# the scan_en pad input of both scan-enable OR gates is tied low, so scan
# enable comes from the retiming registers alone. The first unload pulse then
# sees scan enable low and captures a second time in both domains: the check
# must report that and mismatches in every pattern, and exit non-zero.
set -u
cd "$(dirname "$0")/../.."
results=build/flow/results/ihp-sg13g2/stereo_chip/base
database=${LOC_PATTERN_ODB:-$results/3_place.odb}
chains=${SCAN_CHAINS_FILE:-$results/scan_chains.txt}
work=build/loc/loc_pattern_no_or
mkdir -p "$work"
rm -f "$work/no_or.odb"

cat > "$work/remove_or.tcl" << EOF
read_db $database
set block [ord::get_db_block]
set tielo [[ord::get_db] findMaster sg13g2_tielo]
set removed 0
foreach retime [\$block getInsts] {
  if { ![string match *retime_reg* [\$retime getName]] || [[\$retime getMaster] findMTerm CLK] == "NULL" } {
    continue
  }
  set retimed [[\$retime findITerm Q] getNet]
  foreach load [\$retimed getITerms] {
    if { ![\$load isInputSignal] || ![string match *_scan_enable_or [[\$load getInst] getName]] } {
      continue
    }
    set gate [\$load getInst]
    foreach input [\$gate getITerms] {
      if { ![\$input isInputSignal] || [\$input getNet] == "NULL" || [\$input getNet] == \$retimed } {
        continue
      }
      set name "[\$gate getName]_[[\$input getMTerm] getName]_low"
      set tie [odb::dbInst_create \$block \$tielo \$name]
      \$tie setLocation {*}[\$gate getLocation]
      \$tie setPlacementStatus PLACED
      set net [odb::dbNet_create \$block \$name]
      [\$tie findITerm L_LO] connect \$net
      puts "tied low: [\$gate getName] [[\$input getMTerm] getName], was [[\$input getNet] getName]"
      \$input disconnect
      \$input connect \$net
      incr removed
    }
  }
}
if { \$removed != 2 } {
  puts "error: tied \$removed gate inputs, expected 2"
  exit 1
}
write_db $work/no_or.odb
EOF
openroad -no_init -exit "$work/remove_or.tcl" > "$work/remove_or.log" 2>&1
if [ ! -s "$work/no_or.odb" ]; then
  echo "loc_pattern_no_or: FAIL, could not edit the database (log: $work/remove_or.log)"
  exit 1
fi
grep '^tied low:' "$work/remove_or.log"

LOC_PATTERN_ODB=$work/no_or.odb SCAN_CHAINS_FILE=$chains LOC_PATTERN_WORK=$work bash scripts/loc_pattern.sh
status=$?

if [ $status -eq 0 ]; then
  echo "loc_pattern_no_or: FAIL, the check passed a scan enable without the pad's OR"
  exit 1
fi
patterns=$(grep -c '^LOC_PATTERN pattern' "$work/simulation.log")
failed=$(grep '^LOC_PATTERN pattern' "$work/simulation.log" | grep -vc ', 0 mismatches$')
if [ "$patterns" -eq 0 ] || [ "$failed" -ne "$patterns" ]; then
  echo "loc_pattern_no_or: FAIL, $failed of $patterns patterns show mismatches"
  exit 1
fi
if [ "$(grep -c '^LOC_PATTERN scan enable .* is 0 at the first unload pulse' "$work/simulation.log")" -ne $((2 * patterns)) ]; then
  echo "loc_pattern_no_or: FAIL, the check did not see scan enable low at every first unload pulse"
  exit 1
fi
echo "loc_pattern_no_or: PASS, the check rejected all $patterns patterns"
