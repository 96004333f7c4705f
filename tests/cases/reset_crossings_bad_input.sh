#!/usr/bin/env bash
# The reset crossing check must list a crossing in a small netlist, pass it
# once waived and mask one behind core_mask. Each spoiled input must stop it
# with exit status 1 or 2.
set -u
cd "$(dirname "$0")/../.."
work=build/reset_crossings_bad
rm -rf "$work"
mkdir -p "$work"
failed=0

# the CORE_RESET register clears cleared, sampler samples cleared through an
# inverter, and guarded samples it behind core_mask
python3 - "$work" <<'EOF'
import copy
import json
import sys

work = sys.argv[1]
design = {"modules": {"small": {
    "attributes": {"top": "00000000000000000000000000000001"},
    "ports": {
        "core_clk": {"direction": "input", "bits": [2]},
        "rst_n": {"direction": "input", "bits": [3]},
        "data": {"direction": "input", "bits": [4]},
    },
    "cells": {
        "$driver$u_calibration_registers.core_reset": {
            "type": "$adff", "attributes": {"src": "rtl/small.sv:10.3"},
            "connections": {"CLK": [2], "ARST": [3], "D": [4], "Q": [5]}},
        "$driver$cleared": {"type": "$adff", "attributes": {"src": "rtl/small.sv:20.3"},
                            "connections": {"CLK": [2], "ARST": [5], "D": [4], "Q": [6]}},
        "$7": {"type": "$_NOT_", "attributes": {}, "connections": {"A": [6], "Y": [7]}},
        "$driver$sampler": {"type": "$dff", "attributes": {"src": "rtl/small.sv:30.3"},
                            "connections": {"CLK": [2], "D": [7], "Q": [8]}},
        "$10": {"type": "$_BUF_", "attributes": {}, "connections": {"A": [5], "Y": [10]}},
        "$11": {"type": "$_BUF_", "attributes": {}, "connections": {"A": [4], "Y": [11]}},
        "$12": {"type": "$_ANDNOT_", "attributes": {}, "connections": {"A": [6], "B": [10], "Y": [12]}},
        "$driver$guarded": {"type": "$adff", "attributes": {"src": "rtl/small.sv:40.3"},
                            "connections": {"CLK": [2], "ARST": [3], "D": [12], "Q": [13]}},
    },
    "netnames": {
        "core_mask": {"hide_name": 0, "bits": [10], "attributes": {}},
        "link_mask": {"hide_name": 0, "bits": [11], "attributes": {}},
    },
}}}


def write(name, edit=None):
    spoiled = copy.deepcopy(design)
    if edit:
        edit(spoiled["modules"]["small"])
    with open(f"{work}/{name}.json", "w") as handle:
        json.dump(spoiled, handle)


write("crossing")
write("unknown_cell", lambda module: module["cells"]["$7"].update(type="$_FOO_"))
write("data_clock", lambda module: module["cells"]["$driver$sampler"]["connections"].update(CLK=[4]))
write("no_register", lambda module: module.update(cells={}))
write("undriven", lambda module: module["cells"]["$7"]["connections"].update(A=[9]))
write("unmasked", lambda module: module["cells"]["$driver$guarded"]["connections"].update(D=[6]))
write("missing_mask", lambda module: module["netnames"].pop("link_mask"))
write("tied_mask", lambda module: module["cells"]["$10"].update(
    type="$_AND_", connections={"A": [5], "B": ["0"], "Y": [10]}))
EOF
: > "$work/no_waivers.txt"
printf '%s\n' 'sampler cleared u_calibration_registers.core_reset sampler is read only while the reset is held' \
  'sampler cleared rst_n sampler is read only after rst_n is released' > "$work/waivers.txt"
printf 'sampler cleared u_calibration_registers.core_reset\n' > "$work/short_waiver.txt"

# the RTL without the synchronizer module
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"
rm "$work/rtl/synchronizer.sv"

expect() {
  local name=$1 status=$2 message=$3
  shift 3
  python3 scripts/reset_crossings.py --work "$work/$name" "$@" > "$work/$name.log" 2>&1
  local result=$?
  grep '^reset_crossings' "$work/$name.log"
  if [ $result -ne "$status" ] || ! grep -q -- "$message" "$work/$name.log"; then
    echo "reset_crossings_bad_input: FAIL, $name gave exit status $result, expected $status with '$message'"
    failed=1
  fi
}

expect crossing 1 "sampler (core_clk, no reset) <- cleared (core_clk)" \
  --netlist "$work/crossing.json" --waivers "$work/no_waivers.txt"
expect masked 1 "guarded (core_clk) <- cleared (core_clk) on u_calibration_registers.core_reset" \
  --netlist "$work/crossing.json" --waivers "$work/no_waivers.txt"
expect waived 0 "3 crossings, 1 masked (core_mask 1, link_mask 0), 2 waived, 0 open" \
  --netlist "$work/crossing.json" --waivers "$work/waivers.txt"
expect unmasked 1 "3 crossings, 0 masked (core_mask 0, link_mask 0), 2 waived, 1 open" \
  --netlist "$work/unmasked.json" --waivers "$work/waivers.txt"
expect missing_mask 2 "cannot run: mask net link_mask not in small" \
  --netlist "$work/missing_mask.json" --waivers "$work/waivers.txt"
expect missing_mask_open 1 "mask net link_mask not in small, no crossing masked by it" \
  --netlist "$work/missing_mask.json" --waivers "$work/no_waivers.txt"
expect tied_mask 2 "cannot run: mask net core_mask is tied to 0" \
  --netlist "$work/tied_mask.json" --waivers "$work/waivers.txt"
expect missing_module 2 "unknown module 'synchronizer'" \
  --rtl "$work/rtl" --waivers "$work/no_waivers.txt"
expect unknown_cell 2 "cannot run: unknown cell type \$_FOO_" \
  --netlist "$work/unknown_cell.json" --waivers "$work/no_waivers.txt"
expect data_clock 2 "cannot run: clock of sampler not traced" \
  --netlist "$work/data_clock.json" --waivers "$work/no_waivers.txt"
expect no_register 2 "cannot run: .* holds no register" \
  --netlist "$work/no_register.json" --waivers "$work/no_waivers.txt"
expect undriven 2 "cannot run: 1 bits without a driver" \
  --netlist "$work/undriven.json" --waivers "$work/no_waivers.txt"
expect short_waiver 2 "short_waiver.txt:1: cannot parse" \
  --netlist "$work/crossing.json" --waivers "$work/short_waiver.txt"

if [ $failed -ne 0 ]; then
  exit 1
fi
echo "reset_crossings_bad_input: PASS, the check listed the crossing, masked the guarded one and rejected every bad input"
