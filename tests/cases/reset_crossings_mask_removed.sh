#!/usr/bin/env bash
# With link_mask taken off point_ready, the reset crossing check must list the
# triangulator's match credit sampling the host FIFO at a link reset.
set -u
cd "$(dirname "$0")/../.."
work=build/reset_crossings_mask_removed
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

sed -i 's/^\(  assign point_ready = host_write_ready\) && !link_mask;$/\1;/' "$work/rtl/stereo_core.sv"
if cmp -s rtl/stereo_core.sv "$work/rtl/stereo_core.sv"; then
  echo "reset_crossings_mask_removed: FAIL, point_ready in rtl/stereo_core.sv no longer carries link_mask"
  exit 1
fi

python3 scripts/reset_crossings.py --rtl "$work/rtl" --work "$work" > "$work/check.log" 2>&1
status=$?
grep '^reset_crossings' "$work/check.log"
expected="u_triangulator.match_ready u_host_fifo.full u_calibration_registers.link_reset open"
if [ $status -ne 1 ] || ! grep -qx "$expected" "$work/crossings.txt"; then
  echo "reset_crossings_mask_removed: FAIL, exit status $status, expected 1 with '$expected'"
  exit 1
fi
echo "reset_crossings_mask_removed: PASS, the check listed the crossings that link_mask had masked"
