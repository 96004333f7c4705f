#!/usr/bin/env bash
# The pad tables written from a copy of the final layout with one input pad
# removed: the script must stop on the count of 71 and write no table.
set -u
cd "$(dirname "$0")/../.."
database=$(realpath "${PAD_TABLE_ODB:-build/flow/results/ihp-sg13g2/stereo_chip/base/6_final.odb}")
work=$(mktemp -d /tmp/pad_table_bad.XXXXXX)
trap 'rm -rf "$work"' EXIT

cat > "$work/remove_pad.tcl" <<EOF
read_db $database
set pad [[ord::get_db_block] findInst pad_south_test_mode]
if { \$pad == "NULL" } {
  puts "pad_table_bad_input: no pad_south_test_mode in $database"
  exit 1
}
odb::dbInst_destroy \$pad
write_db $work/one_pad_short.odb
EOF
if ! openroad -no_init -exit -threads 2 "$work/remove_pad.tcl" > "$work/remove_pad.log" 2>&1; then
  cat "$work/remove_pad.log"
  echo "pad_table_bad_input: FAIL, the copy without a pad could not be written"
  exit 1
fi

PAD_TABLE_ODB=$work/one_pad_short.odb PAD_TABLE_OUT=$work/pad_table.rst \
  openroad -no_init -exit -threads 2 scripts/pad_table.tcl > "$work/pad_table.log" 2>&1
status=$?
grep '^pad_table:' "$work/pad_table.log"

if [ $status -eq 0 ] || [ -e "$work/pad_table.rst" ] || ! grep -q '^pad_table: FAIL, 71 pads' "$work/pad_table.log"; then
  echo "pad_table_bad_input: FAIL, the database with 71 pads was not rejected"
  exit 1
fi
echo "pad_table_bad_input: PASS, the database with 71 pads was rejected"
