#!/usr/bin/env python3
# The metal fill's effect on setup and hold slack, which the sign-off
# extraction does not see. The fill drawn in the finished GDS is extracted
# with the sign-off rules as grounded metal, a bound from the same rules puts
# grounded fill beside every routed segment, and each mode is timed on both.
# Usage: python3 scripts/fill_coupling.py [sign-off output folder] [--odb FINAL_ODB] [--gds SEALED_GDS]

import argparse
import ast
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift", "loc", "bist")
SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
ENDPOINTS = 20
GDS_LAYERS = {"metal1": "Metal1", "metal2": "Metal2", "metal3": "Metal3", "metal4": "Metal4",
              "metal5": "Metal5", "topmetal1": "TopMetal1", "topmetal2": "TopMetal2"}
SETTINGS = ("libs", "odb", "sdc", "vars", "root", "helper")


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def check_readable(path):
    try:
        with open(path, "rb") as handle:
            handle.read(1)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return path


# fill spacing

def fill_layers(path):
    tree = ast.parse(read_text(path), path)
    values = {}
    for node in tree.body:
        if (isinstance(node, ast.Assign) and len(node.targets) == 1 and isinstance(node.targets[0], ast.Name)
                and node.targets[0].id in ("across", "upright", "metals")):
            code = compile(ast.Expression(node.value), path, "eval")
            values[node.targets[0].id] = eval(code, {"__builtins__": {}}, dict(values))
    if "metals" not in values:
        raise CheckError(f"{path}: no metals list")
    spacing = {}
    numbers = {}
    for name, number, distance, _, _, passes in values["metals"]:
        # the shape sits centred in its pitch, so the inset adds to the keep-out
        inset = min(min(pitch_x - width, pitch_y - height) / 2 for pitch_x, pitch_y, width, height in passes)
        spacing[GDS_LAYERS[name]] = distance + inset
        numbers[GDS_LAYERS[name]] = number
    return spacing, numbers


# extraction rules

def routing_layers(path):
    layers = [name for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", read_text(path), re.M | re.S)
              if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M)]
    if not layers:
        raise CheckError(f"{path}: no routing layers")
    return layers


def rule_tables(path, layers):
    tables = collections.defaultdict(dict)
    widths = {}
    lines = read_text(path).splitlines()
    index = 0
    while index < len(lines):
        match = re.fullmatch(r"Metal (\d+) ((?:OVER|UNDER)\b.*)", lines[index].strip())
        header = re.fullmatch(r"DIST count (\d+) width ([\d.]+)", lines[index + 1].strip()) if index + 1 < len(lines) else None
        if not match or not header:
            index += 1
            continue
        level = int(match.group(1))
        if level > len(layers):
            raise CheckError(f"{path}:{index + 1}: Metal {level}, but the technology LEF has {len(layers)} routing layers")
        rows = []
        for number in range(index + 2, index + 2 + int(header.group(1))):
            try:
                distance, coupling, fringe = (float(value) for value in lines[number].split()[:3])
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number + 1}: cannot parse {lines[number]!r}")
            # a side's whole capacitance, since timing grounds the coupling too
            rows.append((distance, (coupling + fringe) * 1e3))
        if rows:
            name = layers[level - 1]
            tables[name][match.group(2)] = rows
            widths[name] = float(header.group(2))
        index += 2 + len(rows)
    if not tables:
        raise CheckError(f"{path}: no OVER or UNDER tables")
    return tables, widths


def interpolate(rows, distance):
    if distance <= rows[0][0]:
        return rows[0][1]
    for (near, low), (far, high) in zip(rows, rows[1:]):
        if distance <= far:
            return low + (high - low) * (distance - near) / (far - near)
    return rows[-1][1]


def added_per_side(contexts, spacing):
    # a side may start at any distance in any context and end with fill at the
    # spacing, or its old neighbour if nearer, between the worst planes
    last = max(rows[-1][0] for rows in contexts.values())
    worst = 0.0
    for step in range(int(last * 1000) + 2):
        start = step / 1000
        final = min(start, spacing)
        after = max(interpolate(rows, final) for rows in contexts.values())
        before = min(interpolate(rows, start) for rows in contexts.values())
        worst = max(worst, after - before)
    return worst


# layout

GEOMETRY = r'''
import odb, sys
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        continue
                    across = shape.xMax() - shape.xMin()
                    along = shape.yMax() - shape.yMin()
                    print("wire", net.getName(), shape.getTechLayer().getName(),
                          min(across, along) / scale, max(across, along) / scale, sep="\t", file=out)
        for term in net.getITerms():
            if not term.getInst().getMaster().isCore():
                continue
            for pin in term.getMTerm().getMPins():
                for box in pin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        print("pin", net.getName(), layer.getName(), 0, 2 * (box.getDX() + box.getDY()) / scale,
                              sep="\t", file=out)
print("GEOMETRY FINISHED")
'''


def net_capacitance(odb_path, work, per_side, widths):
    script = os.path.join(work, "geometry.py")
    table = os.path.join(work, "geometry.tsv")
    with open(script, "w") as handle:
        handle.write(GEOMETRY)
    run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", script, odb_path, table],
                         capture_output=True, text=True)
    if run.returncode != 0 or "GEOMETRY FINISHED" not in run.stdout:
        raise CheckError(f"reading {odb_path} failed: {(run.stdout + run.stderr).strip()[-400:]}")
    added = collections.defaultdict(float)
    length = collections.defaultdict(float)
    routed = set()
    wider = 0
    for line in open(table):
        kind, net, layer, width, extent = line.rstrip("\n").split("\t")
        width, extent = float(width), float(extent)
        if layer not in per_side:
            raise CheckError(f"{odb_path}: net {net} has a shape on {layer}, which the rules do not cover")
        factor = 1.0
        if kind == "wire" and width > widths[layer] + 1e-6:
            # the rules hold the narrowest wire only, so a wider one is scaled by its width, which over-counts its sides
            factor = width / widths[layer]
            wider += 1
        sides = 2 if kind == "wire" else 1
        if kind == "wire":
            routed.add(plain(net))
        added[plain(net)] += sides * per_side[layer] * extent * factor
        length[(kind, layer)] += extent
    return added, length, routed, wider


def plain(name):
    return name.replace("\\", "")


# parasitics

def add_to_spef(source, target, added, routed):
    # values stay in the file's own unit, so the fill gets the corner's scaling as the wires do
    names = {}
    seen = set()
    extracted = 0.0
    spread = {"proportional": 0, "single node": 0}
    with open(check_readable(source)) as reader, open(target, "w") as writer:
        section = None
        net_lines = None
        for number, line in enumerate(reader, start=1):
            if net_lines is None:
                if line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*D_NET"):
                    net_lines = [line]
                    continue
                elif section == "names" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                    if line.strip() and line.split()[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE"):
                        section = None
                    else:
                        key, _, value = line.strip().partition(" ")
                        names[key] = value
                writer.write(line)
                continue
            net_lines.append(line)
            if line.startswith("*END"):
                net = plain(names.get(net_lines[0].split()[1], net_lines[0].split()[1]))
                extracted += float(net_lines[0].split()[2])
                writer.writelines(change_net(net_lines, added.get(net, 0.0) * 1e-3, source, number, spread))
                seen.add(net)
                net_lines = None
    missing = sorted(routed - seen)
    return missing, spread, len(seen), extracted


def change_net(lines, extra, path, number, spread):
    if extra <= 0:
        return lines
    fields = lines[0].split()
    try:
        total = float(fields[2])
    except (IndexError, ValueError):
        raise CheckError(f"{path}:{number}: cannot parse {lines[0].strip()!r}")
    grounded = []
    first_node = None
    section = None
    for at, line in enumerate(lines):
        if line.startswith("*"):
            section = line.split()[0]
            if section in ("*P", "*I") and first_node is None:
                first_node = line.split()[1]
                section = "*CONN"
            continue
        words = line.split()
        if section == "*CAP" and len(words) == 3:
            grounded.append((at, words, float(words[2])))
    changed = list(lines)
    changed[0] = f"{fields[0]} {fields[1]} {total + extra:.6g}\n"
    share = sum(value for _, _, value in grounded)
    if share > 0:
        spread["proportional"] += 1
        for at, words, value in grounded:
            changed[at] = f"{words[0]} {words[1]} {value + extra * value / share:.6g}\n"
    elif grounded:
        spread["single node"] += 1
        at, words, value = grounded[0]
        changed[at] = f"{words[0]} {words[1]} {value + extra:.6g}\n"
    else:
        if first_node is None:
            raise CheckError(f"{path}: net {fields[1]} before line {number} has neither connections nor capacitances")
        spread["single node"] += 1
        place = next(at for at, line in enumerate(lines) if line.startswith("*CAP")) + 1
        changed.insert(place, f"{10 ** 6} {first_node} {extra:.6g}\n")
    return changed


# extraction with the drawn fill

def dump_fill(gds, numbers, target):
    import klayout.db
    layout = klayout.db.Layout()
    try:
        layout.read(check_readable(gds))
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds}: {error}")
    top = layout.top_cell()
    counts = {}
    with open(target, "w") as out:
        for name, number in numbers.items():
            # gds_finish.py draws fill on datatype 22 of each metal
            index = layout.find_layer(number, 22)
            counts[name] = 0
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] += 1
                shapes.next()
    if not any(counts.values()):
        raise CheckError(f"{gds}: no fill shapes on datatype 22")
    return counts


EXTRACTION = r'''
{settings}
if {{[catch {{

read_db $::so::odb
dict for {{layer ohms}} $::so::cuts {{ [[ord::get_db_tech] findLayer $layer] setResistance $ohms }}

# fill as wires of the ground net, which the extractor takes as grounded neighbours
set ground [[ord::get_db_block] findNet VSS]
set wires {{}}
set fill [open {{{fill}}}]
while {{[gets $fill line] >= 0}} {{
    lassign $line layer left bottom right top
    if {{![dict exists $wires $layer]}} {{
        dict set wires $layer [list [odb::dbSWire_create $ground ROUTED] [[ord::get_db_tech] findLayer $layer]]
    }}
    lassign [dict get $wires $layer] wire shape_layer
    odb::dbSBox_create $wire $shape_layer $left $bottom $right $top NONE
}}
close $fill

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::so::rules
write_spef {{{spef}}}

}} message]}} {{ puts "Error: $message"; exit 1 }}
puts "EXTRACTION FINISHED"
'''


def extract(settings, fill, folder, reuse):
    os.makedirs(folder, exist_ok=True)
    spef = os.path.join(folder, "extracted.spef")
    if reuse and os.path.exists(spef) and "EXTRACTION FINISHED" in read_text(os.path.join(folder, "extraction.log")):
        return spef
    script = os.path.join(folder, "extraction.tcl")
    with open(script, "w") as handle:
        handle.write(EXTRACTION.format(settings=settings, fill=fill, spef=spef))
    with open(os.path.join(folder, "extraction.log"), "w") as log:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    text = read_text(os.path.join(folder, "extraction.log"))
    if status != 0 or "EXTRACTION FINISHED" not in text:
        last = [line for line in text.splitlines() if line.startswith("Error")][-1:] or text.splitlines()[-1:]
        raise CheckError(f"extraction in {folder} failed: {' '.join(last)}")
    return spef


def corner_copy(extracted, reference, target):
    # the sign-off run changes the capacitance unit and the divider of the extractor's file, and nothing else
    header = read_text_head(reference)
    kept = {}
    for word in ("*C_UNIT", "*DIVIDER"):
        match = re.search(rf"^{re.escape(word)} .*$", header, re.M)
        if not match:
            raise CheckError(f"{reference}: no {word} line")
        kept[word] = match.group(0) + "\n"
    with open(extracted) as reader, open(target, "w") as writer:
        for line in reader:
            word = line.split(" ", 1)[0]
            writer.write(kept.get(word, line))
    return target


def read_text_head(path, size=4096):
    try:
        with open(path) as handle:
            return handle.read(size)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def same_parasitics(first, second):
    # every line but the date
    with open(first) as one, open(second) as other:
        for number, (left, right) in enumerate(zip(one, other), start=1):
            if left != right and not left.startswith("*DATE"):
                return number
        if one.readline() or other.readline():
            return -1
    return 0


# timing

SESSION = r'''
namespace eval ::so {{}}
{settings}
set ::so::spef {{{spef}}}
set ::so::here {{{here}}}
if {{[catch {{

suppress_message STA 1212
foreach ::so::lib $::so::libs {{ read_liberty $::so::lib }}
read_db $::so::odb

proc ::so::parasitics {{}} {{
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
    read_spef $::so::spef
    sta::set_path_divider /
}}
::so::parasitics

source $::so::helper
set ::clock_tree_built 1

# as in sign-off, a clock latency on a pin is dropped and supply ports take no load
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {{clock pin args}} {{
    if {{$pin eq "NULL"}} {{ real_clock_latency_cmd $clock $pin {{*}}$args }}
}}
foreach ::so::command {{port_ext_pin_cap port_ext_wire_cap}} {{
    rename ::sta::set_$::so::command ::sta::real_$::so::command
    proc ::sta::set_$::so::command {{port args}} [format {{if {{[port_direction $port] ni {{power ground}}}} {{ real_%s $port {{*}}$args }}}} $::so::command]
}}

dict for {{name value}} $::so::vars {{ set ::$name $value; set ::env($name) $value }}
cd $::so::root
foreach file $::so::sdc {{ uplevel #0 [list source $file] }}
cd $::so::here
foreach clock [all_clocks] {{ if {{![$clock is_virtual]}} {{ set_propagated_clock $clock }} }}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# read again, since the SDC's arrival queries keep reduced models that its loads do not reach
::so::parasitics

set_cmd_units -time ns -capacitance fF -resistance kohm
set out [open slacks.tsv w]
foreach side {{max min}} {{
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {{
        set start [sta::get_property $end startpoint]
        puts $out [join [list slack $side [$end check_role] [format %.6f [expr {{[$end slack] * 1e9}}]] \
            [sta::get_full_name [$end pin]] [expr {{$start in {{NULL {{}}}} ? "" : [sta::get_full_name $start]}}]] \t]
    }}
    puts $out [join [list worst $side [format %.6f [expr {{[sta::worst_slack_cmd $side] * 1e9}}]]] \t]
}}
puts $out end
close $out
report_checks -path_delay max -format full_clock_expanded -fields {{slew cap fanout}} -digits 4 > setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {{slew cap fanout}} -digits 4 > hold.rpt

}} message]}} {{ puts "Error: $message"; exit 1 }}
puts "SESSION FINISHED"
'''


def session_settings(path):
    found = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set ::so::(\w+) ", line)
        if match and match.group(1) in SETTINGS:
            found[match.group(1)] = line
    missing = [name for name in SETTINGS if name not in found]
    if missing:
        raise CheckError(f"{path}: no ::so::{', ::so::'.join(missing)}")
    return "\n".join(found[name] for name in SETTINGS)


def run_session(folder, settings, spef, threads, reuse):
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, "slacks.tsv")
    if reuse and os.path.exists(table) and read_text(table).endswith("end\n"):
        return table
    script = os.path.join(folder, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION.format(settings=settings, spef=spef, here=folder))
    with open(os.path.join(folder, "session.log"), "w") as log:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", script],
                                cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    text = read_text(os.path.join(folder, "session.log"))
    if status != 0 or "SESSION FINISHED" not in text:
        last = [line for line in text.splitlines() if line.startswith("Error")][-1:] or text.splitlines()[-1:]
        raise CheckError(f"timing session in {folder} failed: {' '.join(last)}")
    return table


def read_slacks(path):
    ends = {"max": {}, "min": {}}
    worst = {}
    for number, line in enumerate(open(check_readable(path)), start=1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "slack":
                side, role, slack, pin = fields[1], fields[2], float(fields[4 if len(fields) > 6 else 3]), fields[-2]
                key = (role, pin)
                if key not in ends[side] or slack < ends[side][key]:
                    ends[side][key] = slack
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
        except (IndexError, ValueError):
            raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
    if set(worst) != {"max", "min"}:
        raise CheckError(f"{path}: no worst slack for setup and hold")
    return ends, worst


def worst_ends(ends, count):
    return sorted(ends.items(), key=lambda item: (item[1], item[0]))[:count]


# report

def total_capacitance(path):
    total = 0.0
    with open(check_readable(path)) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
    return total


def main():
    parser = argparse.ArgumentParser(description="the metal fill's effect on setup and hold slack")
    parser.add_argument("folder", nargs="?", default=os.path.join(ROOT, "build/signoff/stereo_chip"),
                        help="sign-off output folder")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/stereo_chip/base/6_final.odb"))
    parser.add_argument("--gds", default=os.path.join(ROOT, "build/flow/results/ihp-sg13g2/stereo_chip/base/6_final_sealed.gds"),
                        help="the finished GDS with fill")
    parser.add_argument("--gds-finish", default=os.path.join(ROOT, "flow/scripts/gds_finish.py"))
    parser.add_argument("--tech-lef", default=None)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/fill_coupling"))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads of each timing session")
    parser.add_argument("--reuse", action="store_true", help="keep the finished extractions and sessions of an earlier run")
    arguments = parser.parse_args()
    # the timing sessions run in folders of their own
    for name in ("folder", "odb", "gds", "gds_finish", "work"):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    def in_parallel(function, jobs):
        done = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pool.submit(function, *job[1:]): job[0] for job in jobs}
            for future in concurrent.futures.as_completed(futures):
                done[futures[future]] = future.result()
        return done

    try:
        for mode in arguments.modes:
            if mode not in MODES:
                raise CheckError(f"unknown mode {mode}")
        tech_lef = arguments.tech_lef or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
        extraction = os.path.join(arguments.folder, "parasitics", f"{SLOW}.tcl")
        extraction_settings = {}
        for line in read_text(extraction).splitlines():
            match = re.match(r"set ::so::(odb|rules|cuts) ", line)
            if match:
                extraction_settings[match.group(1)] = line
        if len(extraction_settings) != 3:
            raise CheckError(f"{extraction}: no ::so::odb, ::so::rules or ::so::cuts")
        rules = re.search(r'"([^"]+)"', extraction_settings["rules"]).group(1)
        signoff_spef = {corner: os.path.join(arguments.folder, "parasitics", f"{corner}.spef") for corner in (SLOW, FAST)}
        sessions = {(mode, corner): os.path.join(arguments.folder, "timing", mode, corner)
                    for mode in arguments.modes for corner in (SLOW, FAST)}
        for path in [arguments.odb, arguments.gds, arguments.gds_finish, tech_lef, rules] + list(signoff_spef.values()) + \
                [os.path.join(folder, name) for folder in sessions.values() for name in ("sta.tcl", "sta.tsv")]:
            check_readable(path)
        settings = {key: session_settings(os.path.join(folder, "sta.tcl")) for key, folder in sessions.items()}

        # bound from the rules
        spacing, numbers = fill_layers(arguments.gds_finish)
        layers = routing_layers(tech_lef)
        tables, widths = rule_tables(rules, layers)
        per_side = {}
        say(f"fill spacing from {os.path.basename(arguments.gds_finish)}, capacitance from {os.path.basename(rules)}, "
            f"in aF per um: one side of an isolated wire, one side at the fill, added to a wire (both sides)")
        say(f"{'layer':<10} {'spacing_um':>10} {'isolated':>8} {'at_fill':>8} {'added':>8}")
        for name in layers:
            if name not in tables or name not in spacing:
                continue
            per_side[name] = added_per_side(tables[name], spacing[name])
            isolated = min(rows[-1][1] for rows in tables[name].values())
            at_fill = max(interpolate(rows, spacing[name]) for rows in tables[name].values())
            say(f"{name:<10} {spacing[name]:>10.2f} {isolated * 1e3:>8.1f} {at_fill * 1e3:>8.1f} {2 * per_side[name] * 1e3:>8.1f}")

        os.makedirs(arguments.work, exist_ok=True)
        added, length, routed, wider = net_capacitance(arguments.odb, arguments.work, per_side, widths)
        say()
        for (kind, layer), extent in sorted(length.items()):
            say(f"{kind} {layer}: {extent / 1e3:.1f} mm{' of pin outline' if kind == 'pin' else ''}")
        say(f"bound: {len(routed)} routed nets, {sum(added.values()) / 1e3:.1f} pF added, largest {max(added.values()):.1f} fF "
            f"on one net, {wider} segments wider than the rules' width")
        say(f"{len(set(added) - routed)} nets without wires are not in the extraction and get nothing")
        parasitics = {}
        for corner in (SLOW, FAST):
            parasitics[("bound", corner)] = os.path.join(arguments.work, f"bound_{corner}.spef")
            missing, spread, nets, extracted = add_to_spef(signoff_spef[corner], parasitics[("bound", corner)], added, routed)
            if missing:
                raise CheckError(f"{len(missing)} routed nets are not in the {corner} extraction, first {missing[0]}")
        say(f"{nets} nets with {extracted:.1f} pF of wire before the corner's scaling, {spread['proportional']} changed in "
            f"proportion to their node capacitances, {spread['single node']} on one node")

        # extraction with the drawn fill, and without it as a control
        fill = os.path.join(arguments.work, "fill.txt")
        counts = dump_fill(arguments.gds, numbers, fill)
        say()
        say("fill shapes in the GDS: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
        empty = os.path.join(arguments.work, "no_fill.txt")
        open(empty, "w").close()
        header = "namespace eval ::so {}\n" + "\n".join(extraction_settings[key] for key in ("odb", "rules", "cuts"))
        extracted = in_parallel(extract, [
            ("control", header, empty, os.path.join(arguments.work, "control"), arguments.reuse),
            ("fill", header, fill, os.path.join(arguments.work, "fill"), arguments.reuse)])
        control = corner_copy(extracted["control"], signoff_spef[SLOW], os.path.join(arguments.work, "control", f"{SLOW}.spef"))
        differing = same_parasitics(control, signoff_spef[SLOW])
        if differing:
            raise CheckError(f"the extraction without fill differs from the sign-off run's at line {differing}")
        for corner in (SLOW, FAST):
            parasitics[("fill", corner)] = corner_copy(extracted["fill"], signoff_spef[corner],
                                                       os.path.join(arguments.work, f"fill_{corner}.spef"))
        before = total_capacitance(extracted["control"])
        after = total_capacitance(extracted["fill"])
        say(f"extraction without fill equals the sign-off run's; the fill adds {after - before:.1f} pF to {before:.1f} pF "
            f"({100 * (after - before) / before:.1f}%) before the corner's scaling")

        jobs = []
        for (mode, corner) in sessions:
            parasitics[("base", corner)] = signoff_spef[corner]
            for kind in ("base", "bound", "fill"):
                jobs.append(((kind, mode, corner), os.path.join(arguments.work, kind, mode, corner),
                             settings[(mode, corner)], parasitics[(kind, corner)], arguments.threads, arguments.reuse))
        results = {key: read_slacks(table) for key, table in in_parallel(run_session, jobs).items()}
        signoff = {key: read_slacks(os.path.join(folder, "sta.tsv")) for key, folder in sessions.items()}
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    say()
    say("reproduction of the sign-off timing, worst slack in ns and the largest difference over all endpoints")
    for (mode, corner), (ends, worst) in sorted(signoff.items()):
        base_ends, base_worst = results[("base", mode, corner)]
        for side in ("max", "min"):
            difference = max((abs(base_ends[side].get(key, math.inf) - slack) for key, slack in ends[side].items()),
                             default=0.0)
            same = base_worst[side] == worst[side] and len(base_ends[side]) == len(ends[side]) and difference < 1e-6
            say(f"{mode:<6} {corner:<16} {side}: sign-off {worst[side]:.6f}, here {base_worst[side]:.6f}, "
                f"{len(ends[side])} endpoints, largest difference {difference:.6f}{'' if same else '  DIFFERENT'}")
            if not same:
                failures.append(f"{mode} {corner} {side}: the base session does not reproduce the sign-off slack")

    say()
    say("worst slack in ns: sign-off, with the bound, with the drawn fill (setup at the slow corner, hold at the fast corner)")
    say(f"{'mode':<6} {'check':<6} {'signoff':>8} {'bound':>8} {'fill':>8}  {'20_worst_bound':>17}  {'20_worst_fill':>17}")
    details = []
    for mode in arguments.modes:
        for side, corner, check in (("max", SLOW, "setup"), ("min", FAST, "hold")):
            ends, worst = signoff[(mode, corner)]
            chosen = worst_ends(ends[side], ENDPOINTS)
            row = f"{mode:<6} {check:<6} {worst[side]:>8.3f}"
            for kind in ("bound", "fill"):
                row += f" {results[(kind, mode, corner)][1][side]:>8.3f}"
            for kind in ("bound", "fill"):
                changes = [results[(kind, mode, corner)][0][side].get(key, math.nan) - slack for key, slack in chosen]
                row += f"  {min(changes):>+8.3f}..{max(changes):>+7.3f}"
            say(row)
            details.append((mode, corner, side, check, chosen))
            # half of the sign-off slack, or of its size where it is already negative
            loss = worst[side] - results[("fill", mode, corner)][1][side]
            if loss > abs(worst[side]) / 2:
                failures.append(f"{mode} {check}: worst slack {worst[side]:.3f} ns falls to "
                                f"{results[('fill', mode, corner)][1][side]:.3f} ns with the fill, more than half of it")

    for mode, corner, side, check, chosen in details:
        say()
        say(f"{mode} {corner} {check}: the sign-off run's {ENDPOINTS} worst endpoints")
        say(f"{'signoff':>8} {'bound':>8} {'fill':>8}  endpoint")
        for key, slack in chosen:
            bound = results[("bound", mode, corner)][0][side].get(key, math.nan)
            filled = results[("fill", mode, corner)][0][side].get(key, math.nan)
            say(f"{slack:>8.3f} {bound:>8.3f} {filled:>8.3f}  {key[1]} ({key[0]})")

    with open(os.path.join(arguments.work, "fill_coupling.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    print("PASS: no mode loses half of its worst setup or hold slack to the drawn fill")
    return 0


if __name__ == "__main__":
    sys.exit(main())
