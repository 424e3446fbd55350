#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from check_views import BUDGET_MARGIN, DESIGN, Unparsed, read_budgets, read_lef

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
HOLD_CORNER = "fast"
STK_PINS = 170
FEC_PINS = 110

# TOLERANCES
# At the table point of check_views (no port drivers, so zero slew at clk and the data pins, and the
# 4 fF load of fec_*) OpenSTA must read the slacks that check_views prints. check_views rounds to
# 0.1 ps. On fec_* OpenSTA also counts the model's own output pin capacitance into the load (0.179 fF
# in the 1.2 models), which check_views leaves out: 0.50 ps at SS and 0.21 ps at FF on 1.2. Hence
# 0.1 ps on stk_* and 1 ps on fec_*.
TABLE_POINT_TOLERANCE = {"stk_*": 0.1, "fec_*": 1.0}        # ps
# With the drivers and loads of constraints/func.sdc the clock reaches the block through the BUFx4
# (8 to 10 ps at SS), with a slew (26 ps at SS) that moves the row of every port arc, and the data
# through a BUFx2, while the budgets still count from the mean that the model notes from its pin at
# zero slew. check_views requires BUDGET_MARGIN (30 ps) of slack on each budget for just such
# differences, so the level above's slack with the drivers must lie within that margin of check_views'
# figure, and above zero.
DRIVER_TOLERANCE = BUDGET_MARGIN                            # ps

# Messages of the router that name a pin it cannot reach
PIN_ACCESS = re.compile(r"\[(ERROR|WARNING) DRT-\d+\].*(access|DRT-0073).*|\[(ERROR|WARNING) DRT-0073\].*")


class Checks:
    def __init__(self):
        self.failed = []

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failed.append(name)


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Unparsed(f"{path} missing or empty")
    return path.read_text(errors="replace")


# PHYSICAL
def read_physical(path):
    report = {"pins": {}, "failed": [], "global_route": False}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key == "pin":
                report["pins"][words[1]] = {"edge": words[2], "layer": words[3]}
            elif key == "macro_origin":
                report["origin"] = (float(words[1]), float(words[2]))
                report["status"], report["on_grid"] = words[4], words[6] == "1"
            elif key == "global_route":
                report["global_route"] = words[1] == "done"
            elif key == "step_failed":
                report["failed"].append((words[1], " ".join(words[2:])))
            elif key == "router_violations":
                report["violations"] = None if words[1] == "unknown" else int(words[1])
            elif key in ("top_pins", "signal_nets", "threads"):
                report[key] = int(words[1])
            elif key == "supply":
                report.setdefault("supplies", {})[words[1]] = int(words[2])
        except (IndexError, ValueError):
            raise Unparsed(f"{path} line {number}: {line.strip()}") from None
    for key in ("origin", "violations", "top_pins", "signal_nets", "threads"):
        if key not in report:
            raise Unparsed(f"{path}: no {key} line")
    return report


def lef_edge(box, size):
    sides = [side for side, touches in (("west", box[0] <= 0), ("east", box[2] >= size[0]),
                                        ("south", box[1] <= 0), ("north", box[3] >= size[1])) if touches]
    return sides[0] if len(sides) == 1 else "/".join(sides) or "inside"


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def unrouted_nets(path):
    nets = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        found = re.match(r"(top|macro|wire|via) \{([^}]+)\} (.*)$", line)
        if not found:
            raise Unparsed(f"{path} line {number}: {line.strip()}")
        kind, net, rest = found.groups()
        words = rest.split()
        try:
            if kind == "via":
                shape = ("via", words[0], words[1], float(words[2]), float(words[3]))
            else:
                shape = (kind, words[0], tuple(float(word) for word in words[1:5]))
        except (IndexError, ValueError):
            raise Unparsed(f"{path} line {number}: {line.strip()}") from None
        nets.setdefault(net, []).append(shape)
    unrouted = []
    for net, shapes in nets.items():
        parent = list(range(len(shapes)))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        def layers_boxes(shape):
            if shape[0] == "via":
                _, bottom, top, x, y = shape
                return [(bottom, (x, y, x, y)), (top, (x, y, x, y))]
            return [(shape[1], shape[2])]

        for first in range(len(shapes)):
            for second in range(first + 1, len(shapes)):
                if any(layer_a == layer_b and overlaps(box_a, box_b)
                       for layer_a, box_a in layers_boxes(shapes[first])
                       for layer_b, box_b in layers_boxes(shapes[second])):
                    parent[root(first)] = root(second)
        tops = {root(index) for index, shape in enumerate(shapes) if shape[0] == "top"}
        macros = {root(index) for index, shape in enumerate(shapes) if shape[0] == "macro"}
        if not tops or not macros or not tops & macros:
            unrouted.append(net)
    return sorted(unrouted), len(nets)


def check_physical(checks, out, views):
    try:
        report = read_physical(out / "physical.rpt")
        log = read_text(out / "physical.log")
        lef = read_lef(views / f"{DESIGN}.lef")
    except (Unparsed, OSError) as fault:
        checks.result("physical read", False, f"unparsed: {fault}")
        return
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    # The block and the top pins
    faults = []
    if report["status"] not in ("LOCKED", "FIRM") or not report["on_grid"]:
        faults.append(f"macro {report['status']}, on the placement grid {report['on_grid']}")
    for name, pin in sorted(signals.items()):
        placed = report["pins"].get(name)
        layer, box = pin["shapes"][0]
        edge = lef_edge(box, lef["size"])
        if placed is None:
            faults.append(f"{name} has no top pin")
        elif (placed["edge"], placed["layer"]) != (edge, layer):
            faults.append(f"{name} on the {placed['edge']} edge on {placed['layer']}, its macro pin on the {edge} "
                          f"edge on {layer}")
    if report["top_pins"] != len(signals) or report.get("supplies", {}).get("VDD") != 1 \
            or report.get("supplies", {}).get("VSS") != 1:
        faults.append(f"{report['top_pins']} top pins for {len(signals)} signal pins, supplies "
                      f"{report.get('supplies')}")
    checks.result("top floorplan", not faults,
                  f"u_svr {report['status']} at ({report['origin'][0]:.3f}, {report['origin'][1]:.3f}) um on the "
                  f"placement grid, {report['top_pins']} top pins each on the die edge facing its macro pin, on its "
                  f"layer, VDD and VSS joined" if not faults else "; ".join(faults[:5]))

    # Pin access through the abstract's obstructions
    messages = [line.strip() for line in log.splitlines() if PIN_ACCESS.match(line.strip())]
    failed = dict(report["failed"])
    stopped = " (the router stops at the first pin it cannot reach, so it names one pin only)" \
        if "detailed_route" in failed and messages else ""
    checks.result("pin access", not messages and "detailed_route" not in failed,
                  "every macro pin reached by the detailed router" if not messages and "detailed_route" not in failed
                  else "; ".join(messages[:5] or [f"detailed_route failed: {failed.get('detailed_route')}"]) + stopped)

    # The abstract itself: an obstruction on a pin's own layer over or against the pin is a short at the
    # level above, whatever the router makes of it.
    covered = []
    for name, pin in sorted(signals.items()):
        layer, box = pin["shapes"][0]
        if any(obstruction_layer == layer and overlaps(box, obstruction)
               for obstruction_layer, obstruction in lef["obstructions"]):
            covered.append(name)
    checks.result("abstract pins clear", not covered,
                  f"no obstruction overlaps or touches any of the {len(signals)} signal pins on its layer"
                  if not covered else f"{len(covered)} of {len(signals)} signal pins overlapped or touched by an "
                  f"obstruction on their own layer: {', '.join(covered[:6])}")

    # The chip's redistribution layer lands on the supply straps, so no obstruction may lie over them.
    # The obstructions beside a strap may abut it.
    straps = [(name, layer, box) for name, pin in sorted(lef["pins"].items()) if pin["use"] in ("POWER", "GROUND")
              for layer, box in pin["shapes"]]
    covered = [f"{name} at {box[0]:.3f} {box[1]:.3f} on {layer}" for name, layer, box in straps
               if any(obstruction_layer == layer and min(box[2], obstruction[2]) > max(box[0], obstruction[0])
                      and min(box[3], obstruction[3]) > max(box[1], obstruction[1])
                      for obstruction_layer, obstruction in lef["obstructions"])]
    checks.result("abstract supply pins clear", bool(straps) and not covered,
                  f"no obstruction over any of the {len(straps)} supply pin shapes" if straps and not covered
                  else "no supply pin shapes" if not straps
                  else f"{len(covered)} of {len(straps)} supply pin shapes under an obstruction: {', '.join(covered[:4])}")

    # Router DRC and unrouted nets
    checks.result("global route", report["global_route"] and "global_route" not in failed,
                  "done" if report["global_route"] else "did not run to its end")
    for step, message in report["failed"]:
        checks.result(f"{step}", False, f"failed: {message}")
    violations = report["violations"]
    checks.result("router DRC", violations == 0,
                  f"{violations} violations after detailed routing, {report['threads']} threads"
                  if violations is not None else "not known, because detailed routing did not run to its end")
    try:
        unrouted, nets = unrouted_nets(out / "routed_shapes.txt")
    except (Unparsed, OSError) as fault:
        checks.result("unrouted nets", False, f"unparsed: {fault}")
        return
    ok = not unrouted and nets == report["signal_nets"] == len(signals)
    checks.result("unrouted nets", ok,
                  f"all {nets} signal nets join their top pin to their macro pin" if ok
                  else f"{len(unrouted)} of {report['signal_nets']} signal nets do not join their top pin to their "
                  f"macro pin: {', '.join(unrouted[:5])}")


# TIMING
def read_timing(path):
    report = {"slack": {}, "ports": {}, "clock_slew": {}}
    text = read_text(path)
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "slack":
                setting, check, ports = words[1:4]
                report["slack"][(setting, check, ports)] = None if words[4] == "none" else \
                    (float(words[4]), words[5], words[6])
            elif words[0] == "port":
                report["ports"][words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "mean_arrival_ps":
                report["mean"] = float(words[2])
            elif words[0] == "clock_slew_ps":
                report["clock_slew"][words[1]] = float(words[2])
            elif words[0] == "budgets":
                report["budgets"] = {words[index]: float(words[index + 1]) for index in range(1, len(words), 2)}
        except (IndexError, ValueError):
            raise Unparsed(f"{path} line {number}: {line.strip()}") from None
    if "mean" not in report or "budgets" not in report or not text.rstrip().endswith("end"):
        raise Unparsed(f"{path}: the session did not run to its end")
    for setting in ("table_point", "drivers"):
        for check in ("setup", "hold"):
            for ports in ("stk_*", "fec_*"):
                if (setting, check, ports) not in report["slack"]:
                    raise Unparsed(f"{path}: no {setting} {check} slack of {ports}")
    return report


def read_check_views(path):
    figures = {}
    for line in read_text(path).splitlines():
        found = re.match(r"(PASS|FAIL) (slow|fast) port budgets: .*slack (-?[\d.]+) ps on the [\d.]+ ps input budget;"
                         r".*slack (-?[\d.]+) ps on the [\d.]+ ps output budget", line)
        if found:
            figures[found.group(2)] = {"stk_*": float(found.group(3)), "fec_*": float(found.group(4))}
    return figures


def check_timing(checks, out, sdc, views):
    view_sdc = views / f"{DESIGN}_func.sdc"
    try:
        budgets = read_budgets(sdc, view_sdc)
    except (Unparsed, OSError) as fault:
        checks.result("budgets", False, f"unparsed: {fault}")
        budgets = None
    try:
        reference = read_check_views(out / "check_views.txt")
    except (Unparsed, OSError) as fault:
        reference = {}
        checks.result("check_views figures", False, f"unparsed: {fault}")
    for corner in CORNERS:
        try:
            report = read_timing(out / f"timing_{corner}.rpt")
        except (Unparsed, OSError) as fault:
            checks.result(f"{corner} timing read", False, f"unparsed: {fault}")
            continue
        if budgets is not None:
            used = report["budgets"]
            expected = {"period": budgets["period"], "input": budgets["input"], "output": budgets["output"],
                        "uncertainty": budgets["uncertainty"], "late_derate": budgets["late derate"],
                        "fec_load": budgets["load"]}
            faults = [f"{key} {used.get(key)} against {value} in {view_sdc.name if key == 'period' else sdc.name}"
                      for key, value in expected.items() if used.get(key) is None or abs(used[key] - value) > 1e-6]
            checks.result(f"{corner} budgets", not faults,
                          f"period {used['period']:g} ps as {view_sdc.name}, {used['input']:.0f} ps in, "
                          f"{used['output']:.0f} ps out, uncertainty {used['uncertainty']:.0f} ps, derates "
                          f"{used['early_derate']} and {used['late_derate']}, from the noted mean of {report['mean']} "
                          f"ps, as {sdc.name}" if not faults else "; ".join(faults))

        # Every port constrained
        stk = {name: value for name, value in report["ports"].items() if name.startswith("stk_")}
        fec = {name: value for name, value in report["ports"].items() if name.startswith("fec_")}
        loose = [name for name, (setup, hold) in sorted(report["ports"].items())
                 if not (math.isfinite(setup) and math.isfinite(hold) and abs(setup) < 1e20 and abs(hold) < 1e20)]
        # An empty list is written as an empty file, but a missing file means the session stopped.
        listing = out / f"unconstrained_{corner}.txt"
        if not listing.is_file():
            checks.result(f"{corner} ports constrained", False, f"{listing} missing")
            continue
        unconstrained = [line.strip() for line in listing.read_text(errors="replace").splitlines()
                         if re.match(r"\s+(u_svr/)?(stk_|fec_)", line)]
        faults = []
        if (len(stk), len(fec)) != (STK_PINS, FEC_PINS):
            faults.append(f"{len(stk)} stk_ and {len(fec)} fec_ ports reported, not {STK_PINS} and {FEC_PINS}")
        if loose:
            faults.append(f"{len(loose)} without a setup or hold check: {', '.join(loose[:5])}")
        if unconstrained:
            faults.append(f"unconstrained endpoints: {', '.join(unconstrained[:5])}")
        checks.result(f"{corner} ports constrained", not faults,
                      f"all {len(stk)} stk_ and {len(fec)} fec_ ports have a finite setup and hold slack, none among "
                      "the unconstrained endpoints" if not faults else "; ".join(faults))

        # Setup against check_views
        for ports, budget in (("stk_*", "input"), ("fec_*", "output")):
            table = report["slack"][("table_point", "setup", ports)]
            driven = report["slack"][("drivers", "setup", ports)]
            figure = reference.get(corner, {}).get(ports)
            if table is None or driven is None or figure is None:
                checks.result(f"{corner} setup {ports}", False,
                              "no setup path" if table is None or driven is None else
                              f"check_views.txt gives no {corner} slack on the {budget} budget to compare with")
                continue
            table_ok = abs(table[0] - figure) <= TABLE_POINT_TOLERANCE[ports]
            driven_ok = driven[0] >= 0 and abs(driven[0] - figure) <= DRIVER_TOLERANCE
            checks.result(f"{corner} setup {ports}", table_ok and driven_ok,
                          f"{driven[0]:.1f} ps with the drivers ({driven[2] if ports == 'stk_*' else driven[1]}, "
                          f"clock slew {report['clock_slew']['drivers']:.1f} ps), {table[0]:.2f} ps at check_views' "
                          f"table point; check_views {figure:.1f} ps on the {budget} budget: "
                          f"{table[0] - figure:+.2f} ps at the table point (limit {TABLE_POINT_TOLERANCE[ports]:g}), "
                          f"{driven[0] - figure:+.1f} ps with the drivers (limit {DRIVER_TOLERANCE:g})")

        # Hold at FF
        if corner == HOLD_CORNER:
            for ports in ("stk_*", "fec_*"):
                driven = report["slack"][("drivers", "hold", ports)]
                table = report["slack"][("table_point", "hold", ports)]
                ok = driven is not None and table is not None and driven[0] >= 0 and table[0] >= 0
                checks.result(f"{corner} hold {ports}", ok,
                              f"{driven[0]:.1f} ps with the drivers "
                              f"({driven[2] if ports == 'stk_*' else driven[1]}), {table[0]:.1f} ps at the table "
                              "point" if driven and table else f"no hold path (drivers {driven}, table point {table})")


def main():
    parser = argparse.ArgumentParser(description="Judges the reports of the sessions in which OpenROAD reads the views as the level above.")
    parser.add_argument("out", type=Path, help="folder of the sessions' reports (CHECKS_BUILD/top_read)")
    parser.add_argument("--views", type=Path, required=True, help="views folder that the sessions read")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "func.sdc",
                        help="SDC with the port budgets; default constraints/func.sdc")
    args = parser.parse_args()
    checks = Checks()
    check_physical(checks, args.out, args.views)
    check_timing(checks, args.out, args.sdc, args.views)
    if checks.failed:
        print(f"top read failed: {', '.join(checks.failed)}")
        return 1
    print("top read passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
