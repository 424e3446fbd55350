#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|input|output|load_slew|max_length|split|wire)\d+$")
REPAIR_LOGIC = re.compile(r"^remap\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REGISTER_CELL = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB\dx)")
GATE_CELL = re.compile(r"^ICG")

GROUPS_AFTER_LANES = [
    "tracker", "window and unwrap", "frame buffer and SRAMs", "output stage", "hold buffers", "scan_en tree",
    "other repair buffers", "repair logic", "other",
]


def ordered_groups(names):
    lanes = sorted((name for name in set(names) if name.startswith("lane ")), key=lambda name: int(name.split()[1]))
    return ["clock tree"] + lanes + GROUPS_AFTER_LANES


class InputError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.S | re.X)


def tokens(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise InputError(f"{path}:{line}: cannot parse from {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment") else 0
        position = match.end()


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}                 # bit name: input or output
        self.cells = {}                 # instance: cell
        self.pins = {}                  # instance: {pin: net}
        self.alias = {}
        self.parse(path)
        self.index()

    def parse(self, path):
        stream = tokens(path)
        ahead = []

        def take(end_ok=False):
            if ahead:
                return ahead.pop()
            item = next(stream, None)
            if item is None and not end_ok:
                raise InputError(f"{path}: ends inside a statement")
            return item

        def peek():
            if not ahead:
                ahead.append(take())
            return ahead[-1]

        def expect(value):
            kind, got, line = take()
            if got != value:
                raise InputError(f"{path}:{line}: expected {value!r}, found {got!r}")

        def bits(name):
            if peek()[1] != "[":
                return name
            take()
            index = take()[1]
            expect("]")
            return f"{name}[{index}]"

        def expression():
            kind, value, line = take()
            if value == "{":
                items = [expression()]
                while peek()[1] == ",":
                    take()
                    items.append(expression())
                expect("}")
                return [bit for item in items for bit in item]
            if kind == "number":
                return [f"const:{value}"]
            if kind != "name":
                raise InputError(f"{path}:{line}: cannot parse the connection at {value!r}")
            return [bits(value)]

        modules = 0
        while True:
            item = take(end_ok=True)
            if item is None:
                break
            kind, value, line = item
            if value == "module":
                modules += 1
                if modules > 1:
                    raise InputError(f"{path}:{line}: more than one module, the netlist must be flat")
                take()
                if peek()[1] == "(":
                    while take()[1] != ")":
                        pass
                expect(";")
            elif value in ("input", "output", "inout", "wire"):
                low = high = None
                if peek()[1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                while True:
                    name_kind, name, name_line = take()
                    if name_kind != "name":
                        raise InputError(f"{path}:{name_line}: cannot parse the declaration at {name!r}")
                    if value != "wire":
                        if high is None:
                            self.ports[name] = value
                        else:
                            for bit in range(min(low, high), max(low, high) + 1):
                                self.ports[f"{name}[{bit}]"] = value
                    separator = take()[1]
                    if separator == ";":
                        break
                    if separator != ",":
                        raise InputError(f"{path}:{name_line}: cannot parse the declaration at {separator!r}")
            elif value == "assign":
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise InputError(f"{path}:{line}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.alias[target] = source
            elif value == "endmodule":
                pass
            elif kind == "name":
                instance_kind, instance, instance_line = take()
                if instance_kind != "name":
                    raise InputError(f"{path}:{line}: cannot parse the statement at {value!r}")
                if instance in self.cells:
                    raise InputError(f"{path}:{line}: instance {instance} appears twice")
                expect("(")
                pins = {}
                while peek()[1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    nets = [] if peek()[1] == ")" else expression()
                    expect(")")
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for offset, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                    if peek()[1] == ",":
                        take()
                    elif peek()[1] != ")":
                        raise InputError(f"{path}:{peek()[2]}: expected ',' or ')' in {instance}, found {peek()[1]!r}")
                expect(")")
                expect(";")
                self.cells[instance] = value
                self.pins[instance] = pins
            else:
                raise InputError(f"{path}:{line}: cannot parse the statement at {value!r}")
        if modules != 1:
            raise InputError(f"{path}: no module")

    def resolve(self, net):
        for _ in range(64):
            if net not in self.alias:
                return net
            net = self.alias[net]
        raise InputError(f"{self.path}: assign loop at {net}")

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[self.resolve(port)].append(("port", port))
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                if net.startswith("const:"):
                    continue
                net = self.resolve(net)
                pins[pin] = net
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        raise InputError(f"{self.path}: net {net} has two drivers, {self.driver[net][0]} and {instance}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def output_net(self, instance):
        for pin, net in self.pins[instance].items():
            if pin.split("[")[0] in OUTPUT_PINS:
                return net
        return None

    def tree(self, port, through):
        """Cells that pass the net of a port on, walking forward while through(cell, pin) holds."""
        found = set()
        pending = [port]
        while pending:
            net = pending.pop()
            for instance, pin in self.loads.get(net, []):
                if instance == "port" or instance in found or not through(self.cells[instance], pin):
                    continue
                found.add(instance)
                output = self.output_net(instance)
                if output is not None:
                    pending.append(output)
        return found


def clock_tree(netlist, clock_ports):
    present = [port for port in clock_ports if port in netlist.ports]
    if not present:
        raise InputError(f"{netlist.path}: no clock port ({', '.join(clock_ports)})")
    cells = set()
    for port in present:
        cells |= netlist.tree(port, lambda cell, pin: BUFFER_CELL.match(cell) or (GATE_CELL.match(cell) and pin == "CLK"))
    return cells


def design_group(name):
    lane = re.match(r"^g_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        return f"lane {lane.group(1)}"
    for prefix, group in (("u_window.", "window and unwrap"), ("u_unwrap.", "window and unwrap"),
                          ("u_tracker.", "tracker"), ("u_fbuf.", "frame buffer and SRAMs"),
                          ("u_out.", "output stage")):
        if name.startswith(prefix):
            return group
    return "other"


def groups_of(netlist, clock_ports=("clk", "reg_clk"), scan_enable="scan_en"):
    clock = clock_tree(netlist, clock_ports)
    scan = set()
    if scan_enable in netlist.ports:
        scan = netlist.tree(scan_enable, lambda cell, pin: BUFFER_CELL.match(cell))
    group = {}
    for instance, cell in netlist.cells.items():
        if PHYSICAL_CELLS.match(cell):
            continue
        if HOLD_BUFFER.match(instance):
            group[instance] = "hold buffers"
        elif instance in clock:
            group[instance] = "clock tree"
        elif instance in scan:
            group[instance] = "scan_en tree"
        elif REPAIR_BUFFER.match(instance):
            group[instance] = "other repair buffers"
        elif REPAIR_LOGIC.match(instance):
            group[instance] = "repair logic"
        else:
            group[instance] = design_group(instance)
    return group


# AREA AND POWER
def cell_areas(lef_files):
    areas = {}
    blocks = set()
    for path in lef_files:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                areas[macro] = float(size.group(1)) * float(size.group(2))
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                blocks.add(macro)
    if not areas:
        raise InputError("no cell size in the LEF files")
    return areas, blocks


def read_power(path):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    power = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path}: no column {', '.join(missing)}")
        where = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[where[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            instance = fields[where["instance"]]
            if instance in power:
                raise InputError(f"{path}:{number}: instance {instance} appears twice")
            power[instance] = (fields[where["cell"]], values)
    if not power:
        raise InputError(f"{path}: no instance")
    return power


def main():
    parser = argparse.ArgumentParser(description="Power, instances and area of the block by group.")
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--netlist", required=True, help="the netlist that the power run judged")
    parser.add_argument("--lef", required=True, nargs="+", help="cell and macro LEF files, for areas")
    parser.add_argument("--report", help="report.json of the same run, to set its total beside the table")
    args = parser.parse_args()

    try:
        power = read_power(args.power)
        netlist = Netlist(args.netlist)
        areas, blocks = cell_areas(args.lef)
        group = groups_of(netlist)
        signoff_total = None
        if args.report:
            try:
                signoff_total = json.load(open(args.report))["figures"]["power_mw"]
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise InputError(f"{args.report}: no figure power_mw ({error})")

        # every power row must match the netlist, cell for cell
        for instance, (cell, values) in power.items():
            if instance not in netlist.cells:
                if not PHYSICAL_CELLS.match(cell):
                    raise InputError(f"{args.power}: {instance} ({cell}) is not in {args.netlist}")
            elif netlist.cells[instance] != cell:
                raise InputError(f"{instance} is {cell} in {args.power} and {netlist.cells[instance]} in {args.netlist}")
        unpowered = [instance for instance in group if instance not in power]
        if unpowered:
            raise InputError(f"{len(unpowered)} instances of {args.netlist} have no power row, such as {unpowered[0]}")
        unsized = sorted({netlist.cells[instance] for instance in group if netlist.cells[instance] not in areas})
        if unsized:
            raise InputError(f"no LEF size for {', '.join(unsized[:5])}")
    except InputError as error:
        print(f"FAIL power_groups: {error}")
        return 1

    # TABLE
    groups = ordered_groups(group.values())
    rows = {name: collections.Counter() for name in groups}
    physical = collections.Counter()
    macros = collections.Counter()
    clock = collections.Counter()
    for instance, (cell, values) in power.items():
        if instance not in group:
            physical["cells"] += 1
            physical["mw"] += values[3] * 1e3
            continue
        row = rows[group[instance]]
        row["cells"] += 1
        row["area"] += areas[cell]
        row["mw"] += values[3] * 1e3
        row["internal"] += values[0] * 1e3
        if group[instance] == "clock tree":
            kind = "gates" if GATE_CELL.match(cell) else "buffers"
            clock[kind] += 1
            clock[kind + " mW"] += values[3] * 1e3
        if cell in blocks:
            macros[group[instance]] += 1
            macros[group[instance] + " mW"] += values[3] * 1e3
        if REGISTER_CELL.match(cell):
            row["flops"] += 1
            row["flop_mw"] += values[3] * 1e3
            row["flop_internal"] += values[0] * 1e3
    total = sum((rows[name] for name in groups), collections.Counter())

    print(f"{'group':<24}{'cells':>8}{'area um2':>11}{'mW':>9}{'share':>8}{'flops':>8}{'flop mW':>9}")
    for name in groups + ["total"]:
        row = total if name == "total" else rows[name]
        share = 100.0 * row["mw"] / total["mw"] if total["mw"] else 0.0
        print(f"{name:<24}{row['cells']:>8}{row['area']:>11.1f}{row['mw']:>9.3f}{share:>7.1f}%"
              f"{row['flops']:>8}{row['flop_mw']:>9.3f}")
    print()
    print(f"flops: {total['flops']} in all groups, {total['flop_mw']:.3f} mW "
          f"({100.0 * total['flop_mw'] / total['mw']:.1f}%), of which internal {total['flop_internal']:.3f} mW")
    print("The power table has one internal figure an instance, so a flop's clock pin is not separable from its "
          "data pins. The switching of every clock net, flop clock pins included, counts at its driver in the clock tree.")
    print(f"clock tree: {clock['buffers']} buffers and inverters, {clock['buffers mW']:.3f} mW; "
          f"{clock['gates']} clock gates, {clock['gates mW']:.3f} mW")
    for name in groups:
        if macros[name]:
            print(f"macros: {macros[name]} in {name}, {macros[name + ' mW']:.3f} mW")
    print(f"fill and taps: {physical['cells']} instances, {physical['mw']:.3f} mW, left out of the table")
    if signoff_total is not None:
        print(f"sign-off total {signoff_total:.3f} mW, instance rows {total['mw'] + physical['mw']:.3f} mW, "
              f"{signoff_total - total['mw'] - physical['mw']:.3f} mW in no instance row")
    return 0


if __name__ == "__main__":
    sys.exit(main())
