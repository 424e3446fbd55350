#!/usr/bin/env python3
import argparse
import collections
import functools
import json
import math
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
import check_floorplan  # noqa: E402
from power_groups import (GATE_CELL, HOLD_BUFFER, PHYSICAL_CELLS, REGISTER_CELL, InputError, Netlist,  # noqa: E402
                          cell_areas, groups_of, read_power)

GRADES = (("1.45 GHz", 689.655), ("1.6 GHz", 625.0))
NOT_RUN = "not run"

# SETUP PATH CLASSES
# A path at SS takes the class of the first rule that its endpoint, its startpoint or either of
# them matches, so that every endpoint lands in exactly one class. Names are sign-off's, instance
# path and pin apart by "/", ports bare. Three patterns stand for sets that sign-off's table
# itself lists: the enable and test pins of clock gates (its cell lines), the pins of macros (its
# macro_pin lines) and the registers on reg_clk (its sink lines).
GATE_ENABLE = "clock gate ENA or SE"
MACRO_PIN = "macro pin"
REGISTER_CLOCK = "register on reg_clk"
PATH_RULES = (
    ("clock gate enables", "end", GATE_ENABLE),
    ("frame buffer and SRAM paths", "either", MACRO_PIN),
    ("ports", "start", r"stk_\w+(\[\d+\])?$"),
    ("ports", "end", r"fec_\w+(\[\d+\])?$"),
    ("register port and crossings", "either", r"u_regs\."),
    ("register port and crossings", "either", r"reg_\w+(\[\d+\])?$"),
    ("register port and crossings", "either", REGISTER_CLOCK),
    ("lane front", "end", r"g_lane\[\d+\]\.u_lane\.u_front\."),
    ("phase lane CORDIC and fourth power", "end", r"g_lane\[\d+\]\.u_lane\.u_phase\."),
    ("tracker", "end", r"u_tracker\."),
    ("window", "end", r"u_window\."),
    ("unwrap", "end", r"u_unwrap\."),
    ("frame track", "end", r"u_frame\."),
    ("frame buffer and SRAM paths", "end", r"u_fbuf\."),
    ("output stage", "end", r"u_out\."),
)
PATH_CLASSES = list(dict.fromkeys(name for name, _, _ in PATH_RULES)) + ["other"]

SLACK_CHECKS = {"max": {"setup", "output setup", "recovery"}, "min": {"hold", "output hold", "removal"}}
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
VT_NAMES = (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"))


class Parser(argparse.ArgumentParser):
    def error(self, message):
        raise InputError(f"arguments: {message}")


# FORMATS
def count(value):
    return f"{value:,}"


def milliwatts(value):
    return f"{value:.2f} mW"


def slack_ps(value_ns):
    return f"{1000.0 * value_ns:+.1f} ps"


def number(value, path, name):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{path}: figure {name} is {value!r}, not a number")
    return float(value)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# SIGN-OFF RUNS
class Run:
    """A sign-off run folder, whole or of some checks, and the checks that it made."""

    # A run that has not written its report yet, or never will, made the checks whose folders it
    # holds. The tables in them are read as strictly as a finished run's.
    CHECK_FOLDERS = {"slack": "timing", "power": "power", "ir": "ir"}

    def __init__(self, folder):
        self.folder = Path(folder)
        if not self.folder.is_dir():
            raise InputError(f"{folder}: no such sign-off folder")
        self.report = self.folder / "report.json"
        if not self.report.is_file():
            self.checks = {check for check, name in self.CHECK_FOLDERS.items() if (self.folder / name).is_dir()}
            self.figures = None
            self.verdict = f"no report ({', '.join(sorted(self.checks)) or 'no check'} read from its folders)"
            return
        try:
            report = json.loads(read_text(self.report))
        except ValueError as error:
            raise InputError(f"{self.report}: cannot parse ({error})")
        checks = report.get("checks") if isinstance(report, dict) else None
        figures = report.get("figures") if isinstance(report, dict) else None
        if not isinstance(checks, dict) or not isinstance(figures, dict):
            raise InputError(f"{self.report}: no checks or figures")
        self.checks = set(checks) - set(report.get("not_run") or [])
        self.figures = figures
        passed = sum(1 for check in checks.values() if isinstance(check, dict) and check.get("status") == "pass")
        self.verdict = f"{report.get('verdict')}, {passed} checks passed"

    def figure(self, name):
        if self.figures is None:
            raise InputError(f"{self.report}: missing, and figure {name} comes from it")
        if name not in self.figures:
            raise InputError(f"{self.report}: no figure {name}")
        return number(self.figures[name], self.report, name)

    def path(self, relative, check):
        path = self.folder / relative
        if not path.is_file():
            raise InputError(f"{path}: missing, though the run made its {check} check")
        return path


def made(runs, check):
    """The first of the runs that made the check, or None."""
    return next((run for run in runs if check in run.checks), None)


# TIMING TABLES
class Slacks:
    """Sign-off's endpoint table of one mode and corner."""

    def __init__(self, path):
        self.path = path
        self.setup = {}                 # endpoint: (slack ns, startpoint) of its worst max path
        self.hold = math.inf
        self.worst = {}
        self.gates = set()
        self.macros = set()
        self.register_clock = set()
        self.clocks = {}
        cells = sinks = 0
        ended = False
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        with handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "slack":
                    self.slack_line(fields, line_number, line)
                elif kind == "worst":
                    if len(fields) != 3 or fields[1] not in SLACK_CHECKS:
                        raise InputError(f"{path}:{line_number}: cannot parse the worst line {line.strip()!r}")
                    self.worst[fields[1]] = self.value(fields[2], line_number, line)
                elif kind == "cell":
                    if len(fields) < 4:
                        raise InputError(f"{path}:{line_number}: cannot parse the cell line {line.strip()[:120]!r}")
                    cells += 1
                    if GATE_CELL.match(fields[1]):
                        self.gates.update(fields[3:])
                elif kind == "macro_pin":
                    if len(fields) != 2 or "/" not in fields[1]:
                        raise InputError(f"{path}:{line_number}: cannot parse the macro_pin line {line.strip()!r}")
                    self.macros.add(fields[1].rsplit("/", 1)[0])
                elif kind == "sink":
                    if len(fields) != 4 or "/" not in fields[2]:
                        raise InputError(f"{path}:{line_number}: cannot parse the sink line {line.strip()!r}")
                    sinks += 1
                    if fields[1] == "reg_clk":
                        self.register_clock.add(fields[2].rsplit("/", 1)[0])
                elif kind == "clock":
                    if len(fields) < 3:
                        raise InputError(f"{path}:{line_number}: cannot parse the clock line {line.strip()!r}")
                    self.clocks[fields[1]] = self.value(fields[2], line_number, line)
                elif kind == "end":
                    ended = True
        if not ended:
            raise InputError(f"{path}: no end line, so the timing session was cut short")
        missing = [side for side in SLACK_CHECKS if side not in self.worst]
        if missing:
            raise InputError(f"{path}: no worst {' or '.join(missing)} line")
        if not cells or not sinks:
            raise InputError(f"{path}: no cell or no sink lines")
        if not self.setup:
            raise InputError(f"{path}: no max slack line")
        lowest = min(slack for slack, _ in self.setup.values())
        for side, value in (("max", lowest), ("min", self.hold)):
            if abs(value - self.worst[side]) > 1e-6:
                raise InputError(f"{path}: worst {side} {self.worst[side]} ns, but the lowest {side} slack line {value} ns")

    def value(self, text, line_number, line):
        try:
            value = float(text)
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise InputError(f"{self.path}:{line_number}: cannot parse the slack in {line.strip()[:160]!r}")
        return value

    def slack_line(self, fields, line_number, line):
        if (len(fields) != 7 or fields[1] not in SLACK_CHECKS or fields[2] not in SLACK_CHECKS[fields[1]]
                or fields[3] not in ("0", "1") or not fields[5] or not fields[6]):
            raise InputError(f"{self.path}:{line_number}: cannot parse the slack line {line.strip()[:160]!r}")
        slack = self.value(fields[4], line_number, line)
        if fields[1] == "min":
            self.hold = min(self.hold, slack)
        elif fields[5] not in self.setup or slack < self.setup[fields[5]][0]:
            self.setup[fields[5]] = (slack, fields[6])

    def matches(self, pattern, name):
        instance, _, pin = name.rpartition("/")
        if pattern == GATE_ENABLE:
            return instance in self.gates and pin in ("ENA", "SE")
        if pattern == MACRO_PIN:
            return instance in self.macros
        if pattern == REGISTER_CLOCK:
            return instance in self.register_clock
        return re.match(pattern, name) is not None

    def path_class(self, endpoint, startpoint):
        for name, side, pattern in PATH_RULES:
            names = {"end": (endpoint,), "start": (startpoint,), "either": (endpoint, startpoint)}[side]
            if any(self.matches(pattern, one) for one in names):
                return name
        return "other"

    def classes(self):
        rows = {name: {"endpoints": 0, "failing": 0, "worst": math.inf, "tns": 0.0} for name in PATH_CLASSES}
        for endpoint, (slack, startpoint) in self.setup.items():
            row = rows[self.path_class(endpoint, startpoint)]
            row["endpoints"] += 1
            row["worst"] = min(row["worst"], slack)
            if slack < 0.0:
                row["failing"] += 1
                row["tns"] += slack
        return rows


@functools.lru_cache(maxsize=None)
def slacks(path):
    return Slacks(path)


# LAYOUT BUILD
class Build:
    def __init__(self, folder):
        self.folder = Path(folder)
        if not self.folder.is_dir():
            raise InputError(f"{folder}: no such build folder")

    @functools.cached_property
    def netlist_path(self):
        return self.file("final.v")

    @functools.cached_property
    def netlist(self):
        return Netlist(self.netlist_path)

    @functools.cached_property
    def groups(self):
        return groups_of(self.netlist)

    @functools.cached_property
    def lefs(self):
        lefs = sorted(path for path in (self.folder / "platform").glob("*.lef") if path.name != "tech.lef")
        if not lefs:
            raise InputError(f"{self.folder}/platform: no cell or macro LEF")
        return lefs

    @functools.cached_property
    def blocks(self):
        return cell_areas(self.lefs)[1]

    def file(self, name):
        path = self.folder / name
        if not path.is_file():
            raise InputError(f"{path}: missing")
        return path

    def synthesized_area(self):
        found = re.search(r"^total\s+\d+\s+([\d.]+)\s*$", read_text(self.file("synth_area.rpt")), re.M)
        if not found:
            raise InputError(f"{self.folder}/synth_area.rpt: no total line")
        return float(found.group(1))

    def floorplan_utilization(self):
        macros = check_floorplan.read_lef(self.lefs)
        try:
            floorplan = check_floorplan.read_def(self.file("floorplan.def"))
        except ValueError as error:
            raise InputError(str(error))
        unknown = sorted({component["master"] for component in floorplan["components"].values()
                          if component["master"] not in macros})
        if unknown or not floorplan["rows"]:
            raise InputError(f"{self.folder}/floorplan.def: no rows, or masters without a LEF ({', '.join(unknown[:3])})")
        floorplan["row_height"] = min(macro["size"][1] for macro in macros.values() if macro["class"].startswith("CORE"))
        core = check_floorplan.core_box(floorplan)
        area = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                   for component in floorplan["components"].values()
                   if not macros[component["master"]]["class"].startswith(("CORE WELLTAP", "CORE SPACER")))
        return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))

    def worst_region(self):
        text = read_text(self.file("place.rpt"))
        block = re.search(r"^# region density after global placement.*?\n(.*?)(?=^#|\Z)", text, re.S | re.M)
        densities = [float(words[4]) for line in (block.group(1).splitlines() if block else [])
                     for words in [line.split()] if words[:1] == ["density"] and len(words) == 5]
        if not densities:
            raise InputError(f"{self.folder}/place.rpt: no region density after global placement")
        return max(densities)

    def vt_shares(self):
        counts = collections.Counter()
        for cell in self.netlist.cells.values():
            found = VT_SUFFIX.search(cell)
            if found:
                counts[found.group(1)] += 1
        total = sum(counts.values())
        if not total:
            raise InputError(f"{self.netlist_path}: no standard cell of a known threshold voltage")
        return ", ".join(f"{name} {100.0 * counts[suffix] / total:.1f}%" for suffix, name in VT_NAMES)

    def hold_buffers(self):
        """Hold buffers, and those in the chains of hold buffers that end at a macro input."""
        netlist = self.netlist
        buffers = [instance for instance in netlist.cells if HOLD_BUFFER.match(instance)]
        at_macros = set()
        for instance, cell in netlist.cells.items():
            if cell not in self.blocks:
                continue
            for pin, net in netlist.pins[instance].items():
                driver = netlist.driver.get(net)
                while driver and driver[0] != "port" and HOLD_BUFFER.match(driver[0]) and driver[0] not in at_macros:
                    at_macros.add(driver[0])
                    driver = netlist.driver.get(netlist.pins[driver[0]].get("A"))
        return len(buffers), len(at_macros)


# OWN SCRIPTS
@functools.lru_cache(maxsize=None)
def run_script(name, *arguments):
    command = [sys.executable, str(SCRIPTS / name), *map(str, arguments)]
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode != 0:
        lines = (done.stdout + done.stderr).strip().splitlines()
        raise InputError(f"{name} exit {done.returncode}: {lines[-1] if lines else 'no output'}")
    return done.stdout


def clock_tree(build):
    text = run_script("clock_tree.py", build.netlist_path)
    levels = re.search(r"^clk sinks \d+ buffer levels mean ([\d.]+) \(([^)]*)\)$", text, re.M)
    cells = re.findall(r"^\S+ buffers (\d+) gates (\d+)$", text, re.M)
    if not levels or not cells:
        raise InputError(f"clock_tree.py on {build.netlist_path}: no clk levels or no buffer line")
    depths = [int(item.split(":")[0]) for item in levels.group(2).split(", ")]
    return {
        "buffers": sum(int(buffers) for buffers, _ in cells),
        "gates": sum(int(gates) for _, gates in cells),
        "levels": f"{float(levels.group(1)):.2f} mean, {min(depths)} to {max(depths)}",
    }


def gating(build, activity):
    text = run_script("gate_efficiency.py", build.netlist_path, activity)
    total = re.search(r"^total\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+([\d.]+)%\s+([\d.]+)%$", text, re.M)
    if not total:
        raise InputError(f"gate_efficiency.py on {activity}: no total line")
    registers, bare, _, gated_share, stopped, _ = total.groups()
    return {"bare": f"{int(bare):,} of {int(registers):,}", "gated": f"{gated_share}%", "stopped": f"{stopped}%"}


# POWER
KINDS = ("flops", "clock tree", "combinational logic", "hold buffers", "other repair cells", "scan_en tree",
         "SRAMs, Liberty view")


def kind_of(cell, group, blocks):
    if REGISTER_CELL.match(cell):
        return "flops"
    if group in ("clock tree", "hold buffers", "scan_en tree"):
        return group
    if group in ("other repair buffers", "repair logic"):
        return "other repair cells"
    return "SRAMs, Liberty view" if cell in blocks else "combinational logic"


@functools.lru_cache(maxsize=None)
def power(run, build):
    path = run.path("power/instances.tsv", "power")
    table = read_power(path)
    netlist = build.netlist
    for instance, (cell, _) in table.items():
        if instance not in netlist.cells:
            if not PHYSICAL_CELLS.match(cell):
                raise InputError(f"{path}: {instance} ({cell}) is not in {build.netlist_path}")
        elif netlist.cells[instance] != cell:
            raise InputError(f"{instance} is {cell} in {path} and {netlist.cells[instance]} in {build.netlist_path}")
    unpowered = [instance for instance in build.groups if instance not in table]
    if unpowered:
        raise InputError(f"{len(unpowered)} instances of {build.netlist_path} have no row in {path}, such as {unpowered[0]}")

    kinds = collections.Counter()
    cells = collections.Counter()
    groups = collections.Counter()
    leakage = rows = 0.0
    for instance, (cell, values) in table.items():
        rows += values[3] * 1e3
        leakage += values[2] * 1e3
        if instance not in build.groups:
            continue
        kind = kind_of(cell, build.groups[instance], build.blocks)
        kinds[kind] += values[3] * 1e3
        cells[kind] += 1
        groups[build.groups[instance]] += values[3] * 1e3

    # The SRAM adder is sign-off's macro power beyond the Liberty view, held in no instance row.
    total = run.figure("power_mw")
    adder = run.figure("macro_power_mw") - kinds["SRAMs, Liberty view"]
    if abs(rows + adder - total) > 0.01:
        raise InputError(f"{path}: instance rows {rows:.3f} mW and SRAM adder {adder:.3f} mW, "
                         f"against power_mw {total:.3f} mW of {run.report}")
    figures = {"power on the workload": milliwatts(total), "SRAM adder of sign-off": milliwatts(adder),
               "leakage, within the kinds": milliwatts(leakage), "clock tree mW": kinds["clock tree"]}
    for kind in KINDS:
        counted = kind not in ("clock tree", "SRAMs, Liberty view")
        figures[kind] = milliwatts(kinds[kind]) + (f" ({cells[kind]:,})" if counted else "")
    lanes = sorted(value for name, value in groups.items() if name.startswith("lane "))
    figures["lanes, each"] = f"{lanes[0]:.2f} to {lanes[-1]:.2f} mW ({len(lanes)} lanes)" if lanes else "no lane"
    for name in ("window and unwrap", "tracker", "frame buffer and SRAMs", "output stage"):
        figures[name] = milliwatts(groups[name])
    return figures


POWER_ROWS = ("power on the workload",) + KINDS + ("SRAM adder of sign-off", "leakage, within the kinds", "lanes, each",
                                                   "window and unwrap", "tracker", "frame buffer and SRAMs",
                                                   "output stage")


def ir_drop(run):
    drops = []
    for net in ("VDD", "VSS"):
        path = run.path(f"ir/{net}.log", "ir")
        found = re.findall(r"^Percentage drop\s*:\s*([\d.]+) %$", read_text(path), re.M)
        if len(found) != 1:
            raise InputError(f"{path}: {len(found)} Percentage drop lines, not one")
        drops.append(f"{float(found[0]):.2f}%")
    return ", ".join(drops)


# GLITCH RUNS
def glitch(folder):
    folder = Path(folder)
    if not (folder / "clock.txt").is_file():
        raise InputError(f"{folder}/clock.txt: missing, so the clock of the glitch runs is not known")
    clock = {}
    for line in read_text(folder / "clock.txt").splitlines():
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{folder}/clock.txt: cannot parse {line!r}")
        clock[words[0]] = words[1]
    try:
        period = float(clock["core_period_ps"])
    except (KeyError, ValueError):
        raise InputError(f"{folder}/clock.txt: no core_period_ps")
    grade = next((name for name, grade_ps in GRADES if abs(grade_ps - period) < 0.001), None)
    if grade is None:
        raise InputError(f"{folder}: core period {period} ps, of no speed grade")
    verdict = read_text(folder / "verdict.txt").strip()
    if not verdict.startswith("PASS"):
        raise InputError(f"{folder}/verdict.txt: {verdict or 'empty'}")
    text = read_text(folder / "whole" / "table.txt")
    added = re.search(r"^glitch power (-?[\d.]+) mW, (-?[\d.]+)% of the zero-delay total$", text, re.M)
    total = re.search(r"^Total" + r"\s+(-?[\d.]+)" * 10 + r"\s*$", text, re.M)
    if not added or not total:
        raise InputError(f"{folder}/whole/table.txt: no glitch power or no Total line")
    return grade, f"{float(added.group(1)):+.2f} mW ({added.group(2)}%) over {float(total.group(8)):.2f} mW"


# COLUMNS
@functools.lru_cache(maxsize=None)
def layout_build(folder):
    return Build(folder)


@functools.lru_cache(maxsize=None)
def signoff_run(folder):
    return Run(folder)


class Column:
    def __init__(self, name, build, signoff, signoff_1600, glitches):
        self.name = name
        if not build:
            raise InputError(f"column {name}: no build folder")
        self.build = layout_build(Path(build).resolve())
        self.runs = {"1.45 GHz": [signoff_run(Path(folder).resolve()) for folder in signoff],
                     "1.6 GHz": [signoff_run(Path(folder).resolve()) for folder in signoff_1600]}
        for grade, period in GRADES:
            for run in self.runs[grade]:
                if run.figures and "period_clk_ns" in run.figures:
                    clk_ps = 1000.0 * run.figure("period_clk_ns")
                    if abs(clk_ps - period) > 0.001:
                        raise InputError(f"{run.report}: clk at {clk_ps:g} ps, though given as a run at {grade}")
        self.glitch = {}
        for folder in glitches:
            grade, figure = glitch(folder)
            if grade in self.glitch:
                raise InputError(f"column {name}: two glitch folders at {grade}")
            self.glitch[grade] = figure
        self.not_run = []

    def source(self, check, grades, figure):
        """The first run among the grades' that made the check; a figure that none made is noted."""
        for grade in grades:
            run = made(self.runs[grade], check)
            if run:
                return run
        folders = [str(run.folder) for grade in grades for run in self.runs[grade]]
        self.not_run.append(f"{self.name}: {figure}: no {check} check among {', '.join(folders) or 'no sign-off folder'}")
        return None

    def figures(self):
        build = self.build
        either = ("1.45 GHz", "1.6 GHz")

        # TIMING
        # Read first, since the endpoint tables are the likeliest to be cut short.
        timing = []
        for grade, period in GRADES:
            run = self.source("slack", (grade,), f"timing at {grade}")
            tables = {}
            if run:
                for mode in ("func", "shift"):
                    for corner in ("SS", "FF"):
                        tables[mode, corner] = slacks(run.path(f"timing/{mode}/{corner}/sta.tsv", "slack").resolve())
                clk_ps = 1000.0 * tables["func", "SS"].clocks.get("clk", math.nan)
                if not abs(clk_ps - period) < 0.001:
                    raise InputError(f"{tables['func', 'SS'].path}: clk at {clk_ps:g} ps, though given as a run at {grade}")
            label = f"{period:g} ps"
            timing.append((f"setup at SS, func and shift, {label}", ", ".join(
                slack_ps(tables[mode, "SS"].worst["max"]) for mode in ("func", "shift")) if run else NOT_RUN))
            timing.append((f"hold at FF, func and shift, {label}", ", ".join(
                slack_ps(tables[mode, "FF"].worst["min"]) for mode in ("func", "shift")) if run else NOT_RUN))
            classes = tables["func", "SS"].classes() if run else {}
            for name in PATH_CLASSES:
                row = classes.get(name)
                if row is None:
                    value = NOT_RUN
                elif not row["endpoints"]:
                    value = "no endpoint"
                else:
                    value = (f"{slack_ps(row['worst'])}, {row['failing']:,} of {row['endpoints']:,} failing, "
                             f"{row['tns']:.3f} ns")
                timing.append((f"setup at SS, {label}: {name}", value))

        rows = []
        for grade, _ in GRADES:
            rows.append((f"sign-off runs, {grade}", "; ".join(run.verdict for run in self.runs[grade]) or NOT_RUN))

        # CELLS AND AREA
        size = self.source("size", either, "cells synthesized")
        placement = self.source("placement", either, "cells placed")
        rows.append(("cells, synthesized and placed", ", ".join(
            count(int(run.figure(name))) if run else NOT_RUN
            for run, name in ((size, "synth_cells"), (placement, "placed_cells")))))
        rows.append(("cell area at synthesis, SRAMs included", f"{build.synthesized_area():,.0f} um2"))
        rows.append(("cell area placed, standard cells and SRAMs",
                     f"{placement.figure('cell_area_um2'):,.0f} um2, {placement.figure('macro_area_um2'):,.0f} um2"
                     if placement else NOT_RUN))
        rows.append(("utilization at the floorplan, worst region",
                     f"{build.floorplan_utilization():.2f}%, {build.worst_region():.1f}%"))
        rows.append(("threshold voltage, share of instances", build.vt_shares()))

        # CLOCK TREE
        tree = clock_tree(build)
        run = self.source("power", ("1.45 GHz",), "clock tree power")
        tree_power = milliwatts(power(run, build)["clock tree mW"]) if run else NOT_RUN
        rows.append(("clock tree power, buffers, gates", f"{tree_power}, {tree['buffers']:,}, {tree['gates']:,}"))
        rows.append(("clock tree levels (buffers to a flop)", tree["levels"]))
        run = self.source("clocks", either, "insertion delay, skew and slew")
        rows.append(("insertion delay, skew, slew at SS",
                     f"{1000.0 * run.figure('clock_latency_ns'):.0f} ps, {1000.0 * run.figure('clock_skew_ns'):.1f} ps, "
                     f"{run.figure('clock_slew_ps'):.0f} ps" if run else NOT_RUN))
        run = self.source("power", either, "clock gating on the workload")
        shares = gating(build, run.path("activity/activity.tcl", "power")) if run else None
        rows.append(("registers on the bare clock", shares["bare"] if shares else NOT_RUN))
        rows.append(("registers behind a gate", shares["gated"] if shares else NOT_RUN))
        rows.append(("mean share of cycles a clock stops", shares["stopped"] if shares else NOT_RUN))
        buffers, at_macros = build.hold_buffers()
        rows.append(("hold buffers, of which at SRAM inputs", f"{buffers:,}, {at_macros:,}"))

        rows += timing

        # POWER AND IR DROP
        for grade, _ in GRADES:
            run = self.source("power", (grade,), f"power at {grade}")
            figures = power(run, build) if run else {}
            for label in POWER_ROWS:
                rows.append((f"{label}, {grade}", figures.get(label, NOT_RUN)))
        for grade, _ in GRADES:
            run = self.source("ir", (grade,), f"IR drop at {grade}")
            rows.append((f"IR drop, VDD and VSS, {grade}", ir_drop(run) if run else NOT_RUN))
        for grade, _ in GRADES:
            if grade not in self.glitch:
                self.not_run.append(f"{self.name}: glitch power at {grade}: no power-glitch folder at this clock")
            rows.append((f"glitch power of make power-glitch, {grade}", self.glitch.get(grade, NOT_RUN)))
        return rows


def rst_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def parse(argv):
    usage = ("release_table.py [--out FILE] --column NAME --build DIR [--signoff DIR ...] "
             "[--signoff-1600 DIR ...] [--glitch DIR ...] [--column NAME ...]")
    common = Parser(usage=usage, description="Figures of releases side by side, a column a release.",
                    epilog="Each --column NAME takes the release's layout build (--build), its sign-off runs at "
                    "1.45 GHz (--signoff) and at 1.6 GHz (--signoff-1600), several runs of some checks each if need "
                    "be, and its make power-glitch folders (--glitch), whose clock.txt gives their clock.")
    common.add_argument("--out", help="the reStructuredText table; stdout without it")
    column = Parser(usage=usage)
    column.add_argument("--build", default="", help="layout build folder")
    column.add_argument("--signoff", nargs="*", default=[], help="sign-off run folders at 1.45 GHz")
    column.add_argument("--signoff-1600", nargs="*", default=[], help="sign-off run folders at 1.6 GHz")
    column.add_argument("--glitch", nargs="*", default=[], help="make power-glitch folders, one a clock")
    starts = [index for index, word in enumerate(argv) if word == "--column"]
    if not starts:
        if "-h" in argv or "--help" in argv:
            common.print_help()
            sys.exit(0)
        raise InputError("arguments: no --column, so no release to show")
    args = common.parse_args(argv[:starts[0]])
    columns = []
    for start, end in zip(starts, starts[1:] + [len(argv)]):
        if start + 1 >= end or argv[start + 1].startswith("--"):
            raise InputError("arguments: --column takes the release's name")
        options = column.parse_args(argv[start + 2:end])
        columns.append((argv[start + 1], options.build, [folder for folder in options.signoff if folder],
                        [folder for folder in options.signoff_1600 if folder],
                        [folder for folder in options.glitch if folder]))
    return args, columns


def main():
    out = None
    try:
        args, specs = parse(sys.argv[1:])
        out = Path(args.out) if args.out else None
        if out and out.exists():
            out.unlink()
        columns = [Column(*spec) for spec in specs]
        figures = [column.figures() for column in columns]
    except InputError as error:
        print(f"FAIL release_table: {error}", file=sys.stderr)
        return 1
    labels = [label for label, _ in figures[0]]
    for column, rows in zip(columns[1:], figures[1:]):
        if [label for label, _ in rows] != labels:
            print(f"FAIL release_table: column {column.name} has other rows than column {columns[0].name}",
                  file=sys.stderr)
            return 1
    rows = [[label] + [rows[index][1] for rows in figures] for index, label in enumerate(labels)]
    table = rst_table(["Figure"] + [column.name for column in columns], rows)
    if out:
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(table)
    else:
        sys.stdout.write(table)
    for column in columns:
        for note in dict.fromkeys(column.not_run):
            print(f"not run: {note}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
