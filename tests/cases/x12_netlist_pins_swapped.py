#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*(AOI21x1|OAI21x1)_ASAP7_75t_S?L (\\\S+ |\S+) \((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(
        description="Copies a netlist with the A1 and B inputs of the first AOI21 or OAI21 gate under a "
        "prefix swapped, which the level's equivalence check must refuse."
    )
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--prefix", required=True, help="start of the instance name, such as u_regs.")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    for match in CELL.finditer(text):
        if not match.group(2).lstrip("\\").startswith(args.prefix):
            continue
        pins = match.group(3)
        first = re.search(r"\.A1\(([^()]*)\)", pins)
        other = re.search(r"\.B\(([^()]*)\)", pins)
        if not first or not other or first.group(1) == other.group(1):
            continue
        swapped = pins.replace(first.group(0), ".A1(@B@)").replace(other.group(0), ".B(@A1@)")
        swapped = swapped.replace("@B@", other.group(1)).replace("@A1@", first.group(1))
        start, end = match.span(3)
        with open(args.copy, "w") as handle:
            handle.write(text[:start] + swapped + text[end:])
        print(f"swapped A1 and B of {match.group(1)} {match.group(2).strip()}")
        return 0
    print(f"no AOI21 or OAI21 gate under {args.prefix} found", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
