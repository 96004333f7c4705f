#!/usr/bin/env python3
# Worst static drop of each core supply rail, from the node voltages that the
# IR check of a sign-off run wrote, against the specification's budget.
# Usage: python3 scripts/ir_per_rail.py build/signoff/stereo_chip

import argparse
import csv
import json
import math
import os
import sys


class CheckError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise CheckError(f"cannot parse {path}: {error}")
    figures = report.get("figures", {})
    if "ir" not in report.get("checks", {}):
        raise CheckError(f"{path}: the run has no ir check")
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise CheckError(f"{path}: no power_mw figure")
    return figures["power_mw"]


def worst_node(folder, net, ground, supply):
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    worst = None
    nodes = 0
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path}: unexpected header {header}")
        for line, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{line}: cannot parse {','.join(row)!r}")
            nodes += 1
            drop = volts if ground else supply - volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[1], row[2], x, y)
    if worst is None:
        raise CheckError(f"{path}: no node")
    return nodes, worst


def main():
    parser = argparse.ArgumentParser(description="worst static drop of each core supply rail")
    parser.add_argument("folder", help="sign-off output folder, for example build/signoff/stereo_chip")
    parser.add_argument("--power-nets", nargs="*", default=["VDD"])
    parser.add_argument("--ground-nets", nargs="*", default=["VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="typical supply in volts")
    parser.add_argument("--limit-pct", type=float, default=1.6, help="budget at the workload's power")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the second budget")
    parser.add_argument("--scaled-limit-pct", type=float, default=2.0, help="budget at the scaled power")
    arguments = parser.parse_args()

    rails = [(net, False) for net in arguments.power_nets] + [(net, True) for net in arguments.ground_nets]
    try:
        power = read_report(arguments.folder)
        results = [(net, ground) + worst_node(arguments.folder, net, ground, arguments.supply)
                   for net, ground in rails]
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # static drop is linear in current, so it scales with power
    scaled = f"x{arguments.scale:g}_pct"
    print(f"workload power {power:g} mW, supply {arguments.supply:g} V")
    print(f"{'rail':<5} {'nodes':>7} {'drop_mV':>8} {'drop_pct':>8} {scaled:>10}  worst node")
    failures = []
    for net, ground, nodes, (drop, instance, terminal, layer, x, y) in results:
        percent = 100.0 * drop / arguments.supply
        print(f"{net:<5} {nodes:>7} {1000.0 * drop:>8.2f} {percent:>8.3f} {percent * arguments.scale:>10.3f}  "
              f"{instance}/{terminal} on {layer} at ({x:.2f}, {y:.2f})")
        if percent > arguments.limit_pct:
            failures.append(f"{net} drops {percent:.3f}% at the workload's power, above {arguments.limit_pct:g}%")
        if percent * arguments.scale > arguments.scaled_limit_pct:
            failures.append(f"{net} drops {percent * arguments.scale:.3f}% at {arguments.scale:g} times the power, "
                            f"above {arguments.scaled_limit_pct:g}%")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print(f"PASS: every rail within {arguments.limit_pct:g}% at the workload's power "
          f"and {arguments.scaled_limit_pct:g}% at {arguments.scale:g} times it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
