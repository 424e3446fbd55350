#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copies the lane's chain list and the top's with two flops of the lane's segment swapped "
        "(positions 10 and 20) alike in both, which the scan shift of the flat netlist must refuse."
    )
    parser.add_argument("top_chains")
    parser.add_argument("lane_chains")
    parser.add_argument("top_copy")
    parser.add_argument("lane_copy")
    args = parser.parse_args()

    with open(args.lane_chains) as handle:
        lane = handle.read().split("\n")
    header = next((index for index, line in enumerate(lane) if line.startswith("chain ")), None)
    if header is None or header + 21 >= len(lane) or not lane[header + 21].startswith("  "):
        print(f"{args.lane_chains}: no chain of 20 flops or more", file=sys.stderr)
        return 1
    first, second = lane[header + 11].strip(), lane[header + 21].strip()
    lane[header + 11], lane[header + 21] = lane[header + 21], lane[header + 11]

    with open(args.top_chains) as handle:
        top = handle.read().split("\n")
    swapped = 0
    for index, line in enumerate(top):
        match = re.fullmatch(r"(\s+g_lane\[\d+\]\.u_lane\.)(\S+)\s*", line)
        if match and match.group(2) in (first, second):
            top[index] = match.group(1) + (second if match.group(2) == first else first)
            swapped += 1
    if swapped == 0 or swapped % 2:
        print(f"{args.top_chains}: {swapped} lines name {first} or {second} in a lane segment", file=sys.stderr)
        return 1

    with open(args.lane_copy, "w") as handle:
        handle.write("\n".join(lane))
    with open(args.top_copy, "w") as handle:
        handle.write("\n".join(top))
    print(f"swapped {first} and {second} in the lane's chain and in {swapped // 2} lane segments of the top's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
