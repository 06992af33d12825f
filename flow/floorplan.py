import math
import re
import sys

import odb

sys.path.insert(0, "flow")
from flow_db import fail, is_macro, load_netlist, master_area, micron, output, setting, settings_list, tcl

# a 60 um column, not 40: at 40 the slot fence above the keep-out held 48.8% cell area after placement,
# and most of the detailed route's violations (runs/route_r3.rst)
SENSOR_COLUMN_UM = 60.0
TILE_UM = 110.0

# tiles west to east as offsets from the sensor's centre line, each with the edge of its directory macros and the
# place of its upper-level macro (the hypervisor's sits under the sensor, so the slot fence gets that tile's whole
# northern band)
TILE_OFFSETS = [
    ("guest", -SENSOR_COLUMN_UM / 2 - TILE_UM, "north", "tile"),
    ("hypervisor", SENSOR_COLUMN_UM / 2, "south", "sensor column"),
    ("nested", SENSOR_COLUMN_UM / 2 + TILE_UM, "north", "tile"),
]
WEST_STRIP_MIN_UM = 30.0
EAST_STRIP_MIN_UM = 10.0
CHANNEL_UM = 20.0
HALO_UM = 2.0
RAIL_CLEARANCE_UM = 0.05
PIN_LENGTH_UM = 0.2

tech, design = load_netlist(output("1_synth.v"))
block = design.getBlock()
db_tech = block.getDb().getTech()
thread_count = setting("THREADS")
tcl(design, f"set_thread_count {thread_count}")

# outline from the synthesized cell area, the repair buffers and the macros
cell_area = sum(master_area(block, inst.getMaster()) for inst in block.getInsts() if not is_macro(inst))
macro_area = sum(master_area(block, inst.getMaster()) for inst in block.getInsts() if is_macro(inst))
buffer_master = block.getDb().findMaster(setting("REPAIR_BUFFER_CELL"))
buffer_area = setting("REPAIR_BUFFERS", int) * master_area(block, buffer_master)
core_area = (cell_area + buffer_area + macro_area) / (setting("CORE_UTILIZATION", float) / 100.0)
site = next(lib.findSite(setting("SITE")) for lib in block.getDb().getLibs() if lib.findSite(setting("SITE")))
site_width = site.getWidth() / block.getDbUnitsPerMicron()
row_height = site.getHeight() / block.getDbUnitsPerMicron()
aspect = setting("ASPECT_RATIO", float)
core_width, core_height = math.sqrt(core_area * aspect), math.sqrt(core_area / aspect)
# once the outline is frozen, it is given and no longer follows the netlist
if settings_list("CORE_SIZE_UM"):
    core_width, core_height = (float(value) for value in settings_list("CORE_SIZE_UM"))
core_width = round(core_width / site_width) * site_width
core_height = round(core_height / row_height) * row_height
margin = setting("CORE_MARGIN_UM", float)
die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
print(f"cell area {cell_area:.1f} um2, buffer allowance {buffer_area:.1f} um2, macro area {macro_area:.1f} um2")
print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")

tcl(design, f"initialize_floorplan -site {setting('SITE')} -die_area {{0 0 {die_width} {die_height}}} "
            f"-core_area {{{margin} {margin} {margin + core_width} {margin + core_height}}}")
tcl(design, f"source {setting('TRACKS_TCL')}")
core = block.getCoreArea()
core_x0 = core.xMin() / block.getDbUnitsPerMicron()
core_y0 = core.yMin() / block.getDbUnitsPerMicron()
core_x1 = core.xMax() / block.getDbUnitsPerMicron()
core_y1 = core.yMax() / block.getDbUnitsPerMicron()

# sensor centre, and the tiles around its column
sensor = setting("SENSOR_SIZE_UM", float)
clearance = setting("SENSOR_CLEARANCE_UM", float)
centre_x = core_x0 + setting("SENSOR_X_FRACTION", float) * (core_x1 - core_x0)
centre_y = core_y0 + setting("SENSOR_Y_FRACTION", float) * (core_y1 - core_y0)
reach = sensor / 2 + clearance
column = (centre_x - core_x0 - SENSOR_COLUMN_UM / 2, centre_x - core_x0 + SENSOR_COLUMN_UM / 2)
TILES = []
for name, offset, edge, upper_place in TILE_OFFSETS:
    x_from = centre_x - core_x0 + offset
    TILES.append((name, x_from, x_from + TILE_UM, edge, (x_from, x_from + TILE_UM) if upper_place == "tile" else column))
if TILES[0][1] < WEST_STRIP_MIN_UM or TILES[-1][2] > core_width - EAST_STRIP_MIN_UM:
    fail(f"tiles from {TILES[0][1]:.1f} to {TILES[-1][2]:.1f} um leave no room for the port strips in {core_width:.1f} um")

# macros by tile
patterns = dict(item.split(":") for item in settings_list("TILE_PATTERNS"))
macros = [inst for inst in block.getInsts() if is_macro(inst)]
placed = set()


def tile_macros(token, master):
    found = [inst for inst in macros
             if inst.getMaster().getName() == master and token in inst.getName().replace("\\", "")]
    return sorted(found, key=lambda inst: inst.getName())


# place_macro puts the pins on tracks, which can push a macro past the core edge: step back one M4 pitch then
def place(inst, x, y, orientation):
    core_box = block.getCoreArea()
    for attempt in range(4):
        inst.setPlacementStatus("UNPLACED")
        tcl(design, f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} "
                    f"-orientation {orientation}")
        box = inst.getBBox()
        if box.xMax() > core_box.xMax():
            x -= 0.048
        elif box.yMax() > core_box.yMax():
            y -= 0.048
        elif box.xMin() < core_box.xMin():
            x += 0.048
        elif box.yMin() < core_box.yMin():
            y += 0.048
        else:
            break
    else:
        fail(f"{inst.getName()} cannot be placed inside the core at ({x:.3f}, {y:.3f})")
    placed.add(inst.getName())


for name, x_from, x_to, edge, upper_span in TILES:
    directory = tile_macros(patterns[name], "fakeram_256x128")
    upper = tile_macros(patterns[name], "fakeram7_64x256")
    if len(directory) != 4 or len(upper) != 1:
        fail(f"tile {name}: found {len(directory)} directory and {len(upper)} upper-level macros "
             f"matching '{patterns[name]}'")
    width = directory[0].getMaster().getWidth() / block.getDbUnitsPerMicron()
    height = directory[0].getMaster().getHeight() / block.getDbUnitsPerMicron()
    pair_width = 2 * width + CHANNEL_UM
    start = core_x0 + x_from + (x_to - x_from - 2 * pair_width) / 2
    y = core_y1 - height if edge == "north" else core_y0
    for pair in range(2):
        west = start + pair * pair_width
        # pins face the channel: the west macro mirrored, the east one as drawn
        place(directory[2 * pair], west, y, "MY")
        place(directory[2 * pair + 1], west + width + CHANNEL_UM, y, "R0")
    upper_width = upper[0].getMaster().getWidth() / block.getDbUnitsPerMicron()
    upper_height = upper[0].getMaster().getHeight() / block.getDbUnitsPerMicron()
    upper_x = core_x0 + (sum(upper_span) - upper_width) / 2
    upper_y = core_y0 if edge == "north" or upper_span[1] <= x_from else core_y1 - upper_height
    # its pins face the tile's own logic
    place(upper[0], upper_x, upper_y, "MY" if upper_span[1] <= x_from else "R0")
    print(f"tile {name} from x {x_from:.2f} um: directory macros on the {edge} edge from x {start - core_x0:.2f} um, "
          f"upper-level macro at x {upper_x - core_x0:.2f} um")

unplaced = [inst.getName() for inst in macros if inst.getName() not in placed]
if unplaced:
    fail(f"macros outside every tile: {' '.join(unplaced)}")
for inst in macros:
    inst.setPlacementStatus("FIRM")

# sensor keep-out, with placement and lower-layer routing blocked around it
# the blocked band runs from row edge to row edge, inset so that the rails of the rows beside it stay whole
low = core_y0 + math.floor((centre_y - reach - RAIL_CLEARANCE_UM - core_y0) / row_height) * row_height
high = core_y0 + math.ceil((centre_y + reach + RAIL_CLEARANCE_UM - core_y0) / row_height) * row_height
blocked = [micron(block, value) for value in
           (centre_x - reach, low + RAIL_CLEARANCE_UM, centre_x + reach, high - RAIL_CLEARANCE_UM)]
blockage = odb.dbBlockage_create(block, *blocked)
for layer_name in settings_list("SENSOR_BLOCKED_LAYERS"):
    odb.dbObstruction_create(block, db_tech.findLayer(layer_name), *blocked)

# rows stop at the blocked region, so neither taps nor rails enter it
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= blocked[1] or box.yMin() >= blocked[3] or box.xMax() <= blocked[0] or box.xMin() >= blocked[2]:
        continue
    name, row_site, orient = row.getName(), row.getSite(), row.getOrient()
    pitch = row.getSpacing()
    origin_x, origin_y = row.getOrigin()
    sites = row.getSiteCount()
    west_sites = max(0, (blocked[0] - origin_x) // pitch)
    east_first = -(-(blocked[2] - origin_x) // pitch)
    odb.dbRow_destroy(row)
    if west_sites > 0:
        odb.dbRow_create(block, name + "_west", row_site, origin_x, origin_y, orient, "HORIZONTAL", west_sites, pitch)
    if east_first < sites:
        odb.dbRow_create(block, name + "_east", row_site, origin_x + east_first * pitch, origin_y, orient,
                         "HORIZONTAL", sites - east_first, pitch)

print(f"sensor keep-out centred at ({centre_x - core_x0:.2f}, {centre_y - core_y0:.2f}) um, "
      f"blocked {2 * reach:.1f} x {(blocked[3] - blocked[1]) / block.getDbUnitsPerMicron():.2f} um")

# taps
tcl(design, f"tapcell -distance {setting('TAP_DISTANCE_UM')} -tapcell_master {setting('TAP_CELL')} "
            f"-endcap_master {setting('TAP_CELL')} -halo_width_x {HALO_UM} -halo_width_y {HALO_UM}")

# fence for the walk slots, contexts and scheduler: the sensor column above the keep-out and the hypervisor
# tile's band north of its directory macros
hypervisor = next(tile for tile in TILES if tile[0] == "hypervisor")
directory_top = core_y0 + directory[0].getMaster().getHeight() / block.getDbUnitsPerMicron() + HALO_UM
blocked_top = blocked[3] / block.getDbUnitsPerMicron()
fence_boxes = [(core_x0 + TILES[0][2], max(blocked_top, directory_top), core_x0 + hypervisor[2], core_y1)]
region = odb.dbRegion_create(block, "slots_fence")
tcl(design, "[[ord::get_db_block] findRegion slots_fence] setRegionType EXCLUSIVE")
for box in fence_boxes:
    odb.dbBox_create(region, *[micron(block, value) for value in box])
group = odb.dbGroup_create(region, "slots_fence")
prefixes = []
for line in open(output("fence_instances.txt")):
    module, instance = line.split()
    prefixes.append(instance + ".")
if not prefixes:
    fail("no fenced instances listed by synthesis")
members = 0
member_area = 0.0
for inst in block.getInsts():
    if inst.getName().replace("\\", "").startswith(tuple(prefixes)):
        group.addInst(inst)
        members += 1
        member_area += master_area(block, inst.getMaster())
fence_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in fence_boxes)
print(f"fence {' '.join(prefixes)}: {members} cells, {member_area:.1f} um2 in {fence_area:.1f} um2 "
      f"({100 * member_area / fence_area:.1f}%)")

# pins: ports to the L2 TLBs west, memory port east, APB, clocks, resets and scan south
def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


ports = sorted((bterm.getName() for bterm in block.getBTerms()), key=bit_key)
remaining = set(ports)


def take(pattern):
    found = [name for name in ports if re.fullmatch(pattern, name) and name in remaining]
    remaining.difference_update(found)
    return found


# spread the pins evenly between start and end along the edge, alternating layers
def place_pins(names, layers, edge, start, end):
    step = (end - start) / len(names)
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        width = db_tech.findLayer(layer).getWidth() / block.getDbUnitsPerMicron()
        along = start + (index + 0.5) * step
        if edge == "west":
            location, size = (0.0, along), (PIN_LENGTH_UM, width)
        elif edge == "east":
            location, size = (die_width, along), (PIN_LENGTH_UM, width)
        else:
            location, size = (along, 0.0), (width, PIN_LENGTH_UM)
        tcl(design, f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                    f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary")


west_layers = settings_list("PIN_LAYERS_WEST")
band = core_height / 4
for port in range(4):
    names = take(rf"tlb{port}_req_(valid|ready)") + take(rf"tlb{port}_req_data\[\d+\]")
    names += take(rf"tlb{port}_fill_(valid|ready)") + take(rf"tlb{port}_fill_data\[\d+\]")
    top = core_y1 - port * band
    place_pins(list(reversed(names)), west_layers, "west", top - band + 1.0, top - 1.0)

east_layers = settings_list("PIN_LAYERS_EAST")
memory_request = take(r"mem_req_valid") + take(r"mem_req_data\[\d+\]") + take(r"mem_req_credit") + take(r"mem_port_ready")
memory_response = take(r"mem_rsp_valid") + take(r"mem_rsp_data\[\d+\]") + take(r"mem_rsp_tag\[\d+\]") + take(r"mem_rsp_error")
middle = (core_y0 + core_y1) / 2
place_pins(memory_response, east_layers, "east", core_y0 + 2.0, middle - 1.0)
place_pins(list(reversed(memory_request)), east_layers, "east", middle + 1.0, core_y1 - 2.0)

south_layers = settings_list("PIN_LAYERS_SOUTH")
apb_east = core_x0 + TILES[0][1]
place_pins(take("pclk") + take("presetn") + take(r"apb_.*"), south_layers, "south", core_x0 + 1.0, apb_east - 4.0)
core_chains = setting("SCAN_CORE_CHAINS", int)
stripe = (core_x1 - core_x0) / core_chains
for chain in range(core_chains):
    centre = core_x0 + (chain + 0.5) * stripe
    place_pins(take(rf"scan_in\[{chain}\]") + take(rf"scan_out\[{chain}\]"), south_layers, "south",
               centre - 3.0, centre - 1.0)
place_pins(take(r"scan_in\[15\]") + take(r"scan_out\[15\]"), south_layers, "south", apb_east - 4.0, apb_east - 2.0)
clock_x = (core_x0 + core_x1) / 2
place_pins(take("scan_en") + take("clk") + take("rst_n"), south_layers, "south", clock_x - 1.5, clock_x + 1.5)
if remaining:
    fail(f"ports without a place: {' '.join(sorted(remaining))}")

odb.write_db(block.getDb(), output("2_floorplan.odb.tmp"))
print("floorplan written")
