#!/usr/bin/env bash
# The XOR check runs on a copy of the ECO's sealed GDS with one Activ box
# added in its top cell, and must fail on the base layer.
# Usage: tests/cases/gds_xor_base_change.sh START_GDS ECO_GDS
set -u
cd "$(dirname "$0")/../.."
start=${1:?start GDS}
eco=${2:?ECO GDS}
work=$PWD/build/gds_xor_bad
rm -rf "$work"
mkdir -p "$work"

cat > "$work/spoil.py" <<'PY'
import klayout.db as db
layout = db.Layout()
layout.read(input)
top = layout.top_cells()[0]
top.shapes(layout.layer(1, 0)).insert(db.Box(-3000, -3000, -2000, -2000))
layout.write(output)
PY
klayout -b -r "$work/spoil.py" -rd input="$eco" -rd output="$work/spoiled.gds" > "$work/spoil.log" 2>&1
if [ ! -s "$work/spoiled.gds" ]; then
  echo "gds_xor_base_change: FAIL, the spoiled copy was not written"
  exit 1
fi

klayout -b -r scripts/gds_xor.py -rd before="$start" -rd after="$work/spoiled.gds" -rd report="$work/xor.rpt" \
  > "$work/xor.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'base layers differ: 1/0' "$work/xor.log"; then
  echo "gds_xor_base_change: PASS, the check found the added Activ box"
  exit 0
fi
echo "gds_xor_base_change: FAIL, the check did not report the base layer change (exit $status)"
exit 1
