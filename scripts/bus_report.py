import csv
import os
import re
import sys

import odb
import openroad

REPEATER_PREFIXES = ("BUF", "INV", "HB")
REGISTER_PREFIXES = ("SDF", "DFF")
REPORTED_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# a bus follows the plan when at least this share of its routed length lies in its layer band
BAND_SHARE_MIN = 0.5
failures = []


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def need(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    if not os.path.isfile(value):
        fail(f"{name} names {value}, which does not exist")
    return value


def pattern(glob):
    """A signal glob. Only * is a wildcard, since bus names hold brackets, but a bit range such as [44:9]
    matches any one index in it."""
    parts = []
    for part in re.split(r"(\*|\[\d+:\d+\])", glob):
        if part == "*":
            parts.append(".*")
        elif re.fullmatch(r"\[\d+:\d+\]", part):
            low, high = sorted(int(index) for index in part[1:-1].split(":"))
            parts.append(r"\[(?:" + "|".join(str(index) for index in range(low, high + 1)) + r")\]")
        else:
            parts.append(re.escape(part))
    return re.compile("".join(parts) + r"\Z")


def clean(name):
    return name.replace("\\", "")


def tcl(command):
    if design.evalTclString(f"catch {{{command}}} bus_result") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set bus_result')}")
    return design.evalTclString("set bus_result")


def band_layers(band):
    match = re.fullmatch(r"M(\d)(?:-M(\d))?", band)
    if not match:
        return None
    low = int(match.group(1))
    high = int(match.group(2) or low)
    return [f"M{index}" for index in range(low, high + 1)]


def downstream(net, seen):
    """The net and the nets behind every buffer and inverter that it drives."""
    if net is None or net.getName() in seen:
        return
    seen[net.getName()] = net
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and inst.getMaster().getName().startswith(REPEATER_PREFIXES):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    downstream(output.getNet(), seen)


def layer_lengths(net):
    lengths = {}
    wire = net.getWire()
    if wire is None:
        return None
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isSegment():
                layer = shape.layer.getName()
                length = max(shape.shape.getDX(), shape.shape.getDY()) / units
                lengths[layer] = lengths.get(layer, 0.0) + length
    return lengths


database = need("BUS_ODB")
spef = need("BUS_SPEF")
table = need("BUS_TABLE")

buses = []
with open(table) as handle:
    rows = list(csv.reader(handle, delimiter="\t"))
header = ["bus", "route", "bits", "length_um", "stations", "band", "signals"]
if not rows or rows[0] != header:
    fail(f"{table}: the first line must be the header {' '.join(header)}")
for number, row in enumerate(rows[1:], 2):
    if len(row) != len(header) or not row[2].isdigit() or band_layers(row[5]) is None or not row[6].split():
        fail(f"{table}:{number}: cannot parse {row}")
    buses.append(dict(zip(header, row)))
if not buses:
    fail(f"{table} lists no bus")

# the routed database with its extracted parasitics at both corners
tech = openroad.Tech()
design = openroad.Design(tech)
os.environ["FLOW_BUILD"] = os.path.dirname(database)
tcl("source flow/load.tcl")
tcl("source flow/backend.tcl")
tcl(f"load_corners {os.path.basename(database)}")
tcl("set ::clock_tree_built 1")
tcl("read_constraints flow/pmh_func.sdc")
for corner in ("slow", "fast"):
    tcl(f"read_spef -corner {corner} {spef}")
tcl("sta::worst_slack_cmd max")
block = design.getBlock()
units = block.getDbUnitsPerMicron()

nets_by_name = {clean(net.getName()): net for net in block.getNets()}
registers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(REGISTER_PREFIXES)]

rows = []
for bus in buses:
    globs = [pattern(glob) for glob in bus["signals"].split()]
    roots = {}
    for name, net in nets_by_name.items():
        if any(glob.match(name) for glob in globs):
            roots[name] = net
    for inst in registers:
        if any(glob.match(clean(inst.getName())) for glob in globs):
            for term in inst.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    roots[clean(term.getNet().getName())] = term.getNet()
    if not roots:
        failures.append(f"{bus['bus']}: no net or register matches {bus['signals']}")
        continue

    # worst slack through the driver of each net, at the slow corner
    worst = None
    for net in roots.values():
        driver = net.getFirstOutput()
        if driver is None:
            continue
        name = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
        slack = float(tcl(f"get_property [sta::find_pin {{{name}}}] slack_max"))
        worst = slack if worst is None else min(worst, slack)

    # a bit is a root's net and the nets behind its repeaters, unless that root lies behind another root
    trees = {}
    for net in roots.values():
        trees[net.getName()] = {}
        downstream(net, trees[net.getName()])
    inside = {member for name, tree in trees.items() for member in tree if member != name}
    bit_count = sum(1 for name in trees if name not in inside)
    seen = {}
    for tree in trees.values():
        seen.update(tree)

    repeaters = set()
    totals = {}
    for net in seen.values():
        for term in net.getITerms():
            if term.isInputSignal() and term.getInst().getMaster().getName().startswith(REPEATER_PREFIXES):
                repeaters.add(term.getInst().getName())
        lengths = layer_lengths(net)
        if lengths is None:
            failures.append(f"{bus['bus']}: net {net.getName()} has no routing")
            continue
        for layer, length in lengths.items():
            totals[layer] = totals.get(layer, 0.0) + length
    total = sum(totals.values())
    band = band_layers(bus["band"])
    share = sum(totals.get(layer, 0.0) for layer in band) / total if total else 0.0
    rows.append([
        bus["bus"],
        bus["bits"],
        str(bit_count),
        bus["length_um"],
        f"{total / bit_count:.0f}" if bit_count else "-",
        bus["stations"],
        bus["band"],
        f"{100 * share:.0f}",
        "-" if worst is None else f"{worst:.1f}",
        f"{len(repeaters) / bit_count:.1f}" if bit_count else "-",
    ] + [f"{100 * totals.get(layer, 0.0) / total:.0f}" if total else "-" for layer in REPORTED_LAYERS])
    if bit_count != int(bus["bits"]):
        failures.append(f"{bus['bus']}: {bit_count} bits found, {bus['bits']} planned")
    if worst is None:
        failures.append(f"{bus['bus']}: no timed driver")
    elif worst < 0:
        failures.append(f"{bus['bus']}: worst slack {worst:.1f} ps")
    if share < BAND_SHARE_MIN:
        failures.append(f"{bus['bus']}: {100 * share:.1f}% of its length in {bus['band']}, "
                        f"below {100 * BAND_SHARE_MIN:.0f}%")

# planned against routed, with the routed length and the repeaters per bit found
titles = ["bus", "bits", "bits found", "planned um", "routed um", "stations", "band", "in band %", "slack ps",
          "repeaters"] + [f"{layer} %" for layer in REPORTED_LAYERS]
widths = [max(len(row[column]) for row in [titles] + rows) for column in range(len(titles))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]))
print(rule)

for message in failures:
    print(f"FAIL {message}")
if failures:
    sys.exit(1)
print("PASS bus report")
