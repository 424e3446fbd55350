#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# The stack is cut at M7, so M8, M9 and the cuts V7 (M7 to M8), V8 and V9 (M9 to the pad) must be empty.
FORBIDDEN = ("M8", "M9", "V7", "V8", "V9")


def forbidden_layers(lyp):
    # Entries of the kit's layer properties read '80 / 0 M8 drawing' with the source '80/0@1'.
    # Every datatype of a forbidden layer's number counts, pins and labels too.
    numbers = {}
    for entry in ElementTree.parse(lyp).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        found = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(\S+)", name)
        if not found or not re.match(r"\d+/\d+", source):
            continue
        layer = int(found.group(1))
        if found.group(3) in FORBIDDEN:
            numbers.setdefault(found.group(3), set()).add(layer)
    missing = [name for name in FORBIDDEN if name not in numbers]
    if missing:
        raise SystemExit(f"{lyp}: no layer number for {', '.join(missing)}")
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Fails if a GDS has any shape on M8, M9, V7, V8 or V9.")
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--kit", default="/opt/orfs/flow/platforms/asap7", help="stock ASAP7 platform folder")
    args = parser.parse_args()

    lyp = Path(args.kit) / "KLayout/asap7.lyp"
    if not lyp.is_file():
        raise SystemExit(f"missing {lyp}")
    numbers = forbidden_layers(lyp)
    name_of = {layer: name for name, layers in numbers.items() for layer in layers}

    failed = False
    for path in args.gds:
        if not Path(path).is_file():
            print(f"{path}: missing")
            failed = True
            continue
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if not tops:
            print(f"{path}: no top cell")
            failed = True
            continue
        faults = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in name_of:
                continue
            for top in tops:
                count = 0
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    if count == 0:
                        box = shapes.shape().dbbox().transformed(shapes.dtrans())
                        where = f"{shapes.cell().name} at {box}"
                    count += 1
                    shapes.next()
                if count:
                    faults.append(f"{name_of[info.layer]} ({info.layer}/{info.datatype}): {count} shape{'' if count == 1 else 's'} in {top.name}, "
                                  f"first in {where}")
        for fault in faults:
            print(f"{path}: {fault}")
        checked = ", ".join(f"{name} {sorted(numbers[name])}" for name in FORBIDDEN)
        if faults:
            failed = True
        else:
            print(f"{path}: no shape on {checked}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
