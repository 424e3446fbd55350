#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copies the scan chain list with two flops of chain 0 swapped (positions 10 and 20), "
        "which the scan shift check must refuse."
    )
    parser.add_argument("chains")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.chains) as handle:
        lines = handle.read().split("\n")
    header = next((index for index, line in enumerate(lines) if line.startswith("chain 0 ")), None)
    if header is None or header + 21 >= len(lines) or not lines[header + 21].startswith("  "):
        print(f"{args.chains}: no chain 0 of 20 flops or more", file=sys.stderr)
        return 1
    first, second = header + 11, header + 21
    lines[first], lines[second] = lines[second], lines[first]
    with open(args.copy, "w") as handle:
        handle.write("\n".join(lines))
    print(f"swapped {lines[second].strip()} and {lines[first].strip()} in chain 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
