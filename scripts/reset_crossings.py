#!/usr/bin/env python3
# Registers that sample, through logic, a register whose asynchronous clear
# they do not share. The timer does not time clear-to-Q arcs, so each such
# path must be masked while the clear can assert, mended, or waived with a reason.
# Usage: python3 scripts/reset_crossings.py [--rtl DIR] [--netlist JSON] [--waivers FILE]
# Exit status: 0 no crossing outside the masks and waivers, 1 crossings, 2 the
# check could not run.

import argparse
import collections
import fnmatch
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = ("core_clk", "link_clk", "jtag_tck")
SYNCHRONIZER_SOURCES = ("synchronizer.sv", "reset_synchronizer.sv")

# the kit cells instanced in rtl/, as black boxes
STUBS = """
(* blackbox *)
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
endmodule

(* blackbox *)
module sg13g2_tielo (
  output logic L_LO
);
endmodule
"""

# pin roles of every storage cell type: clock, asynchronous controls, sampled inputs
STORAGE = {
    "$dff": ("CLK", (), ("D",)),
    "$dffe": ("CLK", (), ("D", "EN")),
    "$adff": ("CLK", ("ARST",), ("D",)),
    "$adffe": ("CLK", ("ARST",), ("D", "EN")),
    "$aldff": ("CLK", ("ALOAD", "AD"), ("D",)),
    "$aldffe": ("CLK", ("ALOAD", "AD"), ("D", "EN")),
    "$sdff": ("CLK", (), ("D", "SRST")),
    "$sdffe": ("CLK", (), ("D", "EN", "SRST")),
    "$sdffce": ("CLK", (), ("D", "EN", "SRST")),
    "$dffsr": ("CLK", ("SET", "CLR"), ("D",)),
    "$dffsre": ("CLK", ("SET", "CLR"), ("D", "EN")),
    "$dlatch": ("EN", (), ("D",)),
    "$adlatch": ("EN", ("ARST",), ("D",)),
    "$dlatchsr": ("EN", ("SET", "CLR"), ("D",)),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": ("A_CLK", (), (
        "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_BM", "A_BIST_EN",
        "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM")),
}
STORAGE_OUTPUTS = {"RM_IHPSG13_1P_256x32_c2_bm_bist": "A_DOUT"}
GATES = {
    "$_BUF_": lambda A: A,
    "$_NOT_": lambda A: 1 - A,
    "$_AND_": lambda A, B: A & B,
    "$_NAND_": lambda A, B: 1 - (A & B),
    "$_OR_": lambda A, B: A | B,
    "$_NOR_": lambda A, B: 1 - (A | B),
    "$_XOR_": lambda A, B: A ^ B,
    "$_XNOR_": lambda A, B: 1 - (A ^ B),
    "$_ANDNOT_": lambda A, B: A & (1 - B),
    "$_ORNOT_": lambda A, B: A | (1 - B),
    "$_MUX_": lambda A, B, S: B if S else A,
    "$_NMUX_": lambda A, B, S: 1 - (B if S else A),
    "$_AOI3_": lambda A, B, C: 1 - ((A & B) | C),
    "$_OAI3_": lambda A, B, C: 1 - ((A | B) & C),
    "$_AOI4_": lambda A, B, C, D: 1 - ((A & B) | (C & D)),
    "$_OAI4_": lambda A, B, C, D: 1 - ((A | B) & (C | D)),
}
CONSTANTS = {"sg13g2_tielo": "L_LO"}
IGNORED = {"$scopeinfo"}

# soft reset masks: net in the top, asserted value, events it covers
# A crossing launched by a covered event is masked when the receiver's cone,
# with the net held at its asserted value, no longer reaches the source.
MASKS = {
    "core_mask": (1, ("u_calibration_registers.core_reset",
                      "u_reset_bridge.pipe_reset_sync.stages",
                      "u_reset_bridge.pipe_into_link_sync.stages")),
    "link_mask": (1, ("u_calibration_registers.link_reset",
                      "u_reset_bridge.link_reset_sync.stages",
                      "u_reset_bridge.link_into_core_sync.stages")),
}


def fail(message):
    print(f"reset_crossings: FAIL, cannot run: {message}")
    sys.exit(2)


# a crash must not pass for the status of a list of crossings
def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"reset_crossings: FAIL, cannot run: {kind.__name__} {value}")
    sys.stdout.flush()
    os._exit(2)


sys.excepthook = crash


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
parser.add_argument("--top", default="stereo_core")
parser.add_argument("--netlist", help="read this yosys JSON netlist instead of elaborating")
parser.add_argument("--waivers", default=os.path.join(ROOT, "tests/cases/reset_crossings_waivers.txt"))
parser.add_argument("--work", default=os.path.join(ROOT, "build/reset_crossings"))
args = parser.parse_args()
start = time.time()
os.makedirs(args.work, exist_ok=True)

# elaboration
# The pads are kit cells that would stop the clock trace, so the core is the
# top. test_mode is tied low for functional mode, which folds the reset
# synchronizers' bypass muxes. Storage cells stay whole so that they keep
# their register names, and all other logic is mapped to single-bit gates.
# Arrays become registers rather than memories, because yosys cannot map a
# memory whose words are written on clocks of their own (the triangulator's
# stages behind their clock gates).
netlist = args.netlist
if netlist is None:
    sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
    if not sources:
        fail(f"no RTL in {args.rtl}")
    stubs = os.path.join(args.work, "kit_stubs.sv")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    netlist = os.path.join(args.work, "netlist.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = "; ".join([
        f"read_slang --no-implicit-memories --top {args.top} " + " ".join(os.path.relpath(path, ROOT) for path in sources) + f" {stubs}",
        "proc",
        f"delete -port {args.top}/test_mode",
        "connect -set test_mode 1'b0",
        "opt_expr",
        "opt_clean",
        "memory",
        "opt_clean",
        "select -set storage t:$*dff* t:$*dlatch* t:$sr",
        "techmap @storage %n",
        "techmap @storage %n",
        "techmap @storage %n",
        "setundef -undriven -zero",
        "opt_expr",
        "opt_clean",
        f"write_json {netlist}",
    ])
    log = os.path.join(args.work, "yosys.log")
    if shutil.which("yosys") is None:
        fail("yosys not found")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=ROOT,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        with open(log, errors="replace") as handle:
            errors = [line.rstrip() for line in handle if "error" in line.lower()]
        print("\n".join(errors[:10]) or result.stdout[-3000:])
        fail(f"yosys exited with {result.returncode} (log: {log})")

try:
    with open(netlist) as handle:
        design = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read {netlist}: {error}")
tops = [name for name, module in design.get("modules", {}).items()
        if int(module.get("attributes", {}).get("top", "0"), 2)]
if len(tops) != 1:
    fail(f"{netlist} has {len(tops)} top modules")
module = design["modules"][tops[0]]

# drivers of every bit
driver = {}
inputs = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            if isinstance(bit, int):
                inputs[bit] = name

storage = {}
gates = {}
fanout = collections.defaultdict(list)
tied = {}
undriven = set()
for cell_name, cell in module["cells"].items():
    kind = cell["type"]
    pins = cell["connections"]
    if kind in IGNORED:
        continue
    if kind in CONSTANTS:
        tied.update((bit, 0) for bit in pins[CONSTANTS[kind]])
        continue
    if kind in GATES:
        gates[pins["Y"][0]] = (kind, {pin: bits[0] for pin, bits in pins.items() if pin != "Y"})
        for bit in set(bits[0] for pin, bits in pins.items() if pin != "Y"):
            fanout[bit].append(pins["Y"][0])
        continue
    if kind not in STORAGE:
        fail(f"unknown cell type {kind} ({cell_name})")

    # register names from the front end's driver cells and from memory words
    name = cell_name
    if name.startswith("$driver$"):
        name = name[len("$driver$"):]
    elif name.startswith("$memory\\"):
        name = name[len("$memory\\"):].rsplit("$", 1)[0]
    elif name.startswith("$"):
        name = None
    clock, controls, sampled = STORAGE[kind]
    output = STORAGE_OUTPUTS.get(kind, "Q")
    source = cell.get("attributes", {}).get("src", "").split(":")[0]
    storage[cell_name] = {
        "cell": cell_name,
        "name": name,
        "kind": kind,
        "source": source,
        "output": pins[output],
        "clock": pins[clock],
        "controls": [bit for pin in controls for bit in pins.get(pin, [])],
        "sampled": [bit for pin in sampled for bit in pins.get(pin, [])],
    }
    for bit in pins[output]:
        driver[bit] = cell_name
if not storage:
    fail(f"{netlist} holds no register")

# registers without a name of their own (clock gate latches) take the deepest
# wire on their output
wire_names = collections.defaultdict(list)
for wire, net in module["netnames"].items():
    if not net["hide_name"]:
        for index, bit in enumerate(net["bits"]):
            wire_names[bit].append(wire if len(net["bits"]) == 1 else f"{wire}[{index}]")
for cell_name, register in storage.items():
    if register["name"] is None:
        candidates = wire_names.get(register["output"][0], [])
        if not candidates:
            fail(f"no wire name for {cell_name}")
        register["name"] = min(candidates, key=lambda wire: (-wire.count("."), len(wire)))
names = collections.Counter(register["name"] for register in storage.values())
if names.most_common(1)[0][1] > 1:
    fail(f"two registers named {names.most_common(1)[0][0]}")


# constant propagation
# A gate input is live when some value of the other free inputs lets it
# change the output. A gate without a live input is constant.
def value(bit, known):
    if bit in ("0", "1"):
        return int(bit)
    return known.get(bit)


def evaluate(out, known):
    kind, pins = gates[out]
    values = {pin: value(bit, known) for pin, bit in pins.items()}
    free = [pin for pin, level in values.items() if level is None]
    if len(free) == len(values):
        return None, [bit for bit in pins.values() if isinstance(bit, int)]
    outputs = {}
    for code in range(1 << len(free)):
        values.update((pin, (code >> index) & 1) for index, pin in enumerate(free))
        outputs[code] = GATES[kind](**values)
    live = [pins[pin] for index, pin in enumerate(free)
            if any(outputs[code] != outputs[code ^ (1 << index)] for code in outputs)]
    return (outputs[0] if not live else None), [bit for bit in live if isinstance(bit, int)]


def propagate(known, seeds):
    stack = list(seeds)
    while stack:
        bit = stack.pop()
        for out in fanout.get(bit, ()):
            if out not in known:
                level, _ = evaluate(out, known)
                if level is not None:
                    known[out] = level
                    stack.append(out)
    return known


base = propagate(dict(tied), list(tied) + ["0", "1"])


# sources of a cone: the storage cells and top-level inputs behind combinational gates
def cone(bits, known=base):
    cells = set()
    ports = set()
    seen = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        bit = stack.pop()
        if bit in seen or bit in known:
            continue
        seen.add(bit)
        if bit in driver:
            cells.add(driver[bit])
        elif bit in inputs:
            ports.add(inputs[bit])
        elif bit in gates:
            stack.extend(evaluate(bit, known)[1])
        else:
            undriven.add(bit)
    return cells, ports


# clock domains
# A clock cone must reach exactly one clock pin. Clock gate latches are the
# only storage allowed on the way.
for cell_name, register in storage.items():
    cells, ports = cone(register["clock"])
    clocks = ports & set(CLOCKS)
    others = (ports - clocks) | {storage[cell]["name"] for cell in cells if storage[cell]["kind"] != "$dlatch"}
    if len(clocks) != 1 or others:
        fail(f"clock of {register['name']} not traced to one clock input: reaches {sorted(ports | {storage[c]['name'] for c in cells})}")
    register["domain"] = clocks.pop()

# asynchronous assertion events
# An input pin is an event of its own. A register in the reset logic adds
# the change of its output, launched by its clock, and the events of its own
# clear or set.
events = {}
for cell_name, register in storage.items():
    register["reset_cells"], register["reset_ports"] = cone(register["controls"])


def event_set(cell_name, trail=()):
    if cell_name in events:
        return events[cell_name]
    if cell_name in trail:
        fail("reset loop through " + ", ".join(storage[cell]["name"] for cell in trail))
    register = storage[cell_name]
    found = {("pin", port) for port in register["reset_ports"]}
    for cell in register["reset_cells"]:
        found.add((storage[cell]["domain"], storage[cell]["name"]))
        found |= event_set(cell, trail + (cell_name,))
    events[cell_name] = frozenset(found)
    return events[cell_name]


for cell_name in storage:
    event_set(cell_name)

# crossings
# Synchronizer stages sample asynchronous signals by design and are not
# receivers.
crossings = set()
for cell_name, register in storage.items():
    if os.path.basename(register["source"]) in SYNCHRONIZER_SOURCES:
        continue
    sampled_cells, _ = cone(register["sampled"])
    for sampled in sampled_cells:
        for event in events[sampled] - events[cell_name]:
            crossings.add((register["name"], storage[sampled]["name"], event))

# undefined values are tied low in elaboration, so a bit without a driver
# means a cell that was not read
if undriven:
    bit = min(undriven)
    fail(f"{len(undriven)} bits without a driver, first {wire_names.get(bit, [bit])[0]}")

# module of every register, from its source file or else from a neighbour in
# its instance, since memory words carry no source
by_name = {register["name"]: register for register in storage.values()}
instance_module = {}
for register in storage.values():
    if register["source"]:
        instance_module[register["name"].rsplit(".", 1)[0]] = os.path.splitext(os.path.basename(register["source"]))[0]


def module_of(name):
    source = by_name[name]["source"]
    if source:
        return os.path.splitext(os.path.basename(source))[0]
    return instance_module.get(name.rsplit(".", 1)[0], "?")


# masks
# A mask that the netlist ties to its other value would pass crossings that
# nothing guards, so it stops the check. A missing mask masks nothing, and the
# check lists the crossings it would have covered, but it never passes.
held = {}
missing = []
for net, (level, covered) in MASKS.items():
    bits = module["netnames"].get(net, {}).get("bits")
    if bits is None:
        missing.append(net)
        continue
    if len(bits) != 1 or not isinstance(bits[0], int):
        fail(f"mask net {net} is not one driven bit: {bits}")
    if bits[0] not in gates and bits[0] not in driver and bits[0] not in inputs:
        fail(f"mask net {net} has no driver")
    if base.get(bits[0], level) != level:
        fail(f"mask net {net} is tied to {base[bits[0]]}")
    held[net] = propagate({**base, bits[0]: level}, [bits[0]])

masked = {}
masked_cones = {}
for crossing in crossings:
    receiver, source, event = crossing
    for net, (level, covered) in MASKS.items():
        if net in missing or event[0] == "pin" or event[1] not in covered:
            continue
        key = (receiver, net)
        if key not in masked_cones:
            masked_cones[key] = cone(by_name[receiver]["sampled"], held[net])[0]
        if by_name[source]["cell"] not in masked_cones[key]:
            masked[crossing] = net


# waivers
waivers = []
if os.path.exists(args.waivers):
    with open(args.waivers) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 3)
            if len(fields) < 4:
                fail(f"{args.waivers}:{number}: cannot parse, expected receiver, source, event and reason")
            waivers.append((fields[0], fields[1], fields[2], number))
else:
    fail(f"no waiver file at {args.waivers}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split(","))


unmasked = crossings - set(masked)
waived = set()
used = collections.Counter()
for crossing in unmasked:
    for receiver, source, event, number in waivers:
        if matches(crossing[0], receiver) and matches(crossing[1], source) and matches(crossing[2][1], event):
            waived.add(crossing)
            used[number] += 1

# report by event, then by receiver and source module
# Array words are folded into one line with their count, so that a FIFO's
# sixteen words read as one receiver. The listing keeps every crossing.
lines = ["reset groups: registers, events of their clear, one of the registers"]
groups = collections.defaultdict(list)
for register in storage.values():
    groups[events[register["cell"]]].append(register["name"])
for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
    clears = ", ".join(sorted(event[1] for event in group)) or "none"
    lines.append(f"  {len(members):5d}  {clears}  ({min(members)})")
lines.append("")


def folded(receiver, source, mark):
    return (re.sub(r"\[\d+\]", "[*]", receiver), by_name[receiver]["domain"],
            "" if events[by_name[receiver]["cell"]] else ", no reset",
            re.sub(r"\[\d+\]", "[*]", source), by_name[source]["domain"], mark)


grouped = collections.defaultdict(lambda: collections.defaultdict(collections.Counter))
for receiver, source, event in unmasked:
    line = folded(receiver, source, " waived" if (receiver, source, event) in waived else "")
    grouped[event][(module_of(receiver), module_of(source))][line] += 1
for net in MASKS:
    for (receiver, source, event), by in masked.items():
        if by == net:
            line = folded(receiver, source, f" on {event[1]}")
            grouped[("mask", net)][(module_of(receiver), module_of(source))][line] += 1
for event in sorted(grouped, key=lambda event: (event[0] == "mask", event[0] != "pin", event[1])):
    total = sum(sum(group.values()) for group in grouped[event].values())
    if event[0] == "mask":
        lines.append(f"masked by {event[1]}: {total} crossings")
    else:
        launch = "input pin" if event[0] == "pin" else f"register on {event[0]}"
        lines.append(f"event {event[1]} ({launch}): {total} crossings")
    for (receiver_module, source_module), group in sorted(grouped[event].items()):
        lines.append(f"  {receiver_module} samples {source_module}")
        for (receiver, domain, reset, source, source_domain, mark), count in sorted(group.items()):
            times = f" x{count}" if count > 1 else ""
            lines.append(f"    {receiver} ({domain}{reset}) <- {source} ({source_domain}){times}{mark}")
    lines.append("")
for receiver, source, event, number in waivers:
    lines.append(f"waiver at line {number}: {used[number]} crossings, {receiver} {source} {event}")

listing = os.path.join(args.work, "crossings.txt")
with open(listing, "w") as handle:
    for crossing in sorted(crossings, key=lambda crossing: (crossing[0], crossing[1], crossing[2][1])):
        state = f"masked {masked[crossing]}" if crossing in masked else "waived" if crossing in waived else "open"
        handle.write(f"{crossing[0]} {crossing[1]} {crossing[2][1]} {state}\n")

report = os.path.join(args.work, "report.txt")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))

failing = unmasked - waived
receivers = {crossing[0] for crossing in failing}
by_mask = collections.Counter(masked.values())
seconds = time.time() - start
print(f"reset_crossings: {len(storage)} registers, {len(crossings)} crossings, {len(masked)} masked ("
      + ", ".join(f"{net} {by_mask[net]}" for net in MASKS) + f"), {len(waived)} waived, "
      f"{len(failing)} open at {len(receivers)} receivers, {seconds:.0f} s (report: {report})")
for net in missing:
    print(f"reset_crossings: mask net {net} not in {tops[0]}, no crossing masked by it")
if failing:
    print("reset_crossings: FAIL")
    sys.exit(1)
if missing:
    fail("mask net " + ", ".join(missing) + f" not in {tops[0]}")
print("reset_crossings: PASS")
