#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

LINKED = ("floorplan.def", "floorplan.rpt", "place.rpt", "platform")
SWAPPED = ("stk_data[0]", "stk_data[1]")


def main():
    parser = argparse.ArgumentParser(
        description="Copies a placed build with stk_data[0] and stk_data[1] in each other's places on the west "
        "edge, which scripts/check_floorplan.py must refuse (pin files)."
    )
    parser.add_argument("build", help="placed build folder")
    parser.add_argument("out", help="folder for the bad copy")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in LINKED:
        link = out / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(build / name)

    text = (build / "placed.def").read_text()
    found = []
    for name in SWAPPED:
        pin = re.compile(rf"- {re.escape(name)} .*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)", re.S)
        match = pin.search(text)
        if not match:
            raise SystemExit(f"{name} not found in placed.def")
        found.append(match)
    if found[0].group(1) == found[1].group(1):
        raise SystemExit(f"{' and '.join(SWAPPED)} stand in one place already")

    # Each pin keeps its shape and takes the other's origin, later span first so the earlier one stays put.
    for match, other in sorted(zip(found, reversed(found)), key=lambda pair: pair[0].start(1), reverse=True):
        text = text[:match.start(1)] + other.group(1) + text[match.end(1):]
    (out / "placed.def").write_text(text)
    print(f"wrote {out / 'placed.def'} with {' and '.join(SWAPPED)} swapped")


if __name__ == "__main__":
    main()
