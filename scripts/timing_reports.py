#!/usr/bin/env python3
# Timing of every mode and corner and the static drop and current density of
# every core rail, read from a sign-off run, with a summary table for runs/.
# Usage: python3 scripts/timing_reports.py SIGNOFF_OUT REPORTS_DIR --run NAME --commit HASH
#        [--timing FOLDER]   (a later run's timing folder on the same layout)

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density  # noqa: E402
import ir_per_rail  # noqa: E402

MODES = ["func", "shift", "loc", "bist"]
CORNERS = ["slow", "typ", "fast"]
SIDES = {"max": "setup", "min": "hold"}
RAILS = [("VDD", False), ("VSS", True)]
SUPPLY = 1.2
POWER_SCALE = 1.25
# a report prints four decimals
REPORT_ROUNDING = 0.00006


class CheckError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def corner_folder(timing, mode, corner):
    folder = os.path.join(timing, mode)
    try:
        names = sorted(name for name in os.listdir(folder) if name.startswith(f"{corner}_"))
    except OSError as error:
        raise CheckError(f"cannot read {folder}: {error.strerror}")
    if len(names) != 1:
        raise CheckError(f"{folder}: {len(names)} folders of the {corner} corner")
    return os.path.join(folder, names[0])


# Every endpoint's slack, one line for each path group that reaches it. An
# endpoint counts once, at its worst.
def read_endpoints(path):
    worst = {}
    slacks = {side: {} for side in SIDES}
    for number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        if fields[0] not in ("slack", "worst"):
            continue
        try:
            if fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in SIDES:
                    raise ValueError
                worst[fields[1]] = float(fields[2])
            else:
                if len(fields) != 7 or fields[1] not in SIDES:
                    raise ValueError
                side, value, pin = fields[1], float(fields[4]), fields[5]
                slacks[side][pin] = min(value, slacks[side].get(pin, value))
        except ValueError:
            raise CheckError(f"{path}:{number}: cannot parse '{line}'")
    figures = {}
    for side, check in SIDES.items():
        if side not in worst:
            raise CheckError(f"{path}: no worst {check} slack")
        if not slacks[side]:
            raise CheckError(f"{path}: no {check} endpoint")
        lowest = min(slacks[side].values())
        if abs(lowest - worst[side]) > 1e-6:
            raise CheckError(f"{path}: worst {check} slack {worst[side]} but its lowest endpoint {lowest}")
        failing = [value for value in slacks[side].values() if value < 0.0]
        figures[check] = {"wns": worst[side], "tns": sum(failing), "failing": len(failing),
                          "endpoints": len(slacks[side])}
    return figures


# Paths of a report_checks report, each from its Startpoint line to its slack line.
def read_paths(path):
    paths = []
    current = None
    for number, line in enumerate(read_lines(path), start=1):
        if line.startswith("Startpoint: "):
            if current is not None:
                raise CheckError(f"{path}:{number}: a path starts before the one above has its slack")
            current = {"startpoint": line.split()[1], "lines": [], "first": number}
        if current is None:
            continue
        current["lines"].append(line)
        if line.startswith("Endpoint: "):
            current["endpoint"] = line.split()[1]
        elif line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
        elif "slack (" in line:
            match = re.fullmatch(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if not match:
                raise CheckError(f"{path}:{number}: cannot parse '{line.strip()}'")
            for field in ("endpoint", "group"):
                if field not in current:
                    raise CheckError(f"{path}:{current['first']}: the path has no {field}")
            current["slack"] = float(match.group(1))
            paths.append(current)
            current = None
    if current is not None:
        raise CheckError(f"{path}:{current['first']}: the last path has no slack line")
    if not paths:
        raise CheckError(f"{path}: no path")
    worst = {}
    for entry in paths:
        if entry["group"] not in worst or entry["slack"] < worst[entry["group"]]["slack"]:
            worst[entry["group"]] = entry
    return worst


def read_timing(timing):
    results = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = corner_folder(timing, mode, corner)
            figures = read_endpoints(os.path.join(folder, "sta.tsv"))
            for side, check in SIDES.items():
                groups = read_paths(os.path.join(folder, f"{check}.rpt"))
                lowest = min(entry["slack"] for entry in groups.values())
                if abs(lowest - figures[check]["wns"]) > REPORT_ROUNDING:
                    raise CheckError(f"{folder}/{check}.rpt: worst slack {lowest}, but {figures[check]['wns']} "
                                     f"in sta.tsv")
                figures[check]["groups"] = groups
            results[(mode, corner)] = (os.path.basename(folder), figures)
    return results


def read_supply(folder):
    errors = (ir_per_rail.CheckError, current_density.CheckError)
    try:
        power = ir_per_rail.read_report(folder)
        drops = {net: ir_per_rail.worst_node(folder, net, ground, SUPPLY) for net, ground in RAILS}

        lef = current_density.Lef()
        lef.read(current_density.kit_path("sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
        for path in current_density.default_cell_lefs():
            lef.read(path)
        units, sections = current_density.def_sections(os.path.join(folder, "layout", "final.def"),
                                                       ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
        via_views = current_density.def_vias(sections["VIAS"], units, lef)
        placed = current_density.components(sections["COMPONENTS"], units)
        densities = {}
        for net, _ in RAILS:
            _, wires, vias, unmatched_wire, unmatched_via, _, _ = current_density.check_net(
                folder, net, lef, via_views, placed, sections["PINS"], sections["SPECIALNETS"], units, 1.0)
            if unmatched_wire or unmatched_via:
                raise CheckError(f"{net}: {len(unmatched_wire)} wire and {len(unmatched_via)} via segments of "
                                 f"ir/{net}.current.csv lie in no shape of the net")
            ratios = [(worst["density"], layer, kind) for (layer, kind), worst in wires.items()]
            ratios += [(worst["per_cut"], layer, "via") for layer, worst in vias.items()]
            judged = []
            for density, layer, kind in ratios:
                if layer not in lef.limit:
                    raise CheckError(f"{net} {layer}: no DCCURRENTDENSITY value in the technology LEF")
                judged.append((density / lef.limit[layer], layer, kind))
            densities[net] = max(judged)
    except errors as error:
        raise CheckError(str(error))
    return power, drops, densities


# output

def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return "\n".join("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                     for row in rows) + "\n"


def write(path, text):
    try:
        with open(path, "w") as handle:
            handle.write(text)
    except OSError as error:
        raise CheckError(f"cannot write {path}: {error.strerror}")


def timing_rows(results):
    rows = [["mode", "corner", "setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing"]]
    for (mode, corner), (_, figures) in results.items():
        setup, hold = figures["setup"], figures["hold"]
        rows.append([mode, corner, f"{setup['wns']:.3f}", f"{setup['tns']:.3f}",
                     f"{setup['failing']} of {setup['endpoints']}", f"{hold['wns']:.3f}",
                     f"{hold['tns']:.3f}", f"{hold['failing']} of {hold['endpoints']}"])
    return rows


def detail(mode, folder, figures):
    text = [f"stereo_chip, mode {mode}, corner {folder}", ""]
    for check in SIDES.values():
        entry = figures[check]
        text.append(f"{check}: worst slack {entry['wns']:.4f} ns, TNS {entry['tns']:.4f} ns, "
                    f"{entry['failing']} of {entry['endpoints']} endpoints failing")
    for check in SIDES.values():
        groups = figures[check]["groups"]
        text += ["", f"worst {check} path of each path group", ""]
        rows = [["group", "slack", "startpoint", "endpoint"]]
        rows += [[group, f"{entry['slack']:.4f}", entry["startpoint"], entry["endpoint"]]
                 for group, entry in sorted(groups.items(), key=lambda item: item[1]["slack"])]
        text.append(table(rows).rstrip())
        for group, entry in sorted(groups.items(), key=lambda item: item[1]["slack"]):
            text += ["", *entry["lines"]]
    return "\n".join(text) + "\n"


def supply_rows(power, drops, densities):
    rows = [["rail", "nodes", "drop_mV", "drop_pct", f"x{POWER_SCALE:g}_pct", "current_density", "where"]]
    for net, _ in RAILS:
        nodes, (drop, *_) = drops[net]
        ratio, layer, kind = densities[net]
        percent = 100.0 * drop / SUPPLY
        rows.append([net, nodes, f"{1000.0 * drop:.2f}", f"{percent:.3f}", f"{percent * POWER_SCALE:.3f}",
                     f"{100.0 * ratio:.1f}% of DC limit", f"{layer} {kind}"])
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def summary_rst(run, commit, results, power, drops, densities):
    title = f"{run}: timing and supply"
    timing = [[mode, corner, f"{figures['setup']['wns']:+.3f}", f"{figures['setup']['tns']:.3f}",
               str(figures["setup"]["failing"]), f"{figures['hold']['wns']:+.3f}", f"{figures['hold']['tns']:.3f}",
               str(figures["hold"]["failing"])]
              for (mode, corner), (_, figures) in results.items()]
    supply = []
    for net, _ in RAILS:
        nodes, (drop, *_) = drops[net]
        ratio, layer, kind = densities[net]
        percent = 100.0 * drop / SUPPLY
        supply.append([net, f"{1000.0 * drop:.2f}", f"{percent:.2f}%", f"{percent * POWER_SCALE:.2f}%",
                       f"{100.0 * ratio:.1f}% ({layer} {kind})"])
    paths = []
    for mode in MODES:
        for check in SIDES.values():
            worst = {}
            for corner in CORNERS:
                for group, entry in results[(mode, corner)][1][check]["groups"].items():
                    if group not in worst or entry["slack"] < worst[group][1]["slack"]:
                        worst[group] = (corner, entry)
            for group, (corner, entry) in sorted(worst.items(), key=lambda item: item[1][1]["slack"]):
                paths.append([mode, check, group, corner, f"{entry['slack']:+.3f}",
                              f"``{entry['startpoint']}``", f"``{entry['endpoint']}``"])
    return "\n".join([
        ".. generated by scripts/timing_reports.py from a sign-off run's timing and ir folders",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        f"Run {run} at commit {commit}. Slack, TNS and failing endpoints are sign-off's own timing of each",
        "mode and corner on the extracted layout. Recovery, latch and output checks count with setup, removal",
        "with hold, and an endpoint reached by several path groups counts once, at its worst. The drop is",
        f"the worst node of each rail at the workload's power ({power:.1f} mW), and",
        "scaled linearly to 1.25 times that power. Current density is the worst wire, pin or via of the rail",
        "against the technology LEF's DC limit, at the workload's power.",
        "",
        list_table("Setup and hold (ns)",
                   ["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup failing", "Hold WNS", "Hold TNS",
                    "Hold failing"], timing),
        "The worst path of each path group, in each mode and check, is taken over the three corners.",
        "",
        list_table("Worst path of each path group (ns)",
                   ["Mode", "Check", "Path group", "Corner", "Slack", "Startpoint", "Endpoint"], paths),
        list_table("Static drop and current density",
                   ["Rail", "Drop (mV)", "Drop", f"Drop at {POWER_SCALE:g} times", "Current density"], supply),
    ])


def main():
    parser = argparse.ArgumentParser(description="timing and supply reports of a sign-off run")
    parser.add_argument("folder", help="sign-off output folder, for example build/signoff/stereo_chip")
    parser.add_argument("reports", help="folder for the reports, for example build/timing_reports")
    parser.add_argument("--run", required=True, help="run name, as in runs/")
    parser.add_argument("--commit", required=True, help="commit of the run")
    parser.add_argument("--timing", default=None, help="timing folder, by default FOLDER/timing")
    arguments = parser.parse_args()

    if not arguments.run.strip() or not arguments.commit.strip():
        print("timing_reports: FAIL, RUN_NAME and RUN_COMMIT must be given")
        return 1
    timing = arguments.timing or os.path.join(arguments.folder, "timing")
    try:
        results = read_timing(timing)
        power, drops, densities = read_supply(arguments.folder)
        os.makedirs(arguments.reports, exist_ok=True)
        for (mode, corner), (folder, figures) in results.items():
            write(os.path.join(arguments.reports, f"{mode}_{corner}.rpt"), detail(mode, folder, figures))
        summary = table(timing_rows(results)) + "\n" + table(supply_rows(power, drops, densities))
        write(os.path.join(arguments.reports, "summary.txt"), summary)
        rst = os.path.join(arguments.reports, f"{arguments.run}-timing.rst")
        write(rst, summary_rst(arguments.run, arguments.commit, results, power, drops, densities))
    except (CheckError, OSError) as error:
        print(f"timing_reports: FAIL, {error}")
        return 1

    print(f"timing from {timing}, supply from {arguments.folder}")
    print(summary, end="")
    print(f"timing_reports: {len(results)} modes and corners written to {arguments.reports}, "
          f"summary for runs/ in {rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
