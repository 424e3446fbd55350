#!/usr/bin/env python3
"""Holds the placed twelve-lane top to its floorplan: the outline of the specification, the twelve
hardened lanes in their bands and columns with their pins towards the spine and hard blockages over
them, the twelve SRAMs, the region densities, the pin sides, the routing layers and the bump map
against the plan's grid. The readers and the pin, layer and legality rules are those of the
six-lane check (scripts/check_floorplan.py)."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as base  # noqa: E402

# The outline at the RTL freeze: specification, "Twelve-lane derivative", "Core size"
DIE_UM = (302.400, 189.000)
CORE_UM = (298.080, 184.680)
LANES = 12
LANE_MASTER = "svr_lane_x12"
SRAMS = 12
TOLERANCE = 0.0005                       # um
# The plan's bumps: each rail on a 50 um grid, the other rail's half a pitch off it in both
# directions, so at most one bump a rail per 2,500 um2 of die, no two of a rail closer than 50 um
# and none of the other rail closer than 35.4 um.
BUMP_AREA_UM2 = 2500.0
BUMP_PITCH_UM = 50.0


def size(box):
    return box[2] - box[0], box[3] - box[1]


def check_outline(checks, design):
    die = size(design["die"])
    core = size(base.core_box(design))
    ok = all(abs(a - b) <= TOLERANCE for a, b in zip(die + core, DIE_UM + CORE_UM))
    checks.result("outline", ok, f"die {die[0]:.3f} x {die[1]:.3f} um, core {core[0]:.3f} x {core[1]:.3f} um; "
                  f"the specification's {DIE_UM[0]:.3f} x {DIE_UM[1]:.3f} and {CORE_UM[0]:.3f} x {CORE_UM[1]:.3f}")


def check_lanes(checks, design, macros):
    core = base.core_box(design)
    faults = []
    lanes = {}
    for name, component in design["components"].items():
        found = re.match(r"g_lane\[(\d+)\]\.u_lane$", name)
        if found:
            lanes[int(found.group(1))] = component
            if component["master"] != LANE_MASTER:
                faults.append(f"{name} is a {component['master']}")
    if sorted(lanes) != list(range(LANES)):
        checks.result("lanes", False, f"lane copies {sorted(lanes)}, not 0 to {LANES - 1}")
        return
    lane_width, lane_height = macros[LANE_MASTER]["size"]
    boxes = {lane: base.instance_box(component, macros) for lane, component in lanes.items()}
    columns = {0: set(), 1: set()}
    for lane, component in sorted(lanes.items()):
        x, y, orient = component["place"]
        band, column = divmod(lane, 2)
        columns[column].add((round(x, 6), orient))
        if abs(y - (core[1] + band * lane_height)) > TOLERANCE:
            faults.append(f"lane {lane} at y {y:.3f} um, not band {band} at {core[1] + band * lane_height:.3f}")
        box = boxes[lane]
        if box[0] < core[0] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            faults.append(f"lane {lane} leaves the core")
        side = base.pin_side(component, macros)
        if side != ("east" if column == 0 else "west"):
            faults.append(f"lane {lane} in the {'west' if column == 0 else 'east'} column has its pins {side}")
    for column, places in columns.items():
        if len(places) != 1:
            faults.append(f"the {'west' if column == 0 else 'east'} column's lanes stand at {sorted(places)}")
    if not faults and min(box[0] for lane, box in boxes.items() if lane % 2) \
            < max(box[2] for lane, box in boxes.items() if lane % 2 == 0):
        faults.append("the east column overlaps the west column")
    checks.result("lanes", not faults, f"{LANES} copies of {LANE_MASTER} ({lane_width:.3f} x {lane_height:.3f} um) "
                  "in bands from the core's foot, even lanes west and odd lanes east, pins towards the spine"
                  if not faults else "; ".join(faults[:10]))

    hard = [blockage["box"] for blockage in design["blockages"] if not blockage["soft"]]
    open_lanes = [lane for lane, box in sorted(boxes.items()) if not base.covered(box, hard)]
    checks.result("lane blockages", not open_lanes, "every lane under hard placement blockages" if not open_lanes
                  else f"lanes {open_lanes} not wholly under hard placement blockages")
    return boxes


def check_srams(checks, design, macros, lane_boxes, grid):
    core = base.core_box(design)
    srams = {name: base.instance_box(component, macros) for name, component in design["components"].items()
             if macros[component["master"]]["class"].startswith("BLOCK") and component["master"] != LANE_MASTER}
    faults = []
    if len(srams) != SRAMS:
        faults.append(f"{len(srams)} SRAMs, not {SRAMS}")
    for name, box in sorted(srams.items()):
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE \
                or box[3] > core[3] + TOLERANCE:
            faults.append(f"{name} leaves the core")
        if any(abs(value / grid - round(value / grid)) > 1e-6 for value in box[:2]):
            faults.append(f"{name} off the {grid} um grid")
    blocks = list(srams.items()) + [(f"lane {lane}", box) for lane, box in (lane_boxes or {}).items()]
    for index, (name, box) in enumerate(blocks):
        for other, other_box in blocks[index + 1:]:
            if base.overlaps(box, other_box):
                faults.append(f"{name} overlaps {other}")
    checks.result("srams", not faults, f"{len(srams)} SRAMs inside the core on the {grid} um grid, "
                  "apart from each other and from the lanes" if not faults else "; ".join(faults[:10]))


def check_density(checks, place_report):
    block = re.search(r"^# region density after global placement.*?\n(.*?)(?=^#|\Z)", place_report, re.S | re.M)
    if not block:
        checks.result("density", False, "place.rpt has no region density after global placement")
        return
    densities = {}
    for line in block.group(1).splitlines():
        words = line.split()
        if words[:1] == ["density"] and len(words) == 5:
            densities[words[1]] = float(words[4])
        elif words[:1] == ["density"]:
            checks.result("density", False, f"place.rpt: cannot read '{line}'")
            return
    if not densities:
        checks.result("density", False, "place.rpt lists no region density")
        return
    over = {name: value for name, value in densities.items() if value > base.REGION_DENSITY_PCT}
    worst = max(densities, key=densities.get)
    checks.result("density", not over, f"worst {worst} {densities[worst]:.1f}% of {len(densities)} regions, "
                  f"limit {base.REGION_DENSITY_PCT}%" if not over else f"over {base.REGION_DENSITY_PCT}%: {over}")


def read_bump_map(path):
    bumps = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3 or not re.fullmatch(r"VDD|VSS", words[0]):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        bumps.setdefault(words[0], []).append((float(words[1]), float(words[2])))
    return bumps


def check_bumps(checks, design, path):
    try:
        bumps = read_bump_map(path)
    except ValueError as error:
        checks.result("bumps", False, str(error))
        return
    if sorted(bumps) != ["VDD", "VSS"]:
        checks.result("bumps", False, f"{path} has bumps on {sorted(bumps)}, not on VDD and VSS")
        return
    die = design["die"]
    area = (die[2] - die[0]) * (die[3] - die[1])
    allowed = int(area / BUMP_AREA_UM2 + 1e-9)
    faults = []
    nearest_own = nearest_other = float("inf")
    for rail, points in sorted(bumps.items()):
        other = bumps["VSS" if rail == "VDD" else "VDD"]
        if len(points) > allowed:
            faults.append(f"{rail} has {len(points)} bumps, over the {allowed} of one per {BUMP_AREA_UM2:,.0f} um2")
        for index, (x, y) in enumerate(points):
            if not (die[0] < x < die[2] and die[1] < y < die[3]):
                faults.append(f"{rail} bump at {x:.3f} {y:.3f} outside the die")
            for other_index, (u, v) in enumerate(points):
                if other_index != index:
                    nearest_own = min(nearest_own, ((x - u) ** 2 + (y - v) ** 2) ** 0.5)
            for u, v in other:
                nearest_other = min(nearest_other, ((x - u) ** 2 + (y - v) ** 2) ** 0.5)
    if nearest_own < BUMP_PITCH_UM - TOLERANCE:
        faults.append(f"two bumps of a rail {nearest_own:.1f} um apart, under {BUMP_PITCH_UM:.0f} um")
    least_other = BUMP_PITCH_UM / 2 ** 0.5
    if nearest_other < least_other - TOLERANCE:
        faults.append(f"bumps of the two rails {nearest_other:.1f} um apart, under {least_other:.1f} um")
    detail = (f"{len(bumps['VDD'])} VDD and {len(bumps['VSS'])} VSS bumps against {allowed} a rail, "
              f"a rail's nearest {nearest_own:.1f} um, the other rail's {nearest_other:.1f} um")
    checks.result("bumps", not faults, detail if not faults else "; ".join(faults[:4]))


def main():
    parser = argparse.ArgumentParser(description="Holds the placed twelve-lane top to its floorplan.")
    parser.add_argument("build", help="build folder with placed.def, place.rpt and platform/")
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract")
    parser.add_argument("--def", dest="def_file", help="placed DEF to check; default BUILD/placed.def")
    parser.add_argument("--bump-map", help="bump map to check; default BUILD/bump_map.txt")
    args = parser.parse_args()

    build = Path(args.build)
    platform = build / "platform"
    placed = Path(args.def_file) if args.def_file else build / "placed.def"
    bump_map = Path(args.bump_map) if args.bump_map else build / "bump_map.txt"
    inputs = [placed, build / "place.rpt", platform / "tech.lef", Path(args.lane_lef), bump_map]
    missing = [str(path) for path in inputs if not path.is_file()]
    lefs = sorted(path for path in platform.glob("*.lef") if path.name != "tech.lef")
    if not lefs:
        missing.append(f"{platform}/*.lef")
    if missing:
        print("FAIL inputs: missing " + ", ".join(missing))
        return 1
    macros = base.read_lef(lefs + [Path(args.lane_lef)])
    design = base.read_def(placed)
    unknown = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in macros})
    if unknown:
        print("FAIL inputs: masters without a LEF: " + ", ".join(unknown[:5]))
        return 1
    design["row_height"] = min(macro["size"][1] for macro in macros.values() if macro["class"].startswith("CORE"))
    if not design["rows"] or not design["components"]:
        print(f"FAIL inputs: {placed} has no rows or no components")
        return 1

    checks = base.Checks()
    check_outline(checks, design)
    lane_boxes = check_lanes(checks, design, macros)
    check_srams(checks, design, macros, lane_boxes, base.manufacturing_grid(platform / "tech.lef"))
    check_density(checks, (build / "place.rpt").read_text())
    base.check_pins(checks, design, LANES)
    base.check_layers(checks, design, platform / "tech.lef")
    check_bumps(checks, design, bump_map)
    if checks.failed:
        print(f"floorplan check failed: {', '.join(checks.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
