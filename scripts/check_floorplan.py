#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# FLOORPLAN TARGETS
# Cells and SRAMs over the core at the floorplan, flops at scan-flop area. The outline was sized for
# 56% at RTL freeze and is frozen, so a later base in it rises with its netlist. The band reaches
# from a point under the freeze to 58%, and the region densities after global placement, which
# bound routability, are held on their own.
UTILIZATION_PCT = (55.0, 58.0)
ASPECT_RATIO = (1.6, 0.01)              # die width over height
REGION_DENSITY_PCT = 60.0               # each region after global placement
MACRO_HALO = 2.0                        # um of hard blockage round each SRAM
TAPPED_BAND = 14.0                      # um; a shorter band above the SRAMs must be blocked
SRAMS_PER_COLUMN = 3
TOP_LAYER = "M7"
PIN_SIDES = [
    ("stk_", "west"),
    ("fec_", "east"),
    ("reg_", "north"),
    ("scan_", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
]
LANE_PINS = {"stk_data": 28, "fec_soft": 16, "fec_bits": 2}   # bits of each lane, lane 0 first
PIN_FILES = [Path(__file__).resolve().parent.parent / "constraints" / name
             for name in ("pins_west.txt", "pins_east.txt")]
FILED_PREFIXES = ("stk_", "fec_")
EDGES = ("west", "east", "south", "north")
# The floorplan places each filed pin exactly at its position and DEF keeps 1 nm units, so a pin
# more than one unit off has been moved. The next track is 0.048 um away.
PIN_TOLERANCE = 0.001                   # um

# SCAN TARGETS
SCAN_CHAINS = 16
REGISTER_CHAIN = 15                     # the reg_clk domain alone
ASYNC_INPUTS = {"rst_n", "reg_rst_n"}


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif pin is not None and words[:2] == ["END", pin_name]:
                pin = None
            elif words[:2] == ["END", name]:
                macro = None
    return macros


def manufacturing_grid(tech_lef):
    found = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)", tech_lef.read_text(), re.M)
    return float(found.group(1)) if found else None


def routing_layers(tech_lef):
    layers = []
    current = None
    for line in tech_lef.read_text().splitlines():
        words = line.replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER" and not line.rstrip().endswith(";"):
            current = words[1]
        elif current and words[:2] == ["TYPE", "ROUTING"] and current not in layers:
            layers.append(current)
        elif current and words[:2] == ["END", current]:
            current = None
    return layers


# DEF
def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else None


def statements(body):
    for statement in body.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = path.read_text()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in found.groups())
        rows.append((x / scale, y / scale, (x + count * step) / scale))
    design["rows"] = rows

    components = {}
    body = section(text, "COMPONENTS")
    for tokens in statements(body or ""):
        status = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")), None)
        place = None
        if status is not None:
            place = (int(tokens[status + 2]) / scale, int(tokens[status + 3]) / scale, tokens[status + 5])
        components[plain(tokens[1])] = {"master": tokens[2], "place": place}
    design["components"] = components

    pins = {}
    for tokens in statements(section(text, "PINS") or ""):
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
        layer = rect = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = plain(tokens[index + 1])
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                layer = tokens[index + 1]
                numbers = [int(word) for word in tokens[index + 2:index + 10] if re.match(r"-?\d+$", word)]
                rect = numbers[:4]
            elif token in ("PLACED", "FIXED", "COVER") and layer:
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                pin["shapes"].append((layer, place_rect(rect, x, y, tokens[index + 5], scale)))
            index += 1
        pins[plain(tokens[1])] = pin
    design["pins"] = pins

    blockages = []
    for tokens in statements(section(text, "BLOCKAGES") or ""):
        if tokens[1] != "PLACEMENT" or "RECT" not in tokens:
            continue
        start = tokens.index("RECT")
        numbers = [int(word) / scale for word in tokens[start:] if re.match(r"-?\d+$", word)]
        blockages.append({"soft": "SOFT" in tokens or "PARTIAL" in tokens, "box": tuple(numbers[:4])})
    design["blockages"] = blockages

    regions = defaultdict(list)
    for tokens in statements(section(text, "REGIONS") or ""):
        numbers = [int(word) / scale for word in tokens[2:] if re.match(r"-?\d+$", word)]
        for start in range(0, len(numbers) - 3, 4):
            regions[tokens[1]].append(tuple(numbers[start:start + 4]))
    design["regions"] = dict(regions)

    special_layers = set()
    for found in re.finditer(r"(?:ROUTED|NEW) (\S+) ", section(text, "SPECIALNETS") or ""):
        special_layers.add(found.group(1))
    design["special_layers"] = special_layers

    nets = {}
    body = section(text, "NETS")
    for tokens in statements(body or ""):
        connections = []
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            connections.append((plain(tokens[index + 1]), tokens[index + 2]))
            index += 4
        nets[plain(tokens[1])] = connections
    design["nets"] = nets
    design["has_nets"] = body is not None
    return design


def place_rect(rect, x, y, orient, scale):
    x0, y0, x1, y1 = rect
    corners = []
    for dx, dy in ((x0, y0), (x1, y1)):
        corners.append({
            "N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx),
        }[orient])
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, pieces):
    # True if the pieces cover the box, by the cells of the grid that their edges make.
    xs = sorted({box[0], box[2]} | {value for piece in pieces for value in (piece[0], piece[2]) if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for piece in pieces for value in (piece[1], piece[3]) if box[1] < value < box[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 < 1e-6 or y1 - y0 < 1e-6:
                continue
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(piece[0] <= x <= piece[2] and piece[1] <= y <= piece[3] for piece in pieces):
                return False
    return True


def instance_box(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design):
    rows = design["rows"]
    box = (min(row[0] for row in rows), min(row[1] for row in rows),
           max(row[2] for row in rows), max(row[1] for row in rows) + design["row_height"])
    return tuple(round(value, 6) for value in box)


# CHECKS
class Checks:
    def __init__(self):
        self.failed = []

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def check_utilization(checks, floorplan, macros, report):
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in floorplan["components"].values():
        macro = macros[component["master"]]
        if macro["class"].startswith("CORE WELLTAP") or macro["class"].startswith("CORE SPACER"):
            continue
        area += macro["size"][0] * macro["size"][1]
    utilization = 100.0 * area / core_area
    low, high = UTILIZATION_PCT
    reported = re.search(r"^utilization_pct ([\d.]+)", report, re.M)
    ok = low <= utilization <= high
    detail = f"{utilization:.2f}% of the core ({area:.1f} of {core_area:.1f} um2), band {low} to {high}"
    if not reported:
        ok = False
        detail += "; floorplan.rpt has no utilization_pct"
    elif abs(float(reported.group(1)) - utilization) > 0.1:
        ok = False
        detail += f"; floorplan.rpt says {reported.group(1)}%"
    checks.result("utilization", ok, detail)


def check_outline(checks, design):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    target, tolerance = ASPECT_RATIO
    checks.result("outline", abs(ratio - target) <= tolerance,
                  f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, ratio {ratio:.4f}, target {target} +/- {tolerance}")


def check_density(checks, place_report, lanes):
    block = re.search(r"^# region density after global placement.*?\n(.*?)(?=^#|\Z)", place_report, re.S | re.M)
    if not block:
        checks.result("density", False, "place.rpt has no region density after global placement")
        return
    densities = {}
    for line in block.group(1).splitlines():
        words = line.split()
        if words[:1] == ["density"] and len(words) == 5:
            densities[words[1]] = float(words[4])
    expected = {f"lane{lane}" for lane in range(lanes)} | {"tracker"}
    missing = sorted(expected - set(densities))
    over = {name: value for name, value in densities.items() if value > REGION_DENSITY_PCT}
    worst = max(densities, key=densities.get) if densities else None
    detail = f"worst {worst} {densities.get(worst, 0):.1f}% of {len(densities)} regions, limit {REGION_DENSITY_PCT}%"
    if over:
        detail += "; over: " + ", ".join(f"{name} {value:.1f}%" for name, value in sorted(over.items()))
    if missing:
        detail += "; missing: " + ", ".join(missing)
    checks.result("density", bool(densities) and not over and not missing, detail)


def check_macros(checks, design, macros, floorplan_report, grid):
    core = core_box(design)
    srams = {name: component for name, component in design["components"].items()
             if macros[component["master"]]["class"].startswith("BLOCK")}
    if not srams:
        checks.result("macros", False, "no macro in the DEF")
        return
    boxes = {name: instance_box(component, macros) for name, component in srams.items()}
    hard = [blockage["box"] for blockage in design["blockages"] if not blockage["soft"]]
    faults = []

    # LEGALITY
    step = round(grid * design["scale"]) if grid else 0
    if step < 1:
        faults.append("no manufacturing grid in the technology LEF")
    for name, box in sorted(boxes.items()):
        x, y, _ = srams[name]["place"]
        if step >= 1 and (round(x * design["scale"]) % step or round(y * design["scale"]) % step):
            faults.append(f"{name} off the manufacturing grid")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"{name} outside the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append(f"{first} overlaps {second}")
    checks.result("macro legality", not faults, f"{len(srams)} SRAMs on the {grid} um grid, inside the core, apart"
                  if not faults else "; ".join(faults[:10]))

    # KEEP-OUTS
    faults = []
    halos = {}
    for name, box in boxes.items():
        halo = (max(box[0] - MACRO_HALO, core[0]), max(box[1] - MACRO_HALO, core[1]),
                min(box[2] + MACRO_HALO, core[2]), min(box[3] + MACRO_HALO, core[3]))
        halos[name] = halo
        if not covered(halo, [piece for piece in hard if overlaps(piece, halo)]):
            faults.append(f"halo of {name} not blocked")
    intruders = 0
    for name, component in design["components"].items():
        if name in srams or component["place"] is None:
            continue
        box = instance_box(component, macros)
        for sram, halo in halos.items():
            if overlaps(box, halo):
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{name} in the halo of {sram}")
    if intruders > 5:
        faults.append(f"{intruders} cells in halos")
    checks.result("macro keep-outs", not faults, f"{MACRO_HALO} um round each SRAM blocked and empty"
                  if not faults else "; ".join(faults[:10]))

    # BLOCKED BAND
    stack_top = max(box[3] for box in boxes.values())
    band = core[3] - stack_top
    span = (min(halo[0] for halo in halos.values()), stack_top, max(halo[2] for halo in halos.values()), core[3])
    reported = re.search(r"^band above SRAMs ([\d.]+) um, (blocked|open)", floorplan_report, re.M)
    faults = []
    if not reported:
        faults.append("floorplan.rpt has no band line")
    elif abs(float(reported.group(1)) - band) > 0.01 or (reported.group(2) == "blocked") != (band < TAPPED_BAND):
        faults.append(f"floorplan.rpt says {reported.group(1)} um, {reported.group(2)}")
    if band < TAPPED_BAND and band > 0:
        if not covered(span, [piece for piece in hard if overlaps(piece, span)]):
            faults.append("band not under a hard blockage")
        height = design["row_height"]
        for row in design["rows"]:
            if overlaps((row[0], row[1], row[2], row[1] + height), span):
                faults.append(f"row at y {row[1]:.3f} runs into the band")
                break
    state = "blocked" if band < TAPPED_BAND else "open"
    checks.result("blocked band", not faults, f"{band:.3f} um above the SRAMs, {state} (limit {TAPPED_BAND} um)"
                  if not faults else "; ".join(faults))

    # ORIENTATION
    # Columns pair off from the west. The west column of a pair has its pins on its east side and
    # the east column on its west side, so both face the channel between them.
    columns = defaultdict(list)
    for name, box in boxes.items():
        columns[round(box[0], 3)].append(name)
    order = sorted(columns)
    faults = []
    if len(order) % 2:
        faults.append(f"{len(order)} columns, not pairs")
    for x in order:
        if len(columns[x]) != SRAMS_PER_COLUMN:
            faults.append(f"column at x {x} holds {len(columns[x])} SRAMs, not {SRAMS_PER_COLUMN}")
    for index, x in enumerate(order):
        facing = "east" if index % 2 == 0 else "west"
        for name in columns[x]:
            side = pin_side(srams[name], macros)
            if side != facing:
                faults.append(f"{name} ({srams[name]['place'][2]}) has its pins on the {side}, not the {facing}")
    for index in range(0, len(order) - 1, 2):
        west = max(boxes[name][2] for name in columns[order[index]])
        east = min(boxes[name][0] for name in columns[order[index + 1]])
        if east <= west:
            faults.append(f"no channel between the columns at x {order[index]} and {order[index + 1]}")
    checks.result("macro orientation", not faults,
                  f"{len(order)} columns of {SRAMS_PER_COLUMN} in {len(order) // 2} mirrored pairs facing their channels"
                  if not faults else "; ".join(faults[:10]))


def pin_side(component, macros):
    macro = macros[component["master"]]
    width = macro["size"][0]
    centres = [(rect[0] + rect[2]) / 2 for pin in macro["pins"].values()
               if pin["use"] in ("SIGNAL", "CLOCK") for rect in pin["rects"]]
    orient = component["place"][2]
    if orient not in ("N", "S", "FN", "FS"):
        return f"turned ({orient})"
    west = sum(centres) / len(centres) < width / 2
    if orient in ("FN", "S"):
        west = not west
    return "west" if west else "east"


def check_pins(checks, design, lanes):
    x0, y0, x1, y1 = design["die"]
    faults = []
    edges = defaultdict(list)
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            faults.append(f"{name} not placed")
            continue
        box = pin["shapes"][0][1]
        sides = [side for side, touches in (("west", box[0] <= x0), ("east", box[2] >= x1),
                                            ("south", box[1] <= y0), ("north", box[3] >= y1)) if touches]
        rule = next((side for prefix, side in PIN_SIDES if name == prefix or name.startswith(prefix)), None)
        if rule is None:
            faults.append(f"{name} has no side rule")
        elif sides != [rule]:
            faults.append(f"{name} on the {' and '.join(sides) or 'inside'}, not the {rule}")
        bus = re.match(r"(\w+)\[(\d+)\]$", name)
        if bus and bus.group(1) in LANE_PINS:
            along = (box[1] + box[3]) / 2
            edges[rule].append((along, int(bus.group(2)) // LANE_PINS[bus.group(1)], name))
    checks.result("pin sides", not faults, "stk_ west, fec_ east, reg_ north, clk, rst_n and scan_ south"
                  if not faults else "; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))

    faults = []
    for edge in ("west", "east"):
        found = sorted(edges[edge])
        seen = sorted({lane for _, lane, _ in found})
        if seen != list(range(lanes)):
            faults.append(f"{edge} edge has lanes {seen[:3]}..{seen[-3:]} for {lanes} lanes" if seen
                          else f"no lane pins on the {edge} edge")
        for (_, lane, name), (_, next_lane, next_name) in zip(found, found[1:]):
            if next_lane < lane:
                faults.append(f"{next_name} (lane {next_lane}) north of {name} (lane {lane})")
    checks.result("lane order", not faults, f"{lanes} lanes from south to north on the west and east edges"
                  if not faults else "; ".join(faults[:10]))


def read_pin_files(paths):
    filed = []
    faults = []
    for path in paths:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                name, edge, layer, position = words
                filed.append({"file": path.name, "line": number, "name": name, "edge": edge,
                              "layer": layer, "position": float(position)})
            except ValueError:
                faults.append(f"{path.name} line {number} is not a pin, edge, layer and position: {line.strip()}")
                continue
            if edge not in EDGES:
                faults.append(f"{path.name} line {number}: edge {edge}")
    return filed, faults


def check_pin_files(checks, design, filed):
    x0, y0, x1, y1 = design["die"]
    faults = []
    placed = {}
    for entry in filed:
        name = entry["name"]
        where = f"{entry['file']} line {entry['line']}"
        pin = design["pins"].get(name)
        if name in placed:
            faults.append(f"{name} filed twice ({where})")
            continue
        if pin is None or not pin["shapes"]:
            faults.append(f"{name} of {where} is not placed in the DEF")
            continue
        layer, box = pin["shapes"][0]
        sides = [side for side, touches in (("west", box[0] <= x0), ("east", box[2] >= x1),
                                            ("south", box[1] <= y0), ("north", box[3] >= y1)) if touches]
        along = (box[1] + box[3]) / 2 if entry["edge"] in ("west", "east") else (box[0] + box[2]) / 2
        placed[name] = along
        if sides != [entry["edge"]]:
            faults.append(f"{name} on the {' and '.join(sides) or 'inside'}, filed on the {entry['edge']}")
        if layer != entry["layer"] or len(pin["shapes"]) != 1:
            faults.append(f"{name} on {', '.join(shape[0] for shape in pin['shapes'])}, filed on {entry['layer']}")
        if abs(along - entry["position"]) > PIN_TOLERANCE:
            faults.append(f"{name} at {along:.3f} um, filed at {entry['position']:.3f} um")
    unfiled = sorted(name for name, pin in design["pins"].items()
                     if name.startswith(FILED_PREFIXES) and name not in placed and pin["use"] not in ("POWER", "GROUND"))
    if unfiled:
        faults.append(f"{len(unfiled)} pins in no pin file, such as {unfiled[0]}")

    # ORDER
    # Along each edge from the die's lower-left corner the placed pins follow their file's lines.
    sequences = defaultdict(list)
    for entry in filed:
        if entry["name"] in placed:
            sequences[(entry["file"], entry["edge"])].append(entry["name"])
    for (path, edge), names in sorted(sequences.items()):
        for first, second in zip(names, names[1:]):
            if placed[second] <= placed[first]:
                faults.append(f"{second} at {placed[second]:.3f} um before {first} at {placed[first]:.3f} um "
                              f"on the {edge} edge, against the order of {path}")
    files = ", ".join(sorted({entry["file"] for entry in filed}))
    checks.result("pin files", bool(filed) and not faults,
                  f"{len(placed)} pins of {files} on their edges and layers, within {PIN_TOLERANCE} um and in order"
                  if filed and not faults else "; ".join(faults[:10] or ["no pin in the pin files"])
                  + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))


def check_layers(checks, design, tech_lef):
    layers = routing_layers(tech_lef)
    faults = []
    if not layers:
        faults.append(f"{tech_lef} has no routing layer")
    elif layers[-1] != TOP_LAYER:
        faults.append(f"top routing layer {layers[-1]}")
    if TOP_LAYER in layers:
        above = set(layers[layers.index(TOP_LAYER) + 1:]) | {"M8", "M9"}
        for name, pin in design["pins"].items():
            for layer, _ in pin["shapes"]:
                if layer in above or layer not in layers:
                    faults.append(f"pin {name} on {layer}")
        for layer in sorted(design["special_layers"]):
            if layer in above:
                faults.append(f"supply wires on {layer}")
    checks.result("routing layers", not faults, f"routing layers {layers[0]} to {layers[-1]}, no pin above {TOP_LAYER}"
                  if not faults else "; ".join(faults[:10]))


# SCAN CHAINS
def check_scan(checks, design, macros, spread=1):
    components = design["components"]
    port_direction = {name: pin["direction"] for name, pin in design["pins"].items()}
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if port_direction.get(pin) == "INPUT":
                    driver[net] = ("port", pin)
                else:
                    loads[net].append(("port", pin))
                continue
            macro = macros[components[instance]["master"]]
            if macro["pins"][pin]["direction"] == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def signal_pins(instance, direction):
        macro = macros[components[instance]["master"]]
        return [name for name, pin in macro["pins"].items()
                if pin["direction"] == direction and pin["use"] in ("SIGNAL", "CLOCK")]

    def is_repeater(instance):
        return len(signal_pins(instance, "INPUT")) == 1 and len(signal_pins(instance, "OUTPUT")) == 1

    def clock_input(instance):
        macro = macros[components[instance]["master"]]
        return next((name for name, pin in macro["pins"].items()
                     if pin["direction"] == "INPUT" and pin["use"] == "CLOCK"), None)

    scan_flops = {name for name, component in components.items()
                  if {"SI", "SE"} <= set(macros[component["master"]]["pins"]) and clock_input(name)}

    def source(net, through_gates):
        for _ in range(64):
            if net not in driver:
                return None
            instance, pin = driver[net]
            if instance == "port":
                return ("port", pin)
            if through_gates and clock_input(instance) and instance not in scan_flops:
                net = pins_of[instance].get(clock_input(instance))
            elif is_repeater(instance):
                net = pins_of[instance].get(signal_pins(instance, "INPUT")[0])
            else:
                return (instance, pin)
        return None

    domain = {}
    for flop in scan_flops:
        found = source(pins_of[flop].get(clock_input(flop)), True)
        domain[flop] = found[1] if found and found[0] == "port" else None

    def first_stage(flop):
        if ".first_stage" in flop:
            return True
        found = source(pins_of[flop].get("D"), False)
        if not found:
            return False
        if found[0] == "port":
            return found[1] in ASYNC_INPUTS
        return found[0] in scan_flops and domain.get(found[0]) != domain[flop]

    def next_ends(net):
        ends = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                if instance == "port":
                    ends.append(("port", pin))
                elif pin == "SI" and instance in scan_flops:
                    ends.append((instance, pin))
                elif is_repeater(instance):
                    output = pins_of[instance].get(signal_pins(instance, "OUTPUT")[0])
                    if output:
                        pending.append(output)
        return [end for end in ends if end[0] != "port" or end[1].startswith("scan_out")]

    faults = []
    chains = {}
    for chain in range(SCAN_CHAINS):
        start = f"scan_in[{chain}]"
        net = design["pins"].get(start, {}).get("net")
        if net is None:
            faults.append(f"no net on {start}")
            continue
        flops = []
        while True:
            ends = next_ends(net)
            if len(ends) != 1:
                faults.append(f"chain {chain} splits or stops after {flops[-1] if flops else start} ({len(ends)} ends)")
                break
            instance, pin = ends[0]
            if instance == "port":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {pin}")
                break
            if instance in flops:
                faults.append(f"chain {chain} loops at {instance}")
                break
            flops.append(instance)
            net = pins_of[instance].get(signal_pins(instance, "OUTPUT")[0])
        chains[chain] = flops

    stitched = [flop for flops in chains.values() for flop in flops]
    if len(stitched) != len(set(stitched)):
        faults.append("a flop stands in two chains")
    # Unused spare flops stay off the chains with SE and SI tied low (specification, section Spare cells)
    def unused_spare(flop):
        found = source(pins_of[flop].get("SE"), False)
        return (flop.startswith("spare_") and found is not None and found[0] != "port"
                and components[found[0]]["master"].startswith("TIELO"))
    spares = {flop for flop in scan_flops if unused_spare(flop)}
    left = scan_flops - set(stitched) - spares
    if left:
        faults.append(f"{len(left)} scan flops in no chain, such as {sorted(left)[0]}")
    core_lengths = [len(flops) for chain, flops in chains.items() if chain != REGISTER_CHAIN]
    if core_lengths and max(core_lengths) - min(core_lengths) > spread:
        faults.append(f"chains 0 to {SCAN_CHAINS - 1} apart from {REGISTER_CHAIN} hold {min(core_lengths)} "
                      f"to {max(core_lengths)} flops")
    register_flops = {flop for flop in scan_flops if domain[flop] == "reg_clk"}
    for chain, flops in chains.items():
        clocks = {domain[flop] for flop in flops}
        if chain == REGISTER_CHAIN and (clocks != {"reg_clk"} or set(flops) != register_flops):
            faults.append(f"chain {chain} holds {sorted(map(str, clocks))} and {len(flops)} of "
                          f"{len(register_flops)} reg_clk flops")
        if chain != REGISTER_CHAIN and clocks != {"clk"}:
            faults.append(f"chain {chain} holds flops of {sorted(map(str, clocks))}")
        if flops and first_stage(flops[-1]):
            faults.append(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")
    detail = (f"{len(chains)} chains, {min(core_lengths)} to {max(core_lengths)} clk flops, "
              f"{len(chains.get(REGISTER_CHAIN, []))} reg_clk flops in chain {REGISTER_CHAIN}, no end on a first stage, "
              f"{len(spares)} unused spare flops off the chains"
              if not faults else "; ".join(faults[:10]))
    checks.result("scan chains", not faults, detail)


def main():
    parser = argparse.ArgumentParser(description="Holds a placed build to the floorplan and scan targets.")
    parser.add_argument("build", help="build folder with floorplan.def, placed.def, floorplan.rpt and place.rpt")
    parser.add_argument("--def", dest="def_file", help="placed DEF to check; default BUILD/placed.def")
    parser.add_argument("--chain-spread", type=int, default=1,
                        help="most flops by which two clk chains may differ; an ECO's spare flops may widen it")
    parser.add_argument("--platform", help="platform folder with the LEFs; default BUILD/platform")
    parser.add_argument("--pins", action="append", type=Path,
                        help="pin file of the west or east edge, once a file; default constraints/pins_west.txt "
                        "and constraints/pins_east.txt")
    args = parser.parse_args()

    build = Path(args.build)
    platform = Path(args.platform) if args.platform else build / "platform"
    placed = Path(args.def_file) if args.def_file else build / "placed.def"
    pin_files = args.pins or PIN_FILES
    inputs = [placed, build / "floorplan.def", build / "floorplan.rpt", build / "place.rpt", platform / "tech.lef",
              *pin_files]
    lefs = sorted(path for path in platform.glob("*.lef") if path.name != "tech.lef")
    missing = [str(path) for path in inputs if not path.is_file()]
    if not lefs:
        missing.append(f"{platform}/*.lef")
    if missing:
        print("FAIL inputs: missing " + ", ".join(missing))
        return 1

    macros = read_lef(lefs)
    design = read_def(placed)
    floorplan = read_def(build / "floorplan.def")
    unknown = sorted({component["master"] for component in list(design["components"].values())
                      + list(floorplan["components"].values()) if component["master"] not in macros})
    if unknown:
        print("FAIL inputs: masters without a LEF: " + ", ".join(unknown[:5]))
        return 1
    row_height = min(macro["size"][1] for macro in macros.values() if macro["class"].startswith("CORE"))
    for layout in (design, floorplan):
        layout["row_height"] = row_height
        if not layout["rows"] or not layout["components"]:
            print(f"FAIL inputs: {layout['path']} has no rows or no components")
            return 1
    if not design["has_nets"]:
        print(f"FAIL inputs: {placed} has no NETS")
        return 1
    floorplan_report = (build / "floorplan.rpt").read_text()
    place_report = (build / "place.rpt").read_text()

    lanes = 1 + max((int(found.group(1)) for name in design["components"]
                     for found in [re.match(r"g_lane\[(\d+)\]\.", name)] if found), default=-1)
    checks = Checks()
    if lanes == 0:
        checks.result("lanes", False, "no g_lane[k] cells")
    else:
        print(f"lanes {lanes}, from the g_lane[k] cells")
    check_utilization(checks, floorplan, macros, floorplan_report)
    check_outline(checks, design)
    check_density(checks, place_report, lanes)
    check_macros(checks, design, macros, floorplan_report, manufacturing_grid(platform / "tech.lef"))
    check_pins(checks, design, lanes)
    filed, faults = read_pin_files(pin_files)
    if faults:
        checks.result("pin files", False, "; ".join(faults[:10]))
    else:
        check_pin_files(checks, design, filed)
    check_scan(checks, design, macros, args.chain_spread)
    check_layers(checks, design, platform / "tech.lef")
    if checks.failed:
        print(f"floorplan check failed: {', '.join(checks.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
