#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

LINKED = ("place.rpt", "platform", "bump_map.txt")


def main():
    parser = argparse.ArgumentParser(
        description="Copies a placed twelve-lane top with lane 3 moved one row north of its band, which "
        "scripts/check_floorplan_x12.py must refuse (lanes)."
    )
    parser.add_argument("build", help="placed build folder of the twelve-lane top")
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
    lane = re.compile(r"(- g_lane\\\[3\\\]\.u_lane svr_lane_x12 \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \))")
    moved, count = lane.subn(lambda found: f"{found.group(1)}{found.group(2)} {int(found.group(3)) + 270}"
                             f"{found.group(4)}", text)
    if count != 1:
        raise SystemExit(f"{build / 'placed.def'}: lane 3 found {count} times")
    (out / "placed.def").write_text(moved)


if __name__ == "__main__":
    main()
