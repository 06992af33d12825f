#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
COMPARED_CORNER = "slow"
MODES = ("func", "shift")
PLAN_EDGES = ("west", "east", "south")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


def stop(message):
    fail(message)
    print(f"views_check: FAIL, {len(failures)} problems")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name)
    if not value:
        stop(f"setting {name} is missing from the environment")
    return value


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
        return None


def run_tool(command, script, work, name):
    """Start one tool session on a generated script, with its log beside the script."""
    path = work / f"{name}.tcl"
    path.write_text(script)
    log = work / f"{name}.log"
    with open(log, "w") as output:
        process = subprocess.Popen(command + [str(path)], stdout=output, stderr=subprocess.STDOUT, cwd=work)
    return process, log


def finish_tool(process, log, name):
    """The session's printed records, or None when it did not finish."""
    process.wait()
    text = log.read_text(errors="replace")
    if process.returncode != 0 or "\nEND\n" not in text:
        lines = [line for line in text.splitlines() if line.strip()]
        fail(f"{name} session did not finish (exit {process.returncode}): {lines[-1] if lines else 'no output'}")
        return None
    for line in text.splitlines():
        if re.search(r"warning.*not found", line, re.IGNORECASE):
            fail(f"{name}: a constraint matches nothing: {line.strip()}")
    return [line.split() for line in text.splitlines()]


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        covered = 0.0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (x1 - x0)
    return area


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def open_boxes(area, boxes):
    """The parts of the area that no box covers, as rectangles in slabs across x."""
    xs = sorted({area[0], area[2]} | {min(max(x, area[0]), area[2]) for box in boxes for x in (box[0], box[2])})
    pieces = []
    for x0, x1 in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= x0 and box[2] >= x1)
        y = area[1]
        for y0, y1 in spans:
            if y0 > y:
                pieces.append((x0, y, x1, min(y0, area[3])))
            y = max(y, y1)
            if y >= area[3]:
                break
        if y < area[3]:
            pieces.append((x0, y, x1, area[3]))
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# liberty

def liberty_groups(text, where):
    """The file as nested groups: (kind, arguments, attributes, children)."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]|\\', text)
    position = 0

    def parse_group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            if token == "\\":
                position += 1
                continue
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                values = [value.strip('"') for value in tokens[position + 1:end] if value != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(parse_group(name, values))
                else:
                    attributes.setdefault(name, values)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                fail(f"{where}: cannot parse near '{name} {tokens[position]}'")
                return (kind, arguments, attributes, children)
        fail(f"{where}: group {kind} is not closed")
        return (kind, arguments, attributes, children)

    if len(tokens) < 3 or tokens[0] != "library" or tokens[1] != "(":
        fail(f"{where}: not a Liberty library")
        return None
    end = tokens.index(")")
    position = end + 2
    return parse_group("library", tokens[2:end])


def liberty_timing(path):
    """Setup constraints and clock-to-output tables of the cell pmh, by pin."""
    where = path.name
    library = liberty_groups(path.read_text(), where)
    if library is None:
        return None
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == ["pmh"]]
    if len(cells) != 1:
        fail(f"{where}: {len(cells)} cells named pmh")
        return None
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(member for member in child[3] if member[0] == "pin")
    timing = {"setup": {}, "output": {}}
    for pin in pins:
        name = pin[1][0]
        for group in pin[3]:
            if group[0] != "timing":
                continue
            kind = group[2].get("timing_type", "")
            related = group[2].get("related_pin", "")
            if kind == "setup_rising":
                for table in group[3]:
                    if table[0] in ("rise_constraint", "fall_constraint"):
                        values = table[2].get("values", [])
                        edge = table[0].split("_")[0]
                        if len(values) != 1:
                            fail(f"{where}: {name} setup from {related} has {len(values)} values, not one")
                            continue
                        value = number(values[0], f"{where}: {name} setup {edge} from {related}")
                        if value is not None:
                            timing["setup"].setdefault(name, {}).setdefault(related, {})[edge] = value
            elif kind == "rising_edge":
                for table in group[3]:
                    if table[0] in ("cell_rise", "cell_fall"):
                        edge = table[0].split("_")[1]
                        index = table[2].get("index_1", [])
                        values = table[2].get("values", [])
                        loads = [number(item, f"{where}: {name} {table[0]} load")
                                 for item in ",".join(index).split(",")]
                        delays = [number(item, f"{where}: {name} {table[0]} from {related}")
                                  for item in ",".join(values).split(",")]
                        if None in loads or None in delays:
                            continue
                        if len(loads) != len(delays) or len(loads) < 2:
                            fail(f"{where}: {name} {table[0]} has {len(loads)} loads and {len(delays)} delays")
                            continue
                        timing["output"].setdefault(name, {}).setdefault(related, {})[edge] = (loads, delays)
    return timing


def interpolate(table, load):
    loads, delays = table
    for i in range(len(loads) - 1):
        if load <= loads[i + 1] or i == len(loads) - 2:
            share = (load - loads[i]) / (loads[i + 1] - loads[i])
            return delays[i] + share * (delays[i + 1] - delays[i])


# tool sessions

OPENROAD_SCRIPT = """
read_lef {tech_lef}
read_lef {cell_lef}
foreach layer [[ord::get_db_tech] getLayers] {{
  if {{[$layer getType] eq "ROUTING"}} {{
    puts "LAYER [$layer getName] [$layer getRoutingLevel] [$layer getPitch]"
  }}
}}
foreach lib [[ord::get_db] getLibs] {{
  set site [$lib findSite {site}]
  if {{$site ne "NULL"}} {{
    puts "SITE [$site getHeight]"
  }}
}}
read_lef {views}/pmh.lef
set master [[ord::get_db] findMaster pmh]
if {{$master eq "NULL"}} {{
  puts "MISSING master"
}} else {{
  puts "MASTER [$master getType] [$master getWidth] [$master getHeight] [[ord::get_db_tech] getDbUnitsPerMicron]"
  foreach mterm [$master getMTerms] {{
    foreach mpin [$mterm getMPins] {{
      foreach box [$mpin getGeometry] {{
        puts "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }}
    }}
  }}
  foreach box [$master getObstructions] {{
    puts "OBS [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }}
}}
foreach corner {{{corners}}} {{
  read_liberty {views}/pmh_$corner.lib
  set cell [get_lib_cells -quiet pmh_$corner/pmh]
  if {{$cell eq ""}} {{
    puts "MISSING cell $corner"
    continue
  }}
  set ports [$cell liberty_port_iterator]
  while {{[$ports has_next]}} {{
    set port [$ports next]
    set members [list $port]
    if {{[$port has_members]}} {{
      set members {{}}
      set bits [$port member_iterator]
      while {{[$bits has_next]}} {{
        lappend members [$bits next]
      }}
      $bits finish
    }}
    foreach member $members {{
      puts "PORT $corner [get_name $member] [get_property $member direction] [get_property $member is_clock]"
    }}
  }}
  $ports finish
  foreach arcs [$cell timing_arc_sets] {{
    set from [$arcs from]
    puts "ARC $corner [string map {{" " _}} [$arcs role]] [expr {{$from eq "NULL" ? "-" : [get_name $from]}}] [get_name [$arcs to]]"
  }}
}}
puts END
"""

STA_LOAD = """
suppress_msg 1111 1140 1212
define_corners {corners}
foreach corner {{{corners}}} variable {{{variables}}} {{
  foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {{
    read_liberty -corner $corner $lib
  }}
}}
read_verilog {views}/pmh.v
link_design pmh
puts "NETLIST [llength [get_cells *]] [llength [get_ports *]]"

# with -name, read_spef left the clock nets out of delay calculation (latency fell by 200 ps), so each file
# is read under its corner alone
foreach corner {{{corners}}} {{
  read_spef -corner $corner {views}/pmh_$corner.spef
}}
report_parasitic_annotation -report_unannotated > unannotated_{mode}.txt
set file [open unannotated_{mode}.txt]
set unannotated 0
set loaded 0
foreach line [split [read $file] \\n] {{
  set name [string trim $line]
  if {{$name eq "" || [string match "Found *" $name]}} {{
    continue
  }}
  incr unannotated
  set pin [get_pins -quiet $name]
  if {{$pin eq "" && [get_ports -quiet $name] ne ""}} {{
    set pin [sta::get_port_pin [get_ports $name]]
  }}
  if {{$pin eq ""}} {{
    puts "UNFOUND $name"
    continue
  }}
  set net [$pin net]
  if {{$net ne "NULL" && [llength [sta::net_load_pins $net]]}} {{
    incr loaded
    puts "UNANNOTATED $name"
  }}
}}
close $file
puts "SPEF $unannotated $loaded"

set ::clock_tree_built 1
read_sdc {views}/pmh_{mode}.sdc
foreach corner {{{corners}}} {{
  set scene [sta::find_scene $corner]
  set line "SLACK {mode} $corner"
  foreach side {{max min}} {{
    append line " [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]"
  }}
  puts $line
}}
"""

STA_COMPARE = """
foreach end [find_timing_paths -from [all_registers -clock_pins] -to [all_outputs] -path_delay max -scenes {corner} -group_path_count 100000 -endpoint_path_count 2 -unique_edges_to_endpoint] {{
  set path [$end path]
  set clock [get_clocks [lindex [$path tag] 3]]
  set port [get_ports [get_full_name [$end pin]]]
  set load [sta::capacitance_sta_ui [expr {{[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}}]]
  set edge [expr {{[$end end_transition] eq "^" ? "rise" : "fall"}}]
  puts "OUTPUT [get_full_name $port] $edge [get_name $clock] [get_full_name [lindex [$clock sources] 0]] [expr {{[sta::time_sta_ui [$path arrival]] - [sta::time_sta_ui [$clock time rise]]}}] $load [$end is_path_delay]"
}}

# an APB input's worst path can be its feed-through to apb_prdata, which Liberty gives as a combinational
# arc; with the outputs left out, the required time at an input comes from its registers alone
set_false_path -to [all_outputs]
sta::find_requireds
set file [open compared_inputs.txt]
set representatives {{}}
foreach {{group port}} [read $file] {{
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set line "REQUIRED $port"
  set worst ""
  foreach rf {{rise fall}} {{
    set required ""
    set paths [$vertex path_iterator $rf max]
    while {{[$paths has_next]}} {{
      set path [$paths next]
      if {{[lindex [$path tag] 1] eq "{corner}"}} {{
        set time [sta::time_sta_ui [$path required]]
        if {{$required eq "" || $time < $required}} {{
          set required $time
        }}
      }}
    }}
    $paths finish
    if {{$required eq ""}} {{
      set required none
    }} elseif {{$worst eq "" || $required < $worst}} {{
      set worst $required
    }}
    append line " $required"
  }}
  puts $line
  if {{$worst ne "" && (![dict exists $representatives $group] || $worst < [lindex [dict get $representatives $group] 1])}} {{
    dict set representatives $group [list $port $worst]
  }}
}}
close $file

# one path end for each group's worst port gives the capture edge less uncertainty, and shows an exception
dict for {{group entry}} $representatives {{
  set port [lindex $entry 0]
  set worst ""
  foreach end [find_timing_paths -from [get_ports $port] -path_delay max -scenes {corner} -group_path_count 1 -endpoint_path_count 1] {{
    if {{$worst eq "" || [$end slack] < [$worst slack]}} {{
      set worst $end
    }}
  }}
  if {{$worst eq ""}} {{
    puts "REPRESENTATIVE $group $port none"
    continue
  }}
  if {{[$worst is_path_delay]}} {{
    puts "REPRESENTATIVE $group $port exception"
    continue
  }}
  set clock [$worst target_clk]
  set edge [expr {{[sta::time_sta_ui [$worst data_required_time]] + [sta::time_sta_ui [$worst margin]] - [sta::time_sta_ui [$worst target_clk_delay]]}}]
  puts "REPRESENTATIVE $group $port [get_name $clock] [get_full_name [lindex [$clock sources] 0]] $edge"
}}
"""


def main():
    parser = argparse.ArgumentParser(description="Read back the hand-off views and compare the slow model with flat timing.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--report", help="default: VIEWS/compare.rpt")
    arguments = parser.parse_args()
    views = pathlib.Path(arguments.views).resolve()
    report_path = pathlib.Path(arguments.report) if arguments.report else views / "compare.rpt"
    work = views / "check"
    work.mkdir(parents=True, exist_ok=True)

    expected = ["pmh.gds", "pmh.lef", "pmh.v"] + [f"pmh_{mode}.sdc" for mode in MODES]
    expected += [f"pmh_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    missing = [name for name in expected if not (views / name).is_file()]
    if missing:
        stop(f"missing views in {views}: {' '.join(missing)}")

    tech_lef = setting("TECH_LEF")
    plan_layers = {edge: setting(f"PIN_LAYERS_{edge.upper()}").split() for edge in PLAN_EDGES}
    supply_layer = setting("SUPPLY_PIN_LAYER")
    keep_out_layers = setting("SENSOR_BLOCKED_LAYERS").split()
    sensor = {name: number(setting(name), name) for name in ("CORE_MARGIN_UM", "SENSOR_SIZE_UM", "SENSOR_CLEARANCE_UM",
                                                            "SENSOR_X_FRACTION", "SENSOR_Y_FRACTION")}
    if None in sensor.values():
        stop("the sensor settings are not numbers")
    for name in ("SLOW_LIBS", "TYPICAL_LIBS", "FAST_LIBS", "MACRO_LIBS"):
        setting(name)
    openroad = os.environ.get("OPENROAD", "openroad").split()
    sta = os.environ.get("STA", "sta").split()
    clock_ports = set(re.findall(r"create_clock .*\[get_ports (\w+)\]", (views / "pmh_func.sdc").read_text()))
    if not clock_ports:
        stop("pmh_func.sdc creates no clock on a port")
    lines = []

    # liberty figures first: the flat session needs the list of inputs with setup arcs
    timing = liberty_timing(views / f"pmh_{COMPARED_CORNER}.lib")
    compared_inputs = []
    if timing:
        for port in sorted(timing["setup"]):
            compared_inputs += [group_name(port), port]
    (work / "compared_inputs.txt").write_text(" ".join(f"{{{item}}}" for item in compared_inputs) + "\n")

    # layout
    try:
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(str(views / "pmh.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != ["pmh"]:
            fail(f"pmh.gds: top cells {tops}, not pmh alone")
            gds_box = None
        else:
            top = layout.cell("pmh")
            gds_box = top.dbbox()
            lines.append(f"pmh.gds       klayout: top cell pmh, {gds_box.width():.3f} x {gds_box.height():.3f} um, "
                         f"{top.child_instances()} instances, {layout.layers()} layers")
    except Exception as error:
        fail(f"pmh.gds: cannot read it with klayout: {error}")
        gds_box = None

    variables = {"slow": "SLOW_LIBS", "typical": "TYPICAL_LIBS", "fast": "FAST_LIBS"}
    script = OPENROAD_SCRIPT.format(tech_lef=tech_lef, cell_lef=setting("SC_LEFS").split()[0], site=setting("SITE"),
                                    views=views, corners=" ".join(CORNERS))
    records = {"openroad": finish_tool(*run_tool(openroad + ["-no_init", "-no_splash", "-exit", "-threads", "1"],
                                                 script, work, "openroad"), "openroad")}

    # abstract and liberty in openroad
    records_openroad = records["openroad"] or []
    master = [record for record in records_openroad if record and record[0] == "MASTER"]
    pins = {}
    obstructions = {}
    if not master:
        fail("pmh.lef: openroad finds no macro pmh")
    else:
        kind, width, height, micron = master[0][1], int(master[0][2]), int(master[0][3]), int(master[0][4])
        if kind != "BLOCK":
            fail(f"pmh.lef: pmh is CLASS {kind}, not BLOCK")
        if gds_box is not None and max(abs(gds_box.width() * micron - width),
                                       abs(gds_box.height() * micron - height)) > 1:
            fail(f"pmh.lef: size {width / micron} x {height / micron} um differs from the GDS's")
        for record in records_openroad:
            if record and record[0] == "PIN":
                name, signal, direction, layer = record[1:5]
                box = tuple(int(value) for value in record[5:9])
                pin = pins.setdefault(name, {"signal": signal, "direction": direction, "boxes": []})
                pin["boxes"].append((layer, box))
            elif record and record[0] == "OBS":
                obstructions.setdefault(record[1], []).append(tuple(int(value) for value in record[2:6]))

        edge_counts = {edge: 0 for edge in PLAN_EDGES}
        for name, pin in sorted(pins.items()):
            if pin["signal"] in ("POWER", "GROUND"):
                continue
            for layer, (x0, y0, x1, y1) in pin["boxes"]:
                edges = [edge for edge, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                                    ("north", y1 == height)) if touches]
                if len(edges) != 1:
                    fail(f"pmh.lef: pin {name} touches {len(edges)} die edges")
                    continue
                edge = edges[0]
                if edge not in plan_layers:
                    fail(f"pmh.lef: pin {name} is on the {edge} edge, which has no pins in the plan")
                elif layer not in plan_layers[edge]:
                    fail(f"pmh.lef: pin {name} on the {edge} edge is on {layer}, not {' or '.join(plan_layers[edge])}")
                else:
                    edge_counts[edge] += 1
                for obstruction in obstructions.get(layer, []):
                    if overlaps(obstruction, (x0, y0, x1, y1)):
                        fail(f"pmh.lef: pin {name} is covered by an obstruction on {layer}")
                        break
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = pins.get(supply)
            if not pin or pin["signal"] != use or {layer for layer, box in pin["boxes"]} != {supply_layer}:
                fail(f"pmh.lef: no {use} pin {supply} on {supply_layer} alone")

        # the sensor keep-out with its clearance, where the floorplan puts it; the floorplan rounds the blocked
        # region out to whole rows, so the opening may reach past it by less than a row on each side
        layers = {record[1]: (int(record[2]), int(record[3])) for record in records_openroad
                  if len(record) == 4 and record[0] == "LAYER"}
        rows = [int(record[1]) for record in records_openroad if len(record) == 2 and record[0] == "SITE"]
        if supply_layer not in layers or not rows:
            fail(f"openroad gives no routing layer {supply_layer} or no site height")
        margin = sensor["CORE_MARGIN_UM"] * micron
        reach = (sensor["SENSOR_SIZE_UM"] / 2 + sensor["SENSOR_CLEARANCE_UM"]) * micron
        centre = (margin + sensor["SENSOR_X_FRACTION"] * (width - 2 * margin),
                  margin + sensor["SENSOR_Y_FRACTION"] * (height - 2 * margin))
        keep_out = tuple(round(value) for value in (centre[0] - reach, centre[1] - reach, centre[0] + reach,
                                                     centre[1] + reach))
        row = rows[0] if rows else 0
        die = (0, 0, width, height)
        openings = []
        for layer, (level, pitch) in sorted(layers.items(), key=lambda item: item[1][0]):
            if supply_layer not in layers or level > layers[supply_layer][0]:
                continue
            covered = obstructions.get(layer, [])
            windows = [(max(0, x0 - pitch), max(0, y0 - pitch), min(width, x1 + pitch), min(height, y1 + pitch))
                       for pin in pins.values() for pin_layer, (x0, y0, x1, y1) in pin["boxes"] if pin_layer == layer]
            pieces = open_boxes(die, covered)
            inside = [piece for piece in pieces if overlaps(piece, keep_out)]
            allowed = list(windows)
            if layer in keep_out_layers:
                if not inside:
                    fail(f"pmh.lef: the sensor keep-out is obstructed on {layer}")
                    continue
                opening = (min(piece[0] for piece in inside), min(piece[1] for piece in inside),
                           max(piece[2] for piece in inside), max(piece[3] for piece in inside))
                reaches = (keep_out[0] - opening[0], keep_out[1] - opening[1], opening[2] - keep_out[2],
                           opening[3] - keep_out[3])
                if sum(box_area(piece) for piece in inside) != box_area(opening) or min(reaches) < -1 \
                        or max(reaches) >= row:
                    fail(f"pmh.lef: the opening on {layer} over the sensor keep-out is "
                         + " ".join(f"{value / micron:.3f}" for value in opening) + ", not one rectangle from "
                         + " ".join(f"{value / micron:.3f}" for value in keep_out) + " rounded out to whole rows")
                openings.append((layer, opening))
                allowed.append(opening)
            else:
                # a supply strap that crosses the keep-out keeps its pin window there
                left_open = union_area(covered + windows + [keep_out]) - union_area(covered + windows)
                if left_open > 0:
                    fail(f"pmh.lef: {layer} is open over {left_open / micron ** 2:.2f} um2 of the sensor keep-out "
                         f"outside the pin windows")
            left_open = box_area(die) - union_area(covered + allowed)
            if left_open > 0:
                fail(f"pmh.lef: {layer} is open over {left_open / micron ** 2:.2f} um2 outside the pin windows"
                     + (" and the sensor keep-out" if layer in keep_out_layers else ""))
        signal_pins = sum(edge_counts.values())
        lines.append(f"pmh.lef       openroad: {signal_pins} signal pins on the plan's edges and layers ("
                     + ", ".join(f"{edge} {edge_counts[edge]} on {' '.join(plan_layers[edge])}" for edge in PLAN_EDGES)
                     + f"), VDD and VSS on {supply_layer}, M1-{supply_layer} blocked except a track around each pin")
        for layer, opening in openings:
            lines.append(f"pmh.lef       openroad: {layer} open over the sensor keep-out, "
                         f"{(opening[2] - opening[0]) / micron:.3f} x {(opening[3] - opening[1]) / micron:.3f} um "
                         f"from ({opening[0] / micron:.3f}, {opening[1] / micron:.3f})")

    lef_signals = {name: pin["direction"] for name, pin in pins.items() if pin["signal"] not in ("POWER", "GROUND")}
    arc_sets = {}
    for corner in CORNERS:
        if ["MISSING", "cell", corner] in records_openroad:
            fail(f"pmh_{corner}.lib: openroad finds no cell pmh in library pmh_{corner}")
            continue
        ports = {record[2]: (record[3], record[4]) for record in records_openroad
                 if len(record) == 5 and record[0] == "PORT" and record[1] == corner}
        arcs = [tuple(record[2:5]) for record in records_openroad if len(record) == 5 and record[0] == "ARC"
                and record[1] == corner]
        if not ports:
            if records["openroad"] is not None:
                fail(f"pmh_{corner}.lib: cell pmh has no ports")
            continue
        for name, direction in sorted(lef_signals.items()):
            if name not in ports:
                fail(f"pmh_{corner}.lib: no port {name}, which the abstract has")
            elif ports[name][0] != direction.lower():
                fail(f"pmh_{corner}.lib: {name} is {ports[name][0]}, {direction.lower()} in the abstract")
        extra = sorted(set(ports) - set(pins))
        if extra:
            fail(f"pmh_{corner}.lib: ports {' '.join(extra[:5])} are not in the abstract")
        for clock in sorted(clock_ports):
            if ports.get(clock, ("", "0"))[1] != "1":
                fail(f"pmh_{corner}.lib: {clock} is not a clock port")
        roles = {}
        for role, source, target in arcs:
            roles[role] = roles.get(role, 0) + 1
        for role in ("setup", "hold", "Reg_Clk_to_Q"):
            if not roles.get(role):
                fail(f"pmh_{corner}.lib: no {role} arcs")
        arc_sets[corner] = set(arcs)
        lines.append(f"pmh_{corner}.lib " + " " * (7 - len(corner)) + f"openroad: cell pmh, {len(ports)} ports, "
                     f"{len(arcs)} arcs (" + ", ".join(f"{role.replace('_', ' ')} {count}"
                                                       for role, count in sorted(roles.items())) + ")")
    if len(arc_sets) == len(CORNERS) and len({frozenset(arcs) for arcs in arc_sets.values()}) != 1:
        fail("the corners' Liberty views have different arcs")

    # netlist, parasitics and constraints in sta, two sessions side by side on one thread each; flat timing
    # takes minutes, so it waits until the views above read back
    if failures:
        fail("flat timing not run, since the views above do not read back")
        records["sta func"] = records["sta shift"] = None
    else:
        sessions = {}
        script = STA_LOAD.format(corners=" ".join(CORNERS), variables=" ".join(variables[c] for c in CORNERS),
                                 views=views, mode="func")
        sessions["sta func"] = run_tool(sta + ["-no_splash", "-exit"],
                                        script + STA_COMPARE.format(corner=COMPARED_CORNER) + "puts END\n", work,
                                        "sta_func")
        script = STA_LOAD.format(corners=COMPARED_CORNER, variables=variables[COMPARED_CORNER], views=views,
                                 mode="shift")
        sessions["sta shift"] = run_tool(sta + ["-no_splash", "-exit"], script + "puts END\n", work, "sta_shift")
        for name in sessions:
            records[name] = finish_tool(*sessions[name], name)

    for mode in MODES:
        records_sta = records[f"sta {mode}"] or []
        netlist = [record for record in records_sta if record and record[0] == "NETLIST"]
        if mode == "func" and netlist:
            lines.append(f"pmh.v         sta: linked as pmh, {netlist[0][1]} instances, {netlist[0][2]} ports")
        files = "pmh_slow.spef" if mode == "shift" else ", ".join(f"pmh_{corner}.spef" for corner in CORNERS)
        for record in records_sta:
            if record and record[0] == "UNFOUND":
                fail(f"{files}: sta cannot find the unannotated driver {record[1]}")
            if record and record[0] == "UNANNOTATED":
                fail(f"{files}: driver {record[1]} has loads and no parasitics")
            if len(record) == 3 and record[0] == "SPEF" and mode == "func":
                lines.append(f"{files}  sta: each read into its corner, {record[1]} drivers without "
                             f"parasitics, none of them with loads" if record[2] == "0" else
                             f"{files}  sta: each read into its corner, {record[1]} drivers without parasitics")
        slacks = [record for record in records_sta if len(record) == 7 and record[0] == "SLACK"]
        if records[f"sta {mode}"] is not None and not slacks:
            fail(f"pmh_{mode}.sdc: sta reports no slack")
        for record in slacks:
            values = [number(value, f"pmh_{mode}.sdc slack at {record[2]}") for value in record[3:7]]
            if None not in values:
                lines.append(f"pmh_{mode}.sdc " + " " * (5 - len(mode)) + f"sta at {record[2]}: setup "
                             f"{values[0]:.1f} ps (tns {values[1]:.1f}), hold {values[2]:.1f} ps (tns {values[3]:.1f})")

    # port timing
    records_func = records["sta func"] or []
    comparison = []
    if records["sta func"] is not None:
        required = {}
        for record in records_func:
            if len(record) == 4 and record[0] == "REQUIRED":
                required[record[1]] = {edge: None if value == "none" else number(value, f"required at {record[1]}")
                                       for edge, value in zip(("rise", "fall"), record[2:4])}
        representatives = {}
        for record in records_func:
            if record and record[0] == "REPRESENTATIVE":
                if record[3] == "none":
                    representatives[record[1]] = None
                elif record[3] == "exception":
                    representatives[record[1]] = {"port": record[2], "exception": True}
                else:
                    representatives[record[1]] = {"port": record[2], "clock": record[3], "source": record[4],
                                                  "exception": False,
                                                  "edge": number(record[5], f"capture edge of {record[1]}")}
        comparison.append("inputs: setup constraint at the block's pins, in ps, Liberty against flat; the flat figure "
                          "is the capture edge less uncertainty less the required time at the port, with the edge "
                          "from the worst port of each group")
        comparison.append(f"{'group':22} {'ports':>5} {'clock':8} {'liberty':>17} {'flat':>17} {'difference':>17}  "
                          f"largest difference")
        not_compared = []
        groups = {}
        for port in timing["setup"]:
            groups.setdefault(group_name(port), []).append(port)
        for group, ports in sorted(groups.items()):
            representative = representatives.get(group)
            if representative is None:
                fail(f"input group {group}: sta gives no setup path from it, where the Liberty view constrains it")
                continue
            if representative["exception"]:
                count = f"{len(ports)} port" + ("s" if len(ports) > 1 else "")
                not_compared.append(f"{group} ({count}): the flat paths end under set_max_delay, which Liberty "
                                    "does not carry")
                continue
            if representative["edge"] is None:
                continue
            liberty, flat, differences = [], [], []
            for port in ports:
                arcs = timing["setup"][port].get(representative["source"])
                if not arcs:
                    fail(f"{port}: the Liberty view has no setup arc to {representative['source']}, against which "
                         f"flat timing checks it")
                    continue
                for edge, constraint in arcs.items():
                    time = required.get(port, {}).get(edge)
                    if time is None:
                        fail(f"{port}: sta gives no required time for a {edge} at the port")
                        continue
                    liberty.append(constraint)
                    flat.append(representative["edge"] - time)
                    differences.append((constraint - flat[-1], f"{port} {edge}"))
            if not differences:
                continue
            largest = max(differences, key=lambda item: abs(item[0]))
            comparison.append(f"{group:22} {len(ports):5d} {representative['source']:8} "
                              f"{min(liberty):8.1f}{max(liberty):9.1f} {min(flat):8.1f}{max(flat):9.1f} "
                              f"{min(d for d, name in differences):8.1f}{max(d for d, name in differences):9.1f}  "
                              f"{largest[0]:.1f} at {largest[1]}")

        outputs = {}
        for record in records_func:
            if len(record) == 8 and record[0] == "OUTPUT":
                port, edge, clock, source = record[1:5]
                arrival = number(record[5], f"arrival at {port}")
                load = number(record[6], f"load of {port}")
                if arrival is not None and load is not None:
                    outputs.setdefault(port, []).append((edge, source, arrival, load, record[7] == "1"))
        comparison.append("")
        comparison.append("outputs: clock-to-output at the port's load in the constraints, in ps, Liberty against the "
                          "flat arrival at the port")
        comparison.append(f"{'group':22} {'ports':>5} {'clock':8} {'load_ff':>7} {'liberty':>17} {'flat':>17} "
                          f"{'difference':>17}  largest difference")
        groups = {}
        for port in timing["output"]:
            groups.setdefault(group_name(port), []).append(port)
        for group, ports in sorted(groups.items()):
            liberty, flat, differences, loads, sources = [], [], [], set(), set()
            for port in ports:
                if port not in outputs:
                    fail(f"{port}: sta finds no path from a register, where the Liberty view has clock-to-output")
                    continue
                for edge, source, arrival, load, exception in outputs[port]:
                    table = timing["output"][port].get(source, {}).get(edge)
                    if table is None:
                        fail(f"{port}: the Liberty view has no {edge} clock-to-output from {source}")
                        continue
                    liberty.append(interpolate(table, load))
                    flat.append(arrival)
                    differences.append((liberty[-1] - arrival, f"{port} {edge}"))
                    loads.add(load)
                    sources.add(source)
            if not differences:
                continue
            largest = max(differences, key=lambda item: abs(item[0]))
            comparison.append(f"{group:22} {len(ports):5d} {','.join(sorted(sources)):8} "
                              f"{','.join(f'{load:g}' for load in sorted(loads)):>7} "
                              f"{min(liberty):8.1f}{max(liberty):9.1f} {min(flat):8.1f}{max(flat):9.1f} "
                              f"{min(d for d, name in differences):8.1f}{max(d for d, name in differences):9.1f}  "
                              f"{largest[0]:.1f} at {largest[1]}")
        comparison.append("")
        every = [line for line in comparison if re.match(r"\S+\s+\d+ ", line)]
        comparison.append(f"{len(every)} groups compared. Each range is the least and the greatest figure of the "
                          "group over its ports and both edges; a negative difference is where the view is "
                          "optimistic.")
        comparison.append("The views carry no OCV derate and no port driving cells, which the chip applies itself, "
                          "while flat timing has the 5% derates and the drivers of the constraints; these account for "
                          "most of each difference.")
        for item in not_compared:
            comparison.append(f"not compared: {item}")

    report = [f"pmh hand-off views in {views}", "", "read-back"] + [f"  {line}" for line in lines]
    report += ["", f"port timing at {COMPARED_CORNER}, mode func"] + [f"  {line}" for line in comparison]
    report += [""] + [f"FAIL {message}" for message in failures]
    report.append(f"views_check: {'FAIL, ' + str(len(failures)) + ' problems' if failures else 'PASS'}")
    report_path.write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
