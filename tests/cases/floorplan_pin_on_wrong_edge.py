#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

LINKED = ("floorplan.def", "floorplan.rpt", "place.rpt", "platform")


def main():
    parser = argparse.ArgumentParser(
        description="Copies a placed build with stk_data[0] moved from the west edge to the north one, "
        "which scripts/check_floorplan.py must refuse (pin sides and lane order)."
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
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    top = int(die.group(4))
    pin = re.compile(r"(- stk_data\[0\] .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \w+)", re.S)
    found = pin.search(text)
    if not found:
        raise SystemExit("stk_data[0] not found in placed.def")
    # The pin keeps its shape, with its top on the die's north edge.
    half_height = 12
    moved = f"{found.group(1)}{int(die.group(3)) // 2} {top - half_height}{found.group(4)}"
    text = text[:found.start()] + moved + text[found.end():]
    (out / "placed.def").write_text(text)
    print(f"wrote {out / 'placed.def'} with stk_data[0] on the north edge")


if __name__ == "__main__":
    main()
