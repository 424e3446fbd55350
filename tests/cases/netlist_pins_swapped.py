#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^ ((?:AOI21|OAI21|AO21|OA21)x\w+?)_ASAP7_75t_S?L (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
# The inverting kinds first, as the first netlists had them; the register port of a later
# synthesis holds only the plain AND-OR kinds.
KINDS = ("AOI21", "OAI21", "AO21", "OA21")


def main():
    parser = argparse.ArgumentParser(
        description="Copies a netlist with the A1 and B inputs of one AOI21, OAI21, AO21 or OA21 gate of "
        "the register port swapped, which the equivalence check must refuse."
    )
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    matches = [match for match in CELL.finditer(text) if match.group(2).startswith("\\u_regs.")]
    matches.sort(key=lambda match: KINDS.index(re.match(r"[A-Z]+\d+", match.group(1)).group(0)))
    for match in matches:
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
    print("no AOI21, OAI21, AO21 or OA21 gate of the register port found", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
