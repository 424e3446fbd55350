#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def strap_centres(lef_text, net, layer):
    found = re.search(rf"PIN {net}\b(.*?)END {net}\b", lef_text, re.S)
    if not found:
        raise SystemExit(f"no pin {net} in the abstract")
    centres = set()
    current = None
    for line in found.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            x0, _, x1, _ = (float(value) for value in words[1:5])
            centres.add(round((x0 + x1) / 2, 3))
    if not centres:
        raise SystemExit(f"no {layer} shape on pin {net} in the abstract")
    return sorted(centres)


def main():
    parser = argparse.ArgumentParser(
        description="Writes the lane's power sources for sign-off: a point on each M5 strap of the abstract "
        "wherever an M6 strap of the top's grid of the same net crosses it, with the lane at the bottom of the core."
    )
    parser.add_argument("lef", help="the lane's abstract")
    parser.add_argument("--height", type=float, default=30.780)
    parser.add_argument("--pitch", type=float, default=2.304, help="M6 strap pitch of the top's grid")
    parser.add_argument("--offset", type=float, default=0.5, help="lower edge of the first VDD strap")
    parser.add_argument("--width", type=float, default=0.288)
    parser.add_argument("--spacing", type=float, default=0.864)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    first = {"VDD": args.offset + args.width / 2,
             "VSS": args.offset + args.width + args.spacing + args.width / 2}
    print("# Written by scripts/lane_power_sources.py from the lane's abstract")
    for net in ("VDD", "VSS"):
        rows = []
        y = first[net]
        while y < args.height:
            rows.append(y)
            y += args.pitch
        print(f"sources.{net} = [")
        for x in strap_centres(text, net, "M5"):
            for y in rows:
                print(f'  ["M5", {x:.3f}, {y:.3f}],')
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
