#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PLAN = Path(__file__).resolve().parent.parent / "flow" / "spares.txt"
CLOCK_PORTS = ("clk", "reg_clk")
TREE_PORT = "clk"
SCAN_ENABLE = "scan_en"
FLOP_TIED = ("D", "SE", "SI")
NAME = re.compile(r"spare_g(\d+)_([a-z]+)(\d+)$")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# PLAN
def read_plan(path):
    roles = []
    radius = None
    minimums = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "radius_um" and len(words) == 2:
            radius = float(words[1])
        elif words[0] == "region" and len(words) == 3 and words[2].isdigit():
            minimums[words[1]] = int(words[2])
        elif len(words) == 3 and words[2].isdigit():
            roles.append((words[0], words[1], int(words[2])))
        else:
            raise InputError(f"{path} line {number} not parsed: {line.strip()}")
    if not roles or radius is None or not minimums:
        raise InputError(f"{path} has no cells, no radius_um or no region")
    return roles, radius, minimums


# LEF
def read_lef(paths):
    macros = {}
    site_height = None
    for path in paths:
        macro = pin = None
        site = False
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = True
            elif site and words[0] == "SIZE":
                site_height = float(words[3])
            elif site and words[0] == "END":
                site = False
            elif words[0] == "MACRO":
                name = words[1]
                macro = {"class": "", "size": None, "pins": {}}
                macros[name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin_name = words[1]
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][pin_name] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[:2] == ["END", pin_name]:
                pin = None
            elif words[:2] == ["END", name]:
                macro = None
    if not macros:
        raise InputError(f"no MACRO in {', '.join(str(path) for path in paths)}")
    return macros, site_height


def signal_pins(macro, direction):
    return [name for name, pin in macro["pins"].items()
            if pin["direction"] == direction and pin["use"] in ("SIGNAL", "CLOCK")]


# DEF
def read_def(path):
    design = {"rows": [], "regions": defaultdict(list), "blockages": [], "components": {}, "nets": {},
              "ports": {}, "sections": set()}
    declared = {}
    counted = defaultdict(int)
    ended = False
    section = None
    statement = []
    net = None
    connecting = False
    with path.open() as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["scale"] = float(words[3])
                elif words[0] == "ROW":
                    if len(words) < 12 or words[6] != "DO":
                        raise InputError(f"{path}: ROW not parsed: {stripped}")
                    design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
                elif words[0] in ("REGIONS", "BLOCKAGES", "COMPONENTS", "PINS", "NETS") and len(words) == 3:
                    section = words[0]
                    if section in design["sections"]:
                        raise InputError(f"{path}: a second {section} section")
                    design["sections"].add(section)
                    declared[section] = int(words[1])
                elif words == ["END", "DESIGN"]:
                    ended = True
                continue
            if stripped == f"END {section}":
                section = None
                continue

            # Nets are read line by line, since a routed DEF holds millions of wiring lines and
            # only the connections before the first + are needed.
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = plain(words[1])
                    counted[section] += 1
                    design["nets"][net] = []
                    connecting = True
                    words = words[2:]
                elif connecting:
                    words = stripped.split()
                else:
                    words = []
                index = 0
                while connecting and index < len(words):
                    word = words[index]
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        design["nets"][net].append((plain(words[index + 1]), words[index + 2]))
                        index += 4
                    elif word in ("+", ";"):
                        connecting = False
                    else:
                        raise InputError(f"{path}: net {net} not parsed at '{word}'")
                continue

            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).replace(";", " ").split()
            statement = []
            if not words or words[0] != "-":
                raise InputError(f"{path}: {section} statement not parsed: {' '.join(words)[:80]}")
            counted[section] += 1
            if section == "REGIONS":
                numbers = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
                for start in range(0, len(numbers) - 3, 4):
                    design["regions"][words[1]].append(tuple(numbers[start:start + 4]))
            elif section == "BLOCKAGES":
                if words[1] == "PLACEMENT" and "RECT" in words:
                    numbers = [int(word) for word in words[words.index("RECT"):] if re.fullmatch(r"-?\d+", word)]
                    design["blockages"].append(("SOFT" in words or "PARTIAL" in words, tuple(numbers[:4])))
            elif section == "COMPONENTS":
                status = next((index for index, word in enumerate(words)
                               if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
                place = None
                if status is not None and words[status] != "UNPLACED":
                    place = (int(words[status + 2]), int(words[status + 3]), words[status + 5])
                design["components"][plain(words[1])] = {
                    "master": words[2], "status": words[status] if status is not None else None, "place": place}
            elif section == "PINS":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                design["ports"][plain(words[1])] = direction
    if section is not None:
        raise InputError(f"{path}: {section} has no END")
    if not ended:
        raise InputError(f"{path} has no END DESIGN")
    short = [f"{name} {counted[name]} of {count}" for name, count in declared.items() if counted[name] != count]
    if short:
        raise InputError(f"{path}: statements read against the section counts: {', '.join(short)}")
    empty = [name for name, found in (("UNITS", "scale" in design), ("ROW", design["rows"]),
                                      ("REGIONS", design["regions"]), ("COMPONENTS", design["components"]),
                                      ("PINS", design["ports"]), ("NETS", design["nets"])) if not found]
    if empty:
        raise InputError(f"{path} has no or an empty {', '.join(empty)}")
    return design


def read_plan_regions(path):
    found = re.search(r"set plan_regions \{(.*)\}\s*$", path.read_text(), re.M)
    if not found:
        raise InputError(f"{path} has no plan_regions")
    regions = {}
    for name, box in re.findall(r"(\w+) \{([^}]*)\}", found.group(1)):
        values = box.split()
        if len(values) != 4:
            raise InputError(f"{path}: region {name} not parsed: {box}")
        regions[name] = [tuple(float(value) for value in values)]
    if not regions:
        raise InputError(f"{path}: plan_regions is empty")
    return regions


def read_chains(path):
    named = set()
    chains = 0
    expected = counted = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7 and words[3].isdigit():
            if counted != expected:
                raise InputError(f"{path}: chain before line {number} holds {counted} flops, not {expected}")
            chains += 1
            expected, counted = int(words[3]), 0
        elif line.startswith("  ") and len(words) == 1 and chains:
            named.add(words[0])
            counted += 1
        else:
            raise InputError(f"{path} line {number} not parsed: {line.strip()}")
    if counted != expected:
        raise InputError(f"{path}: last chain holds {counted} flops, not {expected}")
    if not chains:
        raise InputError(f"{path} holds no chain")
    return chains, named


def read_used(path):
    names = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 1 or not re.fullmatch(r"[\w\\.\[\]$/]+", words[0]):
            raise InputError(f"{path} line {number} not parsed, one instance a line: {line.strip()}")
        names.append((number, plain(words[0])))
    return names


# NETLIST
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.pins_of = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    if design["ports"].get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pins_of[instance][pin] = net
                if self.pin(instance, pin)["direction"] == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def macro(self, instance):
        component = self.design["components"].get(instance)
        if component is None:
            raise InputError(f"{instance} is on a net but not in COMPONENTS")
        return self.macros[component["master"]]

    def pin(self, instance, pin):
        found = self.macro(instance)["pins"].get(pin)
        if found is None:
            raise InputError(f"{instance} has no pin {pin} in its LEF")
        return found

    def is_repeater(self, instance):
        macro = self.macro(instance)
        return len(signal_pins(macro, "INPUT")) == 1 and len(signal_pins(macro, "OUTPUT")) == 1

    def is_gate(self, instance):
        return "GCLK" in self.macro(instance)["pins"]

    def is_register(self, instance):
        macro = self.macro(instance)
        return "GCLK" not in macro["pins"] and any(
            pin["use"] == "CLOCK" and pin["direction"] == "INPUT" for pin in macro["pins"].values())

    def forward(self, port, through_gates):
        # Nets reached from a port through repeaters, and clock gates if asked
        start = next((net for net, connections in self.design["nets"].items() if ("PIN", port) in connections), None)
        if start is None:
            return set()
        reached = set()
        pending = [start]
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, pin in self.loads[net]:
                if instance.startswith("spare_"):
                    continue
                if self.is_repeater(instance) or (through_gates and self.is_gate(instance) and pin == "CLK"):
                    output = self.pins_of[instance].get(signal_pins(self.macro(instance), "OUTPUT")[0])
                    if output:
                        pending.append(output)
        return reached

    def source(self, net):
        # Port or cell at the head of a net, back through repeaters
        for _ in range(128):
            if net is None or net not in self.driver:
                return None
            instance, pin = self.driver[net]
            if instance == "PIN":
                return ("port", pin)
            if not self.is_repeater(instance):
                return (instance, pin)
            net = self.pins_of[instance].get(signal_pins(self.macro(instance), "INPUT")[0])
        return None


# CHECKS
class Checks:
    def __init__(self):
        self.failed = []

    def result(self, name, faults, detail):
        if faults:
            more = f" and {len(faults) - 8} more" if len(faults) > 8 else ""
            print(f"FAIL {name}: " + "; ".join(faults[:8]) + more)
            self.failed.append(name)
        else:
            print(f"PASS {name}: {detail}")


def box_of(component, macro, scale):
    x, y, orient = component["place"]
    width, height = macro["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * scale), y + round(height * scale))


def inside(boxes, x, y):
    return any(lx <= x < ux and ly <= y < uy for lx, ly, ux, uy in boxes)


def worst_reach(points_by_row, centres):
    # Per row, the nearest centre of every point from two sweeps along x: from the west the best
    # is min(dy - cx) + x over centres already passed, from the east min(dy + cx) - x.
    worst = (-1.0, None, None)
    out = []
    order = sorted(centres, key=lambda item: item[1])
    for y, xs in points_by_row.items():
        best = {}
        index = 0
        running = (float("inf"), None)
        for x in xs:
            while index < len(order) and order[index][1] <= x:
                name, cx, cy = order[index]
                value = abs(cy - y) - cx
                if value < running[0]:
                    running = (value, name)
                index += 1
            best[x] = (running[0] + x, running[1])
        index = len(order) - 1
        running = (float("inf"), None)
        for x in reversed(xs):
            while index >= 0 and order[index][1] >= x:
                name, cx, cy = order[index]
                value = abs(cy - y) + cx
                if value < running[0]:
                    running = (value, name)
                index -= 1
            if running[0] - x < best[x][0]:
                best[x] = (running[0] - x, running[1])
        for x in xs:
            distance, name = best[x]
            if distance > worst[0]:
                worst = (distance, (x, y), name)
            out.append((distance, (x, y)))
    return worst, out


def main():
    parser = argparse.ArgumentParser(description="Holds the spare cells of a build to the plan in flow/spares.txt.")
    parser.add_argument("build", nargs="?", default="build/santolina_svr",
                        help="build folder; default build/santolina_svr")
    parser.add_argument("--def", dest="def_file",
                        help="DEF to check; default BUILD/final.def if it exists, else BUILD/placed.def")
    parser.add_argument("--plan", type=Path, default=PLAN, help="spare plan; default flow/spares.txt")
    parser.add_argument("--used", type=Path,
                        help="spares that an ECO uses, one instance a line; these are exempt from the tie, "
                        "output, scan and clock rules, and the radius counts only the unused cells of each type")
    args = parser.parse_args()

    build = Path(args.build)
    platform = build / "platform"
    if args.def_file:
        layout = Path(args.def_file)
    else:
        layout = build / "final.def" if (build / "final.def").is_file() else build / "placed.def"
    inputs = [args.plan, layout, build / "floorplan.rpt", build / "regions.tcl", build / "scan_chains.txt"]
    if args.used:
        inputs.append(args.used)
    missing = [str(path) for path in inputs if not path.is_file()]
    lefs = sorted(path for path in platform.glob("*.lef") if path.name != "tech.lef")
    if not lefs:
        missing.append(f"{platform}/*.lef")
    if missing:
        print("FAIL inputs: missing " + ", ".join(missing))
        return 1

    try:
        roles, radius, minimums = read_plan(args.plan)
        macros, site_height = read_lef(lefs)
        if site_height is None:
            raise InputError(f"no SITE in {platform}/*.lef")
        design = read_def(layout)
        plan_regions = read_plan_regions(build / "regions.tcl")
        chain_count, chained = read_chains(build / "scan_chains.txt")
        report = (build / "floorplan.rpt").read_text()
        unknown = sorted({component["master"] for component in design["components"].values()
                          if component["master"] not in macros})
        if unknown:
            raise InputError(f"masters without a LEF: {', '.join(unknown[:5])}")
        unsized = sorted({component["master"] for component in design["components"].values()
                          if macros[component["master"]]["size"] is None})
        if unsized:
            raise InputError(f"masters without a SIZE in their LEF: {', '.join(unsized[:5])}")
        netlist = Netlist(design, macros)
        listed = read_used(args.used) if args.used else []
    except (InputError, ValueError, IndexError, KeyError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    print(f"read {layout}, {len(design['components'])} cells and {len(design['nets'])} nets")

    scale = design["scale"]
    role_master = {role: master for role, master, _ in roles}
    role_count = {role: count for role, _, count in roles}
    checks = Checks()

    # NAMES
    groups = defaultdict(dict)
    faults = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        found = NAME.match(name)
        if not found or found.group(2) not in role_count:
            faults.append(f"{name} is not spare_gNNN_ROLEk of a planned role")
            continue
        groups[int(found.group(1))][(found.group(2), int(found.group(3)))] = name
    if not groups:
        faults.append(f"no spare cell in {layout}")
    numbers = sorted(groups)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    if gaps:
        faults.append(f"{len(gaps)} group numbers missing, such as g{gaps[0]:03d}")
    cells = sum(len(members) for members in groups.values())
    reported_groups = re.search(r"^spare_groups (\d+)", report, re.M)
    reported_cells = re.search(r"^spare_cells (\d+)", report, re.M)
    if not reported_groups or not reported_cells:
        faults.append("floorplan.rpt has no spare_groups or spare_cells line")
    elif (int(reported_groups.group(1)), int(reported_cells.group(1))) != (len(groups), cells):
        faults.append(f"{len(groups)} groups and {cells} cells in the DEF, floorplan.rpt placed "
                      f"{reported_groups.group(1)} and {reported_cells.group(1)}")
    checks.result("groups", faults, f"{len(groups)} groups numbered from g000, {cells} spare cells, as in floorplan.rpt")
    if not groups:
        print("FAIL: spare check failed: groups")
        return 1

    # USED SPARES
    role_of = {name: role for members in groups.values() for (role, _), name in members.items()}
    used = set()
    if args.used:
        faults = []
        for number, name in listed:
            if name in used:
                faults.append(f"{name} listed twice, again on line {number}")
            elif name not in design["components"]:
                faults.append(f"{name} on line {number} is not an instance of {layout.name}")
            elif name not in role_of:
                faults.append(f"{name} on line {number} is {design['components'][name]['master']}, not a spare")
            else:
                used.add(name)
        by_role = defaultdict(int)
        for name in used:
            by_role[role_of[name]] += 1
        summary = ", ".join(f"{by_role[role]} {role}" for role in role_count if by_role[role]) or "none"
        checks.result("used", faults, f"{len(used)} spares listed in {args.used} ({summary}), every one a "
                      f"spare of the plan and held to its master and placement only")

    # CONTENTS
    faults = []
    area = 0.0
    for number, members in sorted(groups.items()):
        group = f"spare_g{number:03d}"
        for role, master, count in roles:
            extra = sorted(k for found_role, k in members if found_role == role and k >= count)
            absent = [k for k in range(count) if (role, k) not in members]
            if absent:
                faults.append(f"{group} lacks {', '.join(f'{role}{k}' for k in absent)}")
            if extra:
                faults.append(f"{group} has {', '.join(f'{role}{k}' for k in extra)} over the plan's {count}")
        for (role, k), name in sorted(members.items()):
            master = design["components"][name]["master"]
            if master != role_master[role]:
                faults.append(f"{name} is {master}, not {role_master[role]}")
            width, height = macros[master]["size"]
            area += width * height
    checks.result("contents", faults, "every group holds " + ", ".join(f"{count} {role}" for role, _, count in roles)
                  + f", masters as planned, {area:.1f} um2")

    # PLACEMENT
    # FIRM is written to DEF as FIXED.
    faults = []
    rows = {}
    for x, y, orient, count, step in design["rows"]:
        rows.setdefault(y, []).append((x, x + count * step, step, orient))
    row_height = round(site_height * scale)
    boxes = {}
    for number, members in sorted(groups.items()):
        levels = set()
        for name in members.values():
            component = design["components"][name]
            if component["status"] != "FIXED" or component["place"] is None:
                faults.append(f"{name} is {component['status'] or 'unplaced'}, not FIXED")
                continue
            box = box_of(component, macros[component["master"]], scale)
            boxes[name] = box
            x, y, orient = component["place"]
            levels.add(y)
            if not any(lx <= x and box[2] <= ux and (x - lx) % step == 0 and orient == row_orient
                       for lx, ux, step, row_orient in rows.get(y, [])):
                faults.append(f"{name} at {x / scale:.3f} {y / scale:.3f} {orient} is off the rows and sites")
        if levels and (len(levels) != 2 or max(levels) - min(levels) != row_height):
            faults.append(f"spare_g{number:03d} is not on two abutting rows")
    checks.result("placement", faults, f"{len(boxes)} spare cells FIXED on the site grid, each group on two abutting rows")

    # TIE-OFFS AND OUTPUTS
    # A tie net is found from the L pin of its tie cell, since the flow may name it either for the
    # cell or for its level. Pins of used spares may stay on a tie net or leave it, and a used tie
    # cell may drive logic as long as the unused inputs it ties remain on its net.
    faults = []
    open_faults = []
    whole = set()
    for number, members in sorted(groups.items()):
        group = f"spare_g{number:03d}"
        expected = {0: set(), 1: set()}
        for (role, k), name in members.items():
            if role == "tielo":
                if k in expected:
                    expected[k].add((name, "L"))
                continue
            if name in used:
                continue
            macro = macros[design["components"][name]["master"]]
            for pin in signal_pins(macro, "INPUT"):
                if not (role == "flop" and pin == "CLK"):
                    expected[0 if role == "flop" else 1].add((name, pin))
        tie_nets = {}
        for k, pins in expected.items():
            cell = f"{group}_tielo{k}"
            net = netlist.pins_of[cell].get("L")
            if net is None:
                if cell not in used or len(pins) > 1:
                    faults.append(f"{cell} L drives no net")
                continue
            tie_nets[k] = net
            held = set(design["nets"][net])
            for instance, pin in sorted(held - pins):
                if cell not in used and instance not in used:
                    faults.append(f"{instance} {pin} on the tie net {net}")
            for instance, pin in sorted(pins - held):
                actual = netlist.pins_of[instance].get(pin)
                faults.append(f"{instance} {pin} on {'net ' + actual if actual else 'no net'}, not the tie net {net}")
        for (role, k), name in members.items():
            if name in used:
                continue
            master = design["components"][name]["master"]
            good = master == role_master[role]
            for pin in signal_pins(macros[master], "INPUT"):
                if not (role == "flop" and pin == "CLK"):
                    net = netlist.pins_of[name].get(pin)
                    good = good and net is not None and net == tie_nets.get(0 if role == "flop" else 1)
            for pin in signal_pins(macros[master], "OUTPUT"):
                net = netlist.pins_of[name].get(pin)
                if role == "tielo":
                    good = good and net is not None and net == tie_nets.get(k)
                elif net is not None:
                    open_faults.append(f"{name} {pin} drives {net}")
                    good = False
            if good:
                whole.add(name)
    exempt = f", {len(used)} used spares exempt" if args.used else ""
    checks.result("tie-offs", faults, "flop D, SI and SE on the net of tielo0 and every other input on the net of "
                  f"tielo1 of its own group, the tie nets holding nothing else{exempt}")
    checks.result("outputs", open_faults, f"every spare output but the tie nets open{exempt}")

    # CLOCK AND SCAN
    clock_nets = set()
    for port in CLOCK_PORTS:
        clock_nets |= netlist.forward(port, True)
    for instance, pins in netlist.pins_of.items():
        if instance.startswith("spare_"):
            continue
        if netlist.is_gate(instance):
            clock_nets |= {net for pin, net in pins.items() if pin in ("CLK", "GCLK")}
        elif netlist.is_register(instance):
            clock_nets |= {net for pin, net in pins.items() if netlist.pin(instance, pin)["use"] == "CLOCK"}
    enable_nets = netlist.forward(SCAN_ENABLE, False)
    faults = []
    if not clock_nets:
        faults.append(f"no clock net found from {' or '.join(CLOCK_PORTS)}")
    if not enable_nets:
        faults.append(f"no net on {SCAN_ENABLE}")
    broken = set()
    for number, members in sorted(groups.items()):
        for (role, k), name in sorted(members.items()):
            if name in used:
                continue
            if name in chained:
                faults.append(f"{name} in a chain of scan_chains.txt")
                broken.add(name)
            for pin, net in sorted(netlist.pins_of[name].items()):
                if netlist.pin(name, pin)["direction"] != "INPUT" or (role == "flop" and pin == "CLK"):
                    continue
                if net in clock_nets:
                    faults.append(f"{name} {pin} on the clock net {net}")
                    broken.add(name)
                if net in enable_nets:
                    faults.append(f"{name} {pin} on the scan enable net {net}")
                    broken.add(name)
    checks.result("scan and clock nets", faults,
                  f"no unused spare in the {chain_count} chains of scan_chains.txt, no unused spare input but "
                  f"flop CLK on the {len(clock_nets)} clock nets or the {len(enable_nets)} {SCAN_ENABLE} nets")

    # FLOP CLOCKS
    faults = []
    floating = []
    flops = 0
    leaves = set()
    for number, members in sorted(groups.items()):
        for (role, k), name in sorted(members.items()):
            if role != "flop" or name in used:
                continue
            flops += 1
            net = netlist.pins_of[name].get("CLK")
            head = netlist.source(net)
            if net is None:
                floating.append(name)
                broken.add(name)
            elif head != ("port", TREE_PORT):
                where = "no driver" if head is None else " ".join(head)
                faults.append(f"{name} CLK on {net}, which leads back to {where}, not the {TREE_PORT} port")
                broken.add(name)
            else:
                leaves.add(net)
    if floating:
        faults.insert(0, f"{len(floating)} of {flops} unused spare flops have CLK on no net, such as {floating[0]}")
    checks.result("flop clocks", faults, f"{flops} unused spare flops clocked from the {TREE_PORT} port "
                  f"on {len(leaves)} nets of its tree")

    # REGIONS
    # A group counts in its region while every type in it has a cell that is sound or used, so an
    # ECO does not take a group off the floorplan. What is left for a fix is measured by the radius.
    sound = whole - broken
    region_boxes = {name: [tuple(value / scale for value in box) for box in found]
                    for name, found in design["regions"].items()}
    region_boxes.update(plan_regions)
    holders = defaultdict(list)
    counted = []
    for number, members in sorted(groups.items()):
        placed = [boxes[name] for name in members.values() if name in boxes]
        if not placed:
            continue
        group = f"spare_g{number:03d}"
        centre = ((min(box[0] for box in placed) + max(box[2] for box in placed)) / 2,
                  (min(box[1] for box in placed) + max(box[3] for box in placed)) / 2)
        for role in {role for (role, _), name in members.items() if name in sound and name in boxes}:
            holders[role].append((group, *centre))
        held = {role for (role, _), name in members.items() if name in sound or name in used}
        if held == set(role_count):
            counted.append(centre)
    faults = []
    counts = {}
    for region, minimum in minimums.items():
        if region not in region_boxes:
            faults.append(f"region {region} is neither in the DEF nor in regions.tcl")
            continue
        counts[region] = sum(1 for x, y in counted if inside(region_boxes[region], x / scale, y / scale))
        if counts[region] < minimum:
            faults.append(f"{region} holds {counts[region]} whole groups, fewer than {minimum}")
    print("groups per region: " + ", ".join(f"{region} {count}" for region, count in counts.items()))
    checks.result("regions", faults, f"{len(counted)} whole groups, every region at its minimum")

    # RADIUS
    # Every type is measured on its own, from the groups that still hold an unused and sound cell of
    # it, and types held by the same groups share one sweep. Once an ECO has used a type, a fix may
    # take it from the next group, so that type is held to twice the radius and the positions
    # beyond one radius are counted.
    blocked = [box_of(component, macros[component["master"]], scale) for component in design["components"].values()
               if macros[component["master"]]["class"].startswith("BLOCK") and component["place"]]
    blocked += [box for soft, box in design["blockages"] if not soft]
    step = round(scale)
    half = round(site_height * scale) / 2
    points = defaultdict(set)
    for x0, y, _, count, pitch in design["rows"]:
        centre = y + half
        for x in range(x0, x0 + count * pitch + 1, step):
            if not inside(blocked, x, centre):
                points[centre].add(x)
    points = {y: sorted(xs) for y, xs in points.items()}
    total = sum(len(xs) for xs in points.values())
    used_roles = {role_of[name] for name in used}
    sweeps = {}
    for role in role_count:
        found = holders[role]
        faults = []
        if not total or not found:
            checks.result(f"radius {role}", [f"no row position or no group with an unused {role} to measure"], "")
            continue
        key = tuple(group for group, _, _ in found)
        if key not in sweeps:
            sweeps[key] = worst_reach(points, found)
        worst, distances = sweeps[key]
        limit = 2 * radius if role in used_roles else radius
        far = [(distance, point) for distance, point in distances if distance > limit * scale]
        if far:
            distance, (x, y) = max(far)
            faults.append(f"{len(far)} of {total} row positions out of reach of the {len(found)} groups with "
                          f"an unused {role}, the worst {distance / scale:.3f} um at {x / scale:.3f} "
                          f"{y / scale:.3f}, limit {limit:g} um")
        beyond = ""
        if role in used_roles:
            count = sum(1 for distance, _ in distances if distance > radius * scale)
            beyond = f" ({role} used, limit twice the radius; {count} positions beyond {radius} um)"
        x, y = worst[1]
        checks.result(f"radius {role}", faults, f"{total} row positions within {limit:g} um of the {len(found)} "
                      f"groups with an unused {role}, worst {worst[0] / scale:.3f} um at {x / scale:.3f} "
                      f"{y / scale:.3f} to {worst[2]}{beyond}")

    print(f"spares: {len(groups)} groups, {cells} cells, {area:.1f} um2")
    if checks.failed:
        print(f"FAIL: spare check failed: {', '.join(checks.failed)}")
        return 1
    spared = f", {len(used)} of them used" if args.used else ""
    reach = f"{radius} um, or twice that for a used type," if used_roles else f"{radius} um"
    print(f"PASS: {len(groups)} spare groups of {cells} cells in {layout} as planned{spared}, every row "
          f"position within {reach} of an unused cell of each type")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)
