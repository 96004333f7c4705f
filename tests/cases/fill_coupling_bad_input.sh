#!/usr/bin/env bash
# The fill timing check run on three bad inputs: a sign-off folder without the
# fast corner's extraction, a timing session that names no SDC, and a layout
# database that is not there. Each must fail with its own message before any
# extraction or timing session starts.
# Usage: tests/cases/fill_coupling_bad_input.sh [sign-off output folder] [final database] [final GDS]
set -u
cd "$(dirname "$0")/../.."
folder=$(realpath "${1:-build/signoff/stereo_chip}")
database=$(realpath "${2:-build/flow/results/ihp-sg13g2/stereo_chip/base/6_final.odb}")
gds=$(realpath "${3:-build/flow/results/ihp-sg13g2/stereo_chip/base/6_final_sealed.gds}")
work=$PWD/build/fill_coupling/bad_input
rm -rf "$work"
mkdir -p "$work/missing/parasitics" "$work/unconstrained/timing/func/slow_1p08V_125C"
failed=0

ln -s "$folder/timing" "$work/missing/timing"
for file in slow_1p08V_125C.tcl slow_1p08V_125C.spef; do
  ln -s "$folder/parasitics/$file" "$work/missing/parasitics/$file"
done

ln -s "$folder/parasitics" "$work/unconstrained/parasitics"
ln -s "$folder/timing/func/fast_1p32V_m40C" "$work/unconstrained/timing/func/fast_1p32V_m40C"
ln -s "$folder/timing/func/slow_1p08V_125C/sta.tsv" "$work/unconstrained/timing/func/slow_1p08V_125C/sta.tsv"
grep -v '^set ::so::sdc ' "$folder/timing/func/slow_1p08V_125C/sta.tcl" > "$work/unconstrained/timing/func/slow_1p08V_125C/sta.tcl"

expect() {
  local name=$1 message=$2
  shift 2
  python3 scripts/fill_coupling.py "$@" --gds "$gds" --modes func --work "$work/$name.run" > "$work/$name.log" 2>&1
  local status=$?
  grep '^FAIL' "$work/$name.log"
  if [ $status -eq 0 ] || ! grep -q "$message" "$work/$name.log"; then
    echo "fill_coupling_bad_input: FAIL, the $name input was not rejected with '$message'"
    failed=1
  fi
  if [ -e "$work/$name.run/control" ] || [ -e "$work/$name.run/base" ]; then
    echo "fill_coupling_bad_input: FAIL, the $name input started a session"
    failed=1
  fi
}

expect missing "cannot read .*fast_1p32V_m40C.spef" "$work/missing" --odb "$database"
expect unconstrained "sta.tcl: no ::so::sdc" "$work/unconstrained" --odb "$database"
expect no_database "cannot read $work/none.odb" "$folder" --odb "$work/none.odb"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "fill_coupling_bad_input: PASS, the check rejected every bad input"
