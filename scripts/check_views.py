#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

from check_floorplan import PIN_FILES, PIN_TOLERANCE, read_pin_files, routing_layers

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "santolina_svr"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
TOP_LAYER = "M7"
SRAM_MASTER = "fakeram7_256x32"
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SIZE_TOLERANCE = 0.0005                 # um, half a database unit

# PORT BUDGETS
# The model counts each budget from the mean clock arrival that it notes, and its tables are read
# at zero slew on clk and the data pins (the views are timed without port drivers) and at the
# SDC's load on fec_*. Sign-off counts the input budget from the late arrival of the register
# nearest the mean and the output budget from its early arrival less the reconvergence credit,
# and drives the ports with BUFx2 and BUFx4 (29 ps of slew at clk). On the try1 layout, timed with
# the whole functional SDC, the model's slack stood 28.1 ps above the block's on stk_* and 7.6 ps
# on fec_* at SS, about 12 and 6 ps at FF. So the model must meet each budget with 30 ps to spare
# for sign-off's to hold.
BUDGET_MARGIN = 30.0                    # ps

# CORNER ORDER
# Each corner's view is written in a session of its own, because with both corners loaded the fast
# view takes the slow corner's clock-to-output, which hides hold misses at the level above. Every
# clock-to-output arc of the fast view must therefore lie below the same arc of the slow view, early
# and late, at the same table point. Setup and hold on stk_* need not: they count the clock's
# insertion delay against the data path, and on 1.2 the slow view's setup stands further below zero.
# Those only have to be there, in both views.

# SIGN-OFF CORRELATION
# The hand-off SPEF is held to sign-off's own extraction of the same layout, and the worst setup of
# clk that the slow view session reads to sign-off's setup WNS of the functional mode at SS. Each
# views folder is of one speed grade, so its clk period must also be the one sign-off ran at.
SPEF_TOLERANCE_PCT = 3.0
CLOCK_SETUP_LIMIT = 5.0                 # ps
PERIOD_TOLERANCE = 0.001                # ps
SIGNOFF_DEFAULT = ROOT / "build" / "signoff" / f"{DESIGN}_1600"


# FILES
def view_files(build, views):
    files = {"netlist": build / "final.v", "def": build / "final.def", "gds": build / "final.gds",
             "tech": build / "platform" / "tech.lef", "lef": views / f"{DESIGN}.lef",
             "view netlist": views / f"{DESIGN}.v", "func sdc": ROOT / "constraints" / "func.sdc"}
    for corner in CORNERS:
        files[f"{corner} lib"] = views / f"{DESIGN}_{corner}.lib"
        files[f"{corner} spef"] = views / f"{DESIGN}_{corner}.spef"
    for mode in MODES:
        files[f"{mode} view sdc"] = views / f"{DESIGN}_{mode}.sdc"
    return files


class Unparsed(Exception):
    pass


# NETLIST
def read_verilog_ports(path):
    header = []
    declarations = {}
    with path.open() as netlist:
        text = ""
        for line in netlist:
            text += line
            if ");" in line:
                break
        found = re.match(rf"\s*module\s+{DESIGN}\s*\((.*?)\)\s*;", text, re.S)
        if not found:
            raise Unparsed(f"{path}: no header of module {DESIGN}")
        header = [name.strip() for name in found.group(1).split(",")]
        for line in netlist:
            if not line.strip():
                continue
            found = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;\s*$", line)
            if not found:
                break
            direction, msb, lsb, name = found.groups()
            bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1) if msb else None
            declarations[name] = (direction, tuple(bits) if bits else None)
    missing = [name for name in header if name not in declarations]
    if missing or not header:
        raise Unparsed(f"{path}: ports without a declaration: {', '.join(missing[:5]) or 'all'}")
    return {name: declarations[name] for name in header}


# LEF
LEF_KEYWORDS = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "END"},
    "macro": {"FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS", "PROPERTY", "END"},
    "pin": {"DIRECTION", "USE", "SHAPE", "PORT", "END"},
    "shapes": {"LAYER", "RECT", "POLYGON", "CLASS", "END"},
}


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": [], "name": None}
    level = "top"
    pin = layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        allowed = LEF_KEYWORDS[level]
        if keyword not in allowed and not (level == "pin" and keyword.startswith("ANTENNA")):
            raise Unparsed(f"{path} line {number}: {line.strip()}")
        try:
            if level == "top":
                if keyword == "MACRO":
                    if macro["name"]:
                        raise Unparsed(f"{path} line {number}: a second macro")
                    macro["name"] = words[1]
                    level = "macro"
            elif level == "macro":
                if keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                    level = "pin"
                elif keyword == "OBS":
                    level, layer = "shapes", None
                    pin = None
                elif keyword == "END":
                    level = "top"
            elif level == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1].lower()
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    level, layer = "shapes", None
                elif keyword == "END":
                    level = "macro"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[1:] if word != "MASK"]
                box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                shape = (layer, box)
                (pin["shapes"] if pin is not None else macro["obstructions"]).append(shape)
            elif keyword == "END":
                level = "pin" if pin is not None else "macro"
        except (IndexError, ValueError):
            raise Unparsed(f"{path} line {number}: {line.strip()}") from None
    if macro["name"] != DESIGN or macro["size"] is None:
        raise Unparsed(f"{path}: no macro {DESIGN} with a SIZE")
    return macro


def bus_ports(names_and_directions):
    ports = {}
    for name, direction in names_and_directions:
        found = re.match(r"(.+)\[(\d+)\]$", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        direction_seen, bits = ports.setdefault(base, (direction, []))
        if direction_seen != direction:
            ports[base] = (f"{direction_seen} and {direction}", bits)
        if bit is not None:
            bits.append(bit)
    return {base: (direction, tuple(sorted(bits)) if bits else None) for base, (direction, bits) in ports.items()}


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = [(found.group(0), found.start()) for found in TOKEN.finditer(text)]

    def fault(index, what):
        offset = tokens[index][1] if index < len(tokens) else len(text)
        return Unparsed(f"{path} line {text.count(chr(10), 0, offset) + 1}: {what}")

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def block(index, closing):
        group = {"attributes": {}, "complex": {}, "groups": []}
        while index < len(tokens):
            token = tokens[index][0]
            if token == "}" and closing:
                return group, index + 1
            if token in "(){}:;," or token.startswith('"'):
                raise fault(index, f"unexpected {token}")
            name = token
            index += 1
            if index >= len(tokens):
                break
            if tokens[index][0] == ":":
                end = index + 1
                while end < len(tokens) and tokens[end][0] not in (";", "}"):
                    end += 1
                if end >= len(tokens) or tokens[end][0] != ";" or end == index + 1:
                    raise fault(index, f"attribute {name} without a value and ;")
                group["attributes"][name] = " ".join(value(token) for token, _ in tokens[index + 1:end])
                index = end + 1
            elif tokens[index][0] == "(":
                end = index + 1
                while end < len(tokens) and tokens[end][0] not in (")", "(", "{", "}", ";"):
                    end += 1
                if end >= len(tokens) or tokens[end][0] != ")":
                    raise fault(index, f"{name}( not closed")
                arguments = [value(token) for token, _ in tokens[index + 1:end] if token != ","]
                index = end + 1
                following = tokens[index][0] if index < len(tokens) else ""
                if following == "{":
                    child, index = block(index + 1, True)
                    child["type"], child["arguments"] = name, arguments
                    group["groups"].append(child)
                elif following == ";":
                    group["complex"].setdefault(name, []).append(arguments)
                    index += 1
                else:
                    raise fault(index, f"{name}(...) followed by {following or 'the end'}")
            else:
                raise fault(index, f"{name} followed by {tokens[index][0]}")
        if closing:
            raise fault(index, "a group is not closed")
        return group, index

    top, _ = block(0, False)
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if len(libraries) != 1 or top["attributes"] or top["complex"] or len(top["groups"]) != 1:
        raise Unparsed(f"{path}: not one library group")
    return libraries[0]


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def liberty_ports(library, cell):
    types = {}
    for bus_type in children(library, "type"):
        attributes = bus_type["attributes"]
        low, high = sorted((int(attributes["bit_from"]), int(attributes["bit_to"])))
        if int(attributes["bit_width"]) != high - low + 1:
            raise Unparsed(f"type {bus_type['arguments'][0]}: bit_width against bit_from and bit_to")
        types[bus_type["arguments"][0]] = tuple(range(low, high + 1))
    ports = {}
    pins = {}
    faults = []
    for pin in children(cell, "pin"):
        ports[pin["arguments"][0]] = (pin["attributes"].get("direction"), None)
        pins[pin["arguments"][0]] = pin
    for bus in children(cell, "bus"):
        name = bus["arguments"][0]
        bits = types.get(bus["attributes"].get("bus_type"))
        if bits is None:
            raise Unparsed(f"bus {name} has no known bus_type")
        members = []
        for pin in children(bus, "pin"):
            found = re.match(rf"{re.escape(name)}\[(\d+)\]$", pin["arguments"][0])
            if not found:
                raise Unparsed(f"bus {name} holds pin {pin['arguments'][0]}")
            members.append(int(found.group(1)))
            pins[pin["arguments"][0]] = pin
        if tuple(sorted(members)) != bits:
            faults.append(f"bus {name} holds {len(members)} pins for its type of {len(bits)} bits")
        ports[name] = (bus["attributes"].get("direction"), tuple(sorted(members)))
    return ports, pins, faults


def table_value(library, table, point):
    templates = {template["arguments"][0]: template for template in children(library, "lu_table_template")}
    rows = [[float(word) for word in row.split(",")] for row in table["complex"]["values"][0]]
    if table["arguments"][0] == "scalar":
        return rows[0][0]
    template = templates[table["arguments"][0]]
    axes = []
    for axis in (1, 2):
        variable = template["attributes"].get(f"variable_{axis}")
        if variable is None:
            break
        index = (table["complex"].get(f"index_{axis}") or template["complex"][f"index_{axis}"])[0][0]
        axes.append(([float(word) for word in index.split(",")], point[variable]))
    if len(axes) == 1:
        rows = [[value] for value in rows[0]]
        axes.append(([0.0], 0.0))

    def bracket(index, wanted):
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, sum(1 for value in index if value <= wanted) - 1))
        return low, low + 1, (wanted - index[low]) / (index[low + 1] - index[low])

    first_low, first_high, first_share = bracket(*axes[0])
    second_low, second_high, second_share = bracket(*axes[1])
    low = rows[first_low][second_low] + second_share * (rows[first_low][second_high] - rows[first_low][second_low])
    high = rows[first_high][second_low] + second_share * (rows[first_high][second_high] - rows[first_high][second_low])
    return low + first_share * (high - low)


def arcs(pin, timing_type, related="clk"):
    return [timing for timing in children(pin, "timing")
            if timing["attributes"].get("timing_type") == timing_type
            and timing["attributes"].get("related_pin") == related]


# SDC BUDGETS
# The source SDC takes its period from the environment, so the period is read from the view's
# SDC, where it is written out as a number.
def clock_period(path):
    found = re.search(r"^create_clock\s+-name\s+clk\s+-period\s+([\d.]+)\s", path.read_text(), re.M)
    if not found:
        raise Unparsed(f"{path}: no create_clock -name clk -period line with a number")
    return float(found.group(1))


def read_budgets(path, view_sdc):
    text = path.read_text()
    patterns = {
        "uncertainty": r"^set_clock_uncertainty\s+-setup\s+([\d.]+)\s+\[get_clocks\s+\{[^}]*\bclk\b",
        "input": r"^set_input_delay\s+\{\*\}\$core_clock\s+-max\s+([\d.]+)\s+\[get_ports\s+stk_\*\]",
        "output": r"^set_output_delay\s+\{\*\}\$core_clock\s+-max\s+([\d.]+)\s+\[get_ports\s+fec_\*\]",
        "load": r"^set_load\s+([\d.]+)\s+\[get_ports\s+fec_\*\]",
        "late derate": r"^set_timing_derate\s+-late\s+-cell_delay\s+-net_delay\s+([\d.]+)\s*$",
        "mean": r"^set\s+core_clock\s+\[at_mean_arrival\s+clk\]()",
    }
    budgets = {}
    for name, pattern in patterns.items():
        found = re.search(pattern, text, re.M)
        if not found:
            raise Unparsed(f"{path}: no {name} line of the form /{pattern}/")
        if found.group(1):
            budgets[name] = float(found.group(1))
    budgets["period"] = clock_period(view_sdc)
    return budgets


# SIGN-OFF CORRELATION
def spef_total_capacitance(path):
    scale = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}
    unit = None
    total = 0.0
    nets = 0
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in scale:
                    raise Unparsed(f"{path}: unparsed {line.strip()}")
                unit = float(words[1]) * scale[words[2].upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                try:
                    total += float(words[2])
                except (IndexError, ValueError):
                    raise Unparsed(f"{path}: unparsed {line.strip()}") from None
                nets += 1
    if unit is None or not nets:
        raise Unparsed(f"{path}: no *C_UNIT or no *D_NET")
    return total * unit, nets


def views_clock_setup(path):
    found = re.search(r"^clk_setup_slack_ps (-?[\d.]+)$", path.read_text(), re.M)
    if not found:
        raise Unparsed(f"{path}: no clk_setup_slack_ps line")
    return float(found.group(1))


def views_session_period(path):
    found = re.search(r"^period_ps clk ([\d.]+)$", path.read_text(), re.M)
    if not found:
        raise Unparsed(f"{path}: no period_ps clk line")
    return float(found.group(1))


def signoff_period(path):
    try:
        return float(json.loads(path.read_text())["figures"]["period_clk_ns"]) * 1000.0
    except (ValueError, KeyError, TypeError) as fault:
        raise Unparsed(f"{path}: no figure period_clk_ns ({type(fault).__name__} {fault})") from None


# The written SDC must carry the period that the view session timed the block at.
def check_session_period(checks, files, report):
    try:
        written = clock_period(files["func view sdc"])
        session = views_session_period(report)
    except (Unparsed, OSError) as fault:
        checks.result("view period", False, f"unparsed or missing: {fault}")
        return
    checks.result("view period", abs(written - session) <= PERIOD_TOLERANCE,
                  f"clk period {written:g} ps in {files['func view sdc'].name}, {session:g} ps in the view session "
                  f"({report.name})")


# Sign-off's worst setup at a register endpoint of func at SS, from its endpoint table, where output
# ports have lines of their own ("output setup"). The view session times register endpoints alone.
def signoff_setup(path):
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[:3] != ["slack", "max", "setup"]:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except (IndexError, ValueError):
            raise Unparsed(f"{path}:{number}: cannot parse the slack line {line!r}") from None
        worst = slack if worst is None else min(worst, slack)
    if worst is None:
        raise Unparsed(f"{path}: no setup slack line")
    return worst


# Missing files fail these three checks alone, so that the other checks still report.
def check_correlation(checks, files, report, signoff):
    files = dict(files, **{"slow views report": report,
                           "sign-off spef": signoff / "parasitics" / "SS.spef",
                           "sign-off report": signoff / "report.json",
                           "sign-off endpoints": signoff / "timing" / "func" / "SS" / "sta.tsv"})
    missing = [str(path) for path in files.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for name in ("period against sign-off", "extraction against sign-off", "clk setup at SS against sign-off"):
            checks.result(name, False, "missing or empty " + ", ".join(missing))
        return
    try:
        flow = clock_period(files["func view sdc"])
        signoff_value = signoff_period(files["sign-off report"])
    except Unparsed as fault:
        checks.result("period against sign-off", False, f"unparsed: {fault}")
    else:
        checks.result("period against sign-off", abs(flow - signoff_value) <= PERIOD_TOLERANCE,
                      f"clk period {flow:g} ps in the views, {signoff_value:g} ps in {signoff}")
    try:
        flow, flow_nets = spef_total_capacitance(files["slow spef"])
        signoff, signoff_nets = spef_total_capacitance(files["sign-off spef"])
    except Unparsed as fault:
        checks.result("extraction against sign-off", False, f"unparsed: {fault}")
    else:
        difference = (flow / signoff - 1.0) * 100.0
        checks.result("extraction against sign-off", abs(difference) <= SPEF_TOLERANCE_PCT,
                      f"slow SPEF {flow:.3f} pF on {flow_nets} nets, sign-off's SS.spef {signoff:.3f} pF on "
                      f"{signoff_nets} nets, {difference:+.1f}% (limit {SPEF_TOLERANCE_PCT:g}%)")
    try:
        flow = views_clock_setup(files["slow views report"])
        signoff = signoff_setup(files["sign-off endpoints"])
    except Unparsed as fault:
        checks.result("clk setup at SS against sign-off", False, f"unparsed: {fault}")
    else:
        checks.result("clk setup at SS against sign-off", abs(flow - signoff) <= CLOCK_SETUP_LIMIT,
                      f"slow view session {flow:.1f} ps, sign-off {signoff:.1f} ps, difference "
                      f"{flow - signoff:+.1f} ps (limit {CLOCK_SETUP_LIMIT:g})")


# Where no sign-off run exists (CI), the three comparisons are written down as not made, and the
# flow's side of each is still read, so that a missing or unparsed file fails.
def report_without_signoff(files, report):
    period = clock_period(files["func view sdc"])
    flow, nets = spef_total_capacitance(files["slow spef"])
    setup = views_clock_setup(report)
    print(f"NOT CHECKED period against sign-off: no sign-off run given; clk period {period:g} ps in the views")
    print(f"NOT CHECKED extraction against sign-off: no sign-off run given; slow SPEF {flow:.3f} pF on {nets} nets")
    print(f"NOT CHECKED clk setup at SS against sign-off: no sign-off run given; slow view session {setup:.1f} ps")


# CHECKS
class Checks:
    def __init__(self):
        self.failed = []

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def compare_ports(reference, other, label):
    faults = []
    for name, (direction, bits) in sorted(reference.items()):
        if name not in other:
            faults.append(f"{label} lacks {name}")
            continue
        other_direction, other_bits = other[name]
        if other_direction != direction:
            faults.append(f"{label} has {name} as {other_direction}, the netlist as {direction}")
        if other_bits != bits:
            def shape(bits):
                return f"bits {bits[0]} to {bits[-1]}, {len(bits)} wide" if bits else "scalar"
            faults.append(f"{label} has {name} as {shape(other_bits)}, the netlist as {shape(bits)}")
    for name in sorted(set(other) - set(reference)):
        faults.append(f"{label} has {name}, which the netlist lacks")
    return faults


def die_size(path):
    with path.open() as layout:
        for line in layout:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            if found:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return ((x1 - x0) / scale, (y1 - y0) / scale)
            if line.startswith("COMPONENTS"):
                break
    raise Unparsed(f"{path}: no UNITS and DIEAREA before COMPONENTS")


def check_lef(checks, lef, netlist_ports, die, layers, filed):
    signals = [(name, pin["direction"]) for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    faults = compare_ports(netlist_ports, bus_ports(signals), "LEF")
    for name, use in POWER_PINS.items():
        if lef["pins"].get(name, {}).get("use") != use:
            faults.append(f"LEF has no {use.lower()} pin {name}")
    checks.result("LEF ports", not faults, f"{len(signals)} signal pins, as the netlist's {len(netlist_ports)} ports, "
                  "with VDD and VSS" if not faults else "; ".join(faults[:10]))

    width, height = lef["size"]
    checks.result("LEF size", abs(width - die[0]) <= SIZE_TOLERANCE and abs(height - die[1]) <= SIZE_TOLERANCE,
                  f"SIZE {width:.3f} BY {height:.3f}, die {die[0]:.3f} x {die[1]:.3f} um")

    faults = []
    allowed = set(layers[:layers.index(TOP_LAYER) + 1]) if TOP_LAYER in layers else set()
    if not allowed:
        faults.append(f"the technology has no {TOP_LAYER}")
    used = {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]}
    obstructed = {layer for layer, _ in lef["obstructions"]}
    for layer in sorted((used | obstructed) - allowed):
        faults.append(f"{'pin' if layer in used else 'obstruction'} shapes on {layer}")
    if not obstructed:
        faults.append("no obstruction")
    checks.result("LEF layers", not faults, f"pins on {', '.join(sorted(used))}, obstructions on "
                  f"{', '.join(sorted(obstructed, key=layers.index))}, nothing above {TOP_LAYER}"
                  if not faults else "; ".join(faults))

    faults = []
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            faults.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, box = pin["shapes"][0]
        sides = [side for side, touches in (("west", box[0] <= 0), ("east", box[2] >= die[0]),
                                            ("south", box[1] <= 0), ("north", box[3] >= die[1])) if touches]
        if len(sides) != 1:
            faults.append(f"{name} on the {' and '.join(sides) or 'inside'}")
        entry = filed.get(name)
        if entry is None:
            continue
        along = (box[1] + box[3]) / 2 if entry["edge"] in ("west", "east") else (box[0] + box[2]) / 2
        if sides != [entry["edge"]] or layer != entry["layer"] or abs(along - entry["position"]) > PIN_TOLERANCE:
            faults.append(f"{name} on the {'/'.join(sides)} edge, {layer}, at {along:.3f} um; filed "
                          f"{entry['edge']}, {entry['layer']}, {entry['position']:.3f} um")
    missing = sorted(set(filed) - set(lef["pins"]))
    if missing:
        faults.append(f"filed pins missing: {', '.join(missing[:5])}")
    checks.result("LEF pin places", not faults, f"every signal pin on one edge, the {len(filed)} filed pins where "
                  "their files put them" if not faults else "; ".join(faults[:10]))


def check_liberty(checks, corner, path, library, netlist_ports, budgets):
    cells = [cell for cell in children(library, "cell") if cell["arguments"] == [DESIGN]]
    if len(cells) != 1:
        checks.result(f"{corner} Liberty", False, f"{path} has no cell {DESIGN}")
        return
    cell = cells[0]
    units = (library["attributes"].get("time_unit"), library["complex"].get("capacitive_load_unit", [[]])[0])
    if units != ("1ps", ["1", "fF"]):
        checks.result(f"{corner} Liberty", False, f"units {units}, not 1ps and 1 fF")
        return

    ports, pins, faults = liberty_ports(library, cell)
    faults += compare_ports(netlist_ports, ports, f"{corner} Liberty")
    checks.result(f"{corner} Liberty ports", not faults, f"{len(ports)} ports and buses as the netlist's"
                  if not faults else "; ".join(faults[:10]))

    # NOTES
    comment = library["attributes"].get("comment", "")
    mean = re.search(r"mean clock\s+arrival at the registers: clk ([\d.]+) ps", comment)
    estimate = SRAM_MASTER in comment and "estimates" in comment
    checks.result(f"{corner} Liberty notes", bool(mean) and estimate,
                  f"SRAM estimate noted, mean clk arrival {mean.group(1)} ps" if mean and estimate
                  else "library comment lacks " + " and ".join(
                      part for part, missing in (("the SRAM estimate note", not estimate),
                                                 ("the mean clock arrival", not mean)) if missing))
    if not mean:
        return
    mean = float(mean.group(1))

    # CLOCK TREE
    clock = pins.get("clk")
    tree = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        found = [timing for timing in children(clock, "timing") if timing["attributes"].get("timing_type") == kind] \
            if clock else []
        tables = [table for timing in found for table in children(timing, "cell_rise")]
        if tables:
            tree[kind] = table_value(library, tables[0], {"input_net_transition": 0.0})
    if len(tree) != 2 or not tree["min_clock_tree_path"] <= mean <= tree["max_clock_tree_path"]:
        checks.result(f"{corner} clock tree", False, f"mean arrival {mean} ps outside the clock tree paths {tree}")
        return

    # BUDGETS
    faults = []
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
             "total_output_net_capacitance": budgets["load"]}
    worst = {}
    for prefix, timing_type, tables in (("stk_", "setup_rising", ("rise_constraint", "fall_constraint")),
                                        ("fec_", "rising_edge", ("cell_rise", "cell_fall"))):
        names = sorted(name for name in pins if name.startswith(prefix))
        if not names:
            faults.append(f"no {prefix} pins")
        for name in names:
            values = [table_value(library, table, point) for timing in arcs(pins[name], timing_type)
                      for kind in tables for table in children(timing, kind)]
            if not values:
                faults.append(f"{name} has no {timing_type} arc to clk")
                continue
            if prefix not in worst or max(values) > worst[prefix][0]:
                worst[prefix] = (max(values), name)
    if faults:
        checks.result(f"{corner} port budgets", False, "; ".join(faults[:10]))
        return
    summary = port_arcs(library, pins, point)
    # The model's delay arcs carry no derate, which the level above applies to them as sign-off
    # does, while its setup checks already hold it.
    period, uncertainty = budgets["period"], budgets["uncertainty"]
    setup, setup_pin = worst["stk_"]
    output, output_pin = worst["fec_"]
    output *= budgets["late derate"]
    input_slack = period - uncertainty - budgets["input"] - mean - setup
    output_slack = period - uncertainty - budgets["output"] + mean - output
    ok = input_slack >= BUDGET_MARGIN and output_slack >= BUDGET_MARGIN
    checks.result(f"{corner} port budgets", ok,
                  f"setup {setup:.1f} ps ({setup_pin}), slack {input_slack:.1f} ps on the {budgets['input']:.0f} ps "
                  f"input budget; clock-to-output {output:.1f} ps with the late derate ({output_pin}), slack "
                  f"{output_slack:.1f} ps on the {budgets['output']:.0f} ps output budget; period {period} ps, "
                  f"uncertainty {uncertainty:.0f} ps, mean arrival {mean:.1f} ps, margin {BUDGET_MARGIN:.0f} ps")
    return summary


# Early and late value of each port arc at one table point: clock-to-output on fec_*, setup and
# hold on stk_*. A pin without its early or late arc is a fault of the model.
PORT_ARCS = (("fec_", "clock-to-output", "rising_edge", ("cell_rise", "cell_fall")),
             ("stk_", "setup", "setup_rising", ("rise_constraint", "fall_constraint")),
             ("stk_", "hold", "hold_rising", ("rise_constraint", "fall_constraint")))


def port_arcs(library, pins, point):
    summary = {}
    for prefix, label, timing_type, tables in PORT_ARCS:
        for name in sorted(name for name in pins if name.startswith(prefix)):
            values = [table_value(library, table, point) for timing in arcs(pins[name], timing_type)
                      for kind in tables for table in children(timing, kind)]
            summary[(label, name)] = (min(values), max(values)) if values else None
    return summary


def check_corner_order(checks, summaries):
    if any(summaries.get(corner) is None for corner in CORNERS):
        checks.result("corner order", False, "a corner's view could not be read, so the corners were not compared")
        return
    slow, fast = summaries["slow"], summaries["fast"]
    faults = []
    for key in sorted(set(slow) | set(fast)):
        label, name = key
        if slow.get(key) is None or fast.get(key) is None:
            faults.append(f"{name} has no {label} arc in the {'slow' if slow.get(key) is None else 'fast'} view")
            continue
        for edge, index in (("early", 0), ("late", 1)):
            if label != "clock-to-output":
                continue
            if not fast[key][index] < slow[key][index]:
                faults.append(f"{name} {edge} {label} {fast[key][index]:.1f} ps in the fast view, "
                              f"{slow[key][index]:.1f} ps in the slow")
    if faults:
        checks.result("corner order", False, f"{len(faults)} port arcs not below the slow view's: " + "; ".join(faults[:5]))
        return
    outputs = [key for key in slow if key[0] == "clock-to-output"]
    inputs = [key for key in slow if key[0] == "setup"]
    ratio = max(fast[key][index] / slow[key][index] for key in outputs for index in (0, 1))
    checks.result("corner order", True,
                  f"every clock-to-output arc of the fast view below the slow view's, early and late, on "
                  f"{len(outputs)} fec_ pins (fast over slow at most {ratio:.2f}; earliest "
                  f"{min(fast[key][0] for key in outputs):.1f} ps fast, {min(slow[key][0] for key in outputs):.1f} ps "
                  f"slow); setup and hold arcs on all {len(inputs)} stk_ pins of both views")


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views of a routed build to its netlist, die, "
                                     "layers, pin files and port budgets, and its SPEF and clk setup to sign-off's.")
    parser.add_argument("build", help="build folder with final.v, final.def, final.gds, platform/ and views/")
    parser.add_argument("--views", type=Path, help="folder of the views; default BUILD/views, whose view session "
                        "report is BUILD/views_slow.rpt (BUILD/NAME_slow.rpt for a folder NAME)")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "func.sdc",
                        help="SDC with the port budgets; default constraints/func.sdc")
    parser.add_argument("--period", type=float,
                        help="clk period in ps of the grade that this folder must carry (625 or 689.655)")
    reference = parser.add_mutually_exclusive_group()
    reference.add_argument("--signoff", type=Path, default=SIGNOFF_DEFAULT,
                           help="sign-off's output folder of the same layout and speed grade; default "
                           "build/signoff/santolina_svr_1600")
    reference.add_argument("--without-signoff", action="store_true",
                           help="no sign-off run of this layout: report the flow's figures, compare nothing")
    args = parser.parse_args()

    build = Path(args.build)
    views = args.views or build / "views"
    report = build / f"{Path(os.path.abspath(views)).name}_slow.rpt"
    files = view_files(build, views)
    files["func sdc"] = args.sdc
    missing = [str(path) for path in list(files.values()) + list(PIN_FILES)
               if not path.is_file() or path.stat().st_size == 0]
    if missing:
        print("FAIL inputs: missing or empty " + ", ".join(missing))
        return 1

    checks = Checks()
    try:
        netlist_ports = read_verilog_ports(files["netlist"])
        budgets = read_budgets(files["func sdc"], files["func view sdc"])
        die = die_size(files["def"])
        layers = routing_layers(files["tech"])
        filed, faults = read_pin_files(PIN_FILES)
        if faults:
            raise Unparsed("; ".join(faults[:5]))
    except Unparsed as fault:
        print(f"FAIL inputs: {fault}")
        return 1

    # NETLIST AND PARASITICS
    try:
        faults = compare_ports(netlist_ports, read_verilog_ports(files["view netlist"]), "view netlist")
    except Unparsed as fault:
        faults = [f"unparsed: {fault}"]
    checks.result("netlist", not faults, f"{len(netlist_ports)} ports as final.v" if not faults else "; ".join(faults[:10]))
    faults = []
    for corner in CORNERS:
        with files[f"{corner} spef"].open() as spef:
            head = spef.read(4096)
        if not head.startswith("*SPEF") or not re.search(rf'^\*DESIGN "?{DESIGN}"?\s*$', head, re.M):
            faults.append(f"{files[corner + ' spef'].name} has no *SPEF and *DESIGN {DESIGN} header")
    checks.result("parasitics", not faults, "SPEF of both corners" if not faults else "; ".join(faults))

    # ABSTRACT
    try:
        lef = read_lef(files["lef"])
    except Unparsed as fault:
        checks.result("LEF", False, f"unparsed: {fault}")
    else:
        check_lef(checks, lef, netlist_ports, die, layers, {entry["name"]: entry for entry in filed})

    check_session_period(checks, files, report)
    if args.period is not None:
        try:
            written = clock_period(files["func view sdc"])
        except Unparsed as fault:
            checks.result("grade", False, f"unparsed: {fault}")
        else:
            checks.result("grade", abs(written - args.period) <= PERIOD_TOLERANCE,
                          f"clk period {written:g} ps in {files['func view sdc'].name}, {args.period:g} ps expected "
                          f"of {Path(os.path.abspath(views)).name}")
    if args.without_signoff:
        try:
            report_without_signoff(files, report)
        except (Unparsed, OSError) as fault:
            checks.result("flow figures for sign-off", False, f"unparsed or missing: {fault}")
    else:
        check_correlation(checks, files, report, args.signoff)

    # TIMING MODELS
    summaries = {}
    for corner in CORNERS:
        try:
            library = read_liberty(files[f"{corner} lib"])
            summaries[corner] = check_liberty(checks, corner, files[f"{corner} lib"], library, netlist_ports, budgets)
        except Unparsed as fault:
            checks.result(f"{corner} Liberty", False, f"unparsed: {fault}")
        except (KeyError, IndexError, ValueError, ZeroDivisionError) as fault:
            checks.result(f"{corner} Liberty", False, f"unparsed: {type(fault).__name__} {fault}")
    check_corner_order(checks, summaries)

    if checks.failed:
        print(f"views check failed: {', '.join(checks.failed)}")
        return 1
    print("views check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
