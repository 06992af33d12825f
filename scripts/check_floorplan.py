import os
import re
import sys

import odb
import openroad

# targets of the specification and the plan; tiles in um from the sensor's centre line
START_UTILIZATION_PCT = (49.0, 51.0)
FROZEN_CORE_UM = (436.5, 145.5)
REPAIR_BUFFERS = 10000
REPAIR_BUFFER = "BUFx2_ASAP7_75t_L"
FENCE_DENSITY_MAX_PCT = 60.0
SENSOR_UM = 25.0
SENSOR_CLEARANCE_UM = 3.0
SENSOR_X_FRACTION = (0.38, 0.42)
SENSOR_Y_FRACTION = (0.48, 0.52)
SENSOR_LAYERS = ["M1", "M2", "M3", "M4"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
SUPPLY_PIN_LAYER = "M9"
PIN_RULES = [
    (r"tlb\d_.*", "west", {"M4", "M6"}),
    (r"mem_.*", "east", {"M4", "M6"}),
    (r"(apb_.*|clk|pclk|rst_n|presetn|scan_.*)", "south", {"M5", "M7"}),
]
DIRECTORY_TILES = [("guest", -140.0, -30.0, "north"), ("hypervisor", 30.0, 140.0, "south"), ("nested", 140.0, 250.0, "north")]
UPPER_SPOTS = [("guest", -140.0, -30.0, "south"), ("hypervisor", 30.0, 140.0, "north"), ("hypervisor", -30.0, 30.0, "south"),
               ("nested", 140.0, 250.0, "south")]
CHANNEL_UM = (19.5, 20.5)
CORE_CHAINS = 15
APB_CHAINS = 1
ASYNCHRONOUS_INPUTS = {"rst_n", "presetn"}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message, flush=True)
    if not condition:
        failures.append(message)


def need(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"FAIL {name} is not set")
    return value


database = need("CHECK_ODB")
stage = need("CHECK_STAGE")
netlist = need("CHECK_NETLIST")
settings_file = need("CHECK_SETTINGS")
for path in (database, netlist, settings_file):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path} is missing")
if stage not in ("floorplan", "place"):
    sys.exit(f"FAIL unknown stage {stage}")

# flow settings
settings = {}
logical = []
for number, line in enumerate(open(settings_file), 1):
    if logical and logical[-1][1].endswith("\\"):
        logical[-1] = (logical[-1][0], logical[-1][1][:-1] + " " + line.strip())
    else:
        logical.append((number, line.strip()))
for number, line in logical:
    if not line or line.startswith("#"):
        continue
    match = re.fullmatch(r"([A-Za-z_]+)\s*[:?]?=\s*(.*)", line)
    if match is None:
        sys.exit(f"FAIL {settings_file}:{number} cannot be read: {line}")
    settings[match.group(1)] = match.group(2).split()


def setting(name):
    if name not in settings:
        sys.exit(f"FAIL {settings_file} has no {name}")
    return settings[name]


check(setting("SIGNAL_MIN_LAYER")[0] in SIGNAL_LAYERS and setting("SIGNAL_MAX_LAYER") == ["M7"]
      and setting("CLOCK_MIN_LAYER")[0] in SIGNAL_LAYERS,
      f"signal routing layers {setting('SIGNAL_MIN_LAYER')[0]} to {setting('SIGNAL_MAX_LAYER')[0]} within M1 to M7")
check(set(setting("POWER_LAYERS")) <= set(POWER_LAYERS) and setting("SUPPLY_PIN_LAYER") == [SUPPLY_PIN_LAYER],
      f"power-only layers {' '.join(setting('POWER_LAYERS'))}, supply pins on {setting('SUPPLY_PIN_LAYER')[0]}")
check(setting("PIN_LAYERS_WEST") == ["M4", "M6"] and setting("PIN_LAYERS_EAST") == ["M4", "M6"]
      and setting("PIN_LAYERS_SOUTH") == ["M5", "M7"], "pin layers M4/M6 west and east, M5/M7 south")
check(setting("SENSOR_BLOCKED_LAYERS") == SENSOR_LAYERS and float(setting("SENSOR_CLEARANCE_UM")[0]) >= SENSOR_CLEARANCE_UM,
      "sensor blockage setting covers M1 to M4 with 3 um clearance")
check(setting("SCAN_CORE_CHAINS") == [str(CORE_CHAINS)] and setting("SCAN_APB_CHAINS") == [str(APB_CHAINS)],
      f"scan settings {CORE_CHAINS} core chains and {APB_CHAINS} APB chain")
check(float(setting("CORE_UTILIZATION")[0]) == 50.0, "starting utilization setting 50%")
check([float(value) for value in setting("CORE_SIZE_UM")] == list(FROZEN_CORE_UM),
      f"core size setting {' '.join(setting('CORE_SIZE_UM'))} um, the frozen outline")

# database
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None:
    sys.exit(f"FAIL {database} holds no block")
unit = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_x0, core_y0, core_x1, core_y1 = (value / unit for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
width, height = core_x1 - core_x0, core_y1 - core_y0


def microns(box):
    return box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(master):
    return master.getWidth() * master.getHeight() / unit / unit


# layer and box of each routed segment and via of a net, in um
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    previous = None
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            previous = None
        elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if operation == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            layer = decoder.getLayer().getName()
            if previous is not None and previous[0] == layer:
                shapes.append((layer, (min(previous[1], point[0]) / unit, min(previous[2], point[1]) / unit,
                                       max(previous[1], point[0]) / unit, max(previous[2], point[1]) / unit)))
            previous = (layer, point[0], point[1])
        elif operation in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA) and previous is not None:
            via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for layer in (via.getBottomLayer(), via.getTopLayer()):
                shapes.append((layer.getName(), (previous[1] / unit, previous[2] / unit,
                                                 previous[1] / unit, previous[2] / unit)))
            previous = (decoder.getLayer().getName(), previous[1], previous[2])
    return shapes


insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
masters = {master.getName(): master for lib in block.getDb().getLibs() for master in lib.getMasters()}

# starting utilization from the synthesized netlist
instance_line = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(")
netlist_area = 0.0
netlist_cells = 0
for line in open(netlist):
    match = instance_line.match(line)
    if match and match.group(1) in masters and not masters[match.group(1)].isBlock():
        netlist_area += area(masters[match.group(1)])
        netlist_cells += 1
if netlist_cells == 0:
    sys.exit(f"FAIL no cells read from {netlist}")
macro_area = sum(area(inst.getMaster()) for inst in macros)
start = 100.0 * (netlist_area + REPAIR_BUFFERS * area(masters[REPAIR_BUFFER]) + macro_area) / (width * height)
check(START_UTILIZATION_PCT[0] <= start <= START_UTILIZATION_PCT[1],
      f"starting utilization {start:.1f}% ({netlist_cells} cells, {netlist_area:.0f} um2, core {width:.1f} x {height:.1f} um)")
check(2.9 <= width / height <= 3.1, f"outline aspect {width / height:.2f}:1")
check(abs(width - FROZEN_CORE_UM[0]) < 0.1 and abs(height - FROZEN_CORE_UM[1]) < 0.1,
      f"core {width:.3f} x {height:.3f} um, the outline frozen at {FROZEN_CORE_UM[0]} x {FROZEN_CORE_UM[1]} um")
placed_area = sum(area(inst.getMaster()) for inst in insts if not inst.getMaster().isBlock()
                  and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE"))
print(f"INFO standard cells {placed_area:.0f} um2, utilization with macros {100 * (placed_area + macro_area) / (width * height):.1f}%")

# sensor keep-out
sensor_x = [core_x0 + fraction * width for fraction in SENSOR_X_FRACTION]
sensor_y = [core_y0 + fraction * height for fraction in SENSOR_Y_FRACTION]
reach = SENSOR_UM / 2 + SENSOR_CLEARANCE_UM
blocked = None
for blockage in block.getBlockages():
    box = microns(blockage.getBBox())
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if sensor_x[0] <= centre[0] <= sensor_x[1] and sensor_y[0] <= centre[1] <= sensor_y[1]:
        blocked = box
        check(box[2] - box[0] >= 2 * reach - 0.01 and box[3] - box[1] >= 2 * reach - 0.01 and not blockage.isSoft(),
              f"sensor placement blockage {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um at "
              f"({(centre[0] - core_x0) / width:.3f}, {(centre[1] - core_y0) / height:.3f}) of the core")
if blocked is None:
    check(False, "no placement blockage at the sensor's place")
else:
    for layer in SENSOR_LAYERS:
        covered = any(obstruction.getBBox().getTechLayer().getName() == layer
                      and microns(obstruction.getBBox())[0] <= blocked[0] and microns(obstruction.getBBox())[1] <= blocked[1]
                      and microns(obstruction.getBBox())[2] >= blocked[2] and microns(obstruction.getBBox())[3] >= blocked[3]
                      for obstruction in block.getObstructions())
        check(covered, f"routing blockage on {layer} over the sensor's blocked region")
    inside = [inst.getName() for inst in insts if inst.isPlaced() and overlaps(microns(inst.getBBox()), blocked)]
    check(not inside, f"no cell in the sensor's blocked region ({len(inside)} found{': ' + inside[0] if inside else ''})")
    rows = [row.getName() for row in block.getRows() if overlaps(microns(row.getBBox()), blocked)]
    check(not rows, f"no row in the sensor's blocked region ({len(rows)} found)")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in SENSOR_LAYERS and \
                        overlaps(microns(box), blocked):
                    shapes += 1
        for layer, box in wire_shapes(net):
            if layer in SENSOR_LAYERS and overlaps(box, blocked):
                shapes += 1
    check(shapes == 0, f"no M1 to M4 wire in the sensor's blocked region ({shapes} found)")

# pins by edge
die_box = microns(die)
wrong = []
unplaced = []
for bterm in block.getBTerms():
    name = bterm.getName()
    boxes = [(microns(box), box.getTechLayer().getName()) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {layer for _, layer in boxes}
        check(layers == {SUPPLY_PIN_LAYER}, f"supply {name} pins on {' '.join(sorted(layers)) or 'nothing'}")
        continue
    if not boxes:
        unplaced.append(name)
        continue
    rule = next((rule for rule in PIN_RULES if re.fullmatch(rule[0], name)), None)
    if rule is None:
        wrong.append(f"{name} has no edge")
        continue
    for box, layer in boxes:
        on_edge = {"west": abs(box[0] - die_box[0]) < 0.01, "east": abs(box[2] - die_box[2]) < 0.01,
                   "south": abs(box[1] - die_box[1]) < 0.01}[rule[1]]
        if not on_edge or layer not in rule[2]:
            wrong.append(f"{name} on {layer} at ({box[0]:.2f}, {box[1]:.2f})")
if stage == "place":
    check(all(block.findBTerm(name) is not None for name in ("VDD", "VSS")), "supply ports VDD and VSS exist")
check(not unplaced, f"every port has a pin ({len(unplaced)} without)")
check(not wrong, f"pins on their edge and layers ({len(wrong)} wrong{': ' + wrong[0] if wrong else ''})")
if block.findBTerm("clk") and block.findBTerm("pclk"):
    clock_x = microns(block.findBTerm("clk").getBBox())[0]
    apb_x = microns(block.findBTerm("pclk").getBBox())[0]
    check(abs(clock_x - (die_box[0] + die_box[2]) / 2) < 0.02 * width, f"clk at {clock_x:.1f} um, the middle of the south edge")
    check(apb_x - die_box[0] < 0.1 * width, f"pclk at {apb_x:.1f} um, the west end of the south edge")
else:
    check(False, "clk and pclk ports exist")

# macros
directory = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
upper = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
check(len(directory) == 12 and len(upper) == 3, f"{len(directory)} directory and {len(upper)} upper-level macros")
for inst in macros:
    box = microns(inst.getBBox())
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED") and core_x0 <= box[0] and box[2] <= core_x1
          and core_y0 <= box[1] and box[3] <= core_y1,
          f"{inst.getName()} fixed inside the core")
    others = [other.getName() for other in macros if other != inst and overlaps(box, microns(other.getBBox()))]
    check(not others, f"{inst.getName()} overlaps no macro")


def edge_of(box):
    if abs(box[3] - core_y1) < 0.1:
        return "north"
    if abs(box[1] - core_y0) < 0.1:
        return "south"
    return "inside"


def pin_side(inst):
    return {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}.get(inst.getOrient(), "other")


sensor_line = (blocked[0] + blocked[2]) / 2 if blocked else core_x0
for name, x_from, x_to, edge in DIRECTORY_TILES:
    members = [inst for inst in directory if x_from <= microns(inst.getBBox())[0] - sensor_line < x_to]
    check(len(members) == 4 and all(edge_of(microns(inst.getBBox())) == edge for inst in members),
          f"{name} tile: {len(members)} directory macros on its {edge} edge")
for inst in directory:
    box = microns(inst.getBBox())
    side = pin_side(inst)
    facing = None
    for other in directory:
        other_box = microns(other.getBBox())
        if other == inst or abs(other_box[1] - box[1]) > 0.1:
            continue
        gap = other_box[0] - box[2] if side == "east" else box[0] - other_box[2]
        if CHANNEL_UM[0] <= gap <= CHANNEL_UM[1] and pin_side(other) == ("west" if side == "east" else "east"):
            facing = other
    check(facing is not None, f"{inst.getName()} ({inst.getOrient()}) has its pins toward a 20 um channel and its partner")
for inst in upper:
    box = microns(inst.getBBox())
    spot = next((spot for spot in UPPER_SPOTS if spot[1] <= box[0] - sensor_line and box[2] - sensor_line <= spot[2]
                 and edge_of(box) == spot[3]), None)
    check(spot is not None, f"{inst.getName()} on a planned spot ({spot[0] + ' tile' if spot else 'none'})")


# fence
region = block.findRegion("slots_fence")
if region is None:
    check(False, "slot fence region exists")
else:
    boxes = [microns(box) for box in region.getBoundaries()]
    fence_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    members = [inst for group in region.getGroups() for inst in group.getInsts()]
    member_area = sum(area(inst.getMaster()) for inst in members)
    density = 100.0 * member_area / fence_area if fence_area else 100.0
    check(members and density < FENCE_DENSITY_MAX_PCT,
          f"slot fence {len(members)} cells at {density:.1f}% of {fence_area:.0f} um2")
    if stage == "place":
        outside = [inst.getName() for inst in members
                   if not any(box[0] <= microns(inst.getBBox())[0] and microns(inst.getBBox())[2] <= box[2]
                              and box[1] <= microns(inst.getBBox())[1] and microns(inst.getBBox())[3] <= box[3]
                              for box in boxes)]
        check(not outside, f"fence members inside the fence ({len(outside)} outside)")

# routing layers in the database
signal_high = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
               and any(layer in POWER_LAYERS for layer, _ in wire_shapes(net))]
check(not signal_high, f"no signal net on {' '.join(POWER_LAYERS)} ({len(signal_high)} found)")
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND") and net.getSWires():
        check(False, f"signal net {net.getName()} has special wiring")

# scan chains
if stage == "place":
    # loads of a net, looking through buffers and inverters
    def through_buffers(net, seen=None):
        loads = []
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster().getName()
            if master.startswith(("BUF", "INV", "HB")):
                output_term = next(t for t in term.getInst().getITerms() if t.isOutputSignal())
                if output_term.getNet() is not None:
                    loads += through_buffers(output_term.getNet())
            else:
                loads.append(term)
        return loads + [bterm for bterm in net.getBTerms()]

    def driver_source(net, depth=0):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        for term in net.getITerms():
            if term.isOutputSignal():
                inst = term.getInst()
                inputs = [t for t in inst.getITerms() if t.isInputSignal()]
                if depth < 40 and (inst.getMaster().getName().startswith(("BUF", "INV", "HB")) or
                                   inst.getMaster().getName().startswith("ICG")):
                    pin = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else inputs[0]
                    return driver_source(pin.getNet(), depth + 1) if pin.getNet() else None
                return inst.getName()
        return None

    def cone(net, depth=4):
        found = set()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                found.add(bterm.getName())
        for term in net.getITerms():
            if term.isOutputSignal():
                inst = term.getInst()
                if inst.getMaster().getName().startswith(("SDF", "DFF")):
                    found.add(inst.getName())
                elif depth > 0:
                    for pin in inst.getITerms():
                        if pin.isInputSignal() and pin.getNet() is not None:
                            found |= cone(pin.getNet(), depth - 1)
        return found

    flops = [inst for inst in insts if inst.getMaster().getName().startswith(("SDF", "DFF"))]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    check(not plain, f"every flop is a scan flop ({len(plain)} are not)")
    domain = {inst.getName(): driver_source(inst.findITerm("CLK").getNet()) for inst in flops}
    enable_bad = [inst.getName() for inst in flops if inst.findITerm("SE").getNet() is None
                  or driver_source(inst.findITerm("SE").getNet()) != "scan_en"]
    check(not enable_bad, f"every scan enable on scan_en ({len(enable_bad)} are not)")
    chained = {}
    lengths = {}
    for index in range(CORE_CHAINS + APB_CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        if bterm is None or bterm.getNet() is None:
            check(False, f"scan_in[{index}] drives a chain")
            continue
        members = []
        net = bterm.getNet()
        end = None
        while net is not None and len(members) <= len(flops):
            loads = [term for term in through_buffers(net) if isinstance(term, odb.dbITerm)
                     and term.getMTerm().getName() == "SI"]
            ports = [term.getName() for term in through_buffers(net) if isinstance(term, odb.dbBTerm)
                     and term.getName().startswith("scan_out")]
            if ports:
                end = ports[0]
            if len(loads) != 1:
                break
            inst = loads[0].getInst()
            members.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        for name in members:
            chained[name] = chained.get(name, 0) + 1
        lengths[index] = len(members)
        domains = {domain[name] for name in members}
        expected = "pclk" if index >= CORE_CHAINS else "clk"
        check(end == f"scan_out[{index}]" and domains == {expected},
              f"chain {index}: {len(members)} flops on {' '.join(sorted(d or 'none' for d in domains))}, "
              f"scan_in[{index}] to {end}")
        if members:
            last = block.findInst(members[-1])
            sources = cone(last.findITerm("D").getNet())
            first_stage = any(source in ASYNCHRONOUS_INPUTS or (source in domain and domain[source] != domain[last.getName()])
                              for source in sources)
            check(not first_stage, f"chain {index} does not end on a synchronizer's first stage ({last.getName()})")
    core_lengths = [lengths.get(index, 0) for index in range(CORE_CHAINS)]
    check(max(core_lengths) - min(core_lengths) <= 1, f"core chains from {min(core_lengths)} to {max(core_lengths)} flops")
    missing = [inst.getName() for inst in flops if chained.get(inst.getName(), 0) != 1]
    check(not missing, f"every scan flop on exactly one chain ({len(missing)} are not)")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
