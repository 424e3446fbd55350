#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 28.0

FLAVOURS = ("L", "R", "SL", "SRAM")


def flavour_counts(path):
    """Cell instances of the standard-cell library by flavour suffix, and the text."""
    text = open(path).read()
    counts = dict.fromkeys(FLAVOURS, 0)
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", text, re.M):
        counts[match.group(2)] += 1
    return counts, text


def main():
    # A hardened block counts once for each of its instances in the netlist, with the cells of its
    # own netlist: --block MODULE=NETLIST, as often as there are blocks.
    arguments = sys.argv[1:]
    blocks = []
    while len(arguments) >= 2 and arguments[-2] == "--block" and "=" in arguments[-1]:
        blocks.insert(0, arguments[-1].split("=", 1))
        arguments = arguments[:-2]
    if len(arguments) != 1:
        print("usage: check_vt_mix.py NETLIST.v [--block MODULE=NETLIST.v ...]")
        return 2
    path = arguments[0]
    try:
        counts, text = flavour_counts(path)
    except OSError as error:
        print(f"FAIL vt_mix: cannot read {path}: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_mix: no ASAP7 cell instance found in {path}")
        return 1

    for module, block_path in blocks:
        copies = len(re.findall(rf"^\s*{re.escape(module)}\s+\S+\s*\(", text, re.M))
        if copies == 0:
            print(f"FAIL vt_mix: no instance of {module} in {path}")
            return 1
        try:
            block, _ = flavour_counts(block_path)
        except OSError as error:
            print(f"FAIL vt_mix: cannot read {block_path}: {error}")
            return 1
        block_total = sum(block.values())
        if block_total == 0:
            print(f"FAIL vt_mix: no ASAP7 cell instance found in {block_path}")
            return 1
        print(f"vt_mix: {module}: {block_total} cells, SLVT {block['SL']} ({100.0 * block['SL'] / block_total:.1f}%), "
              f"{copies} instances")
        print(f"vt_mix: {path} alone: {total} cells, SLVT {counts['SL']} ({100.0 * counts['SL'] / total:.1f}%)")
        for flavour in FLAVOURS:
            counts[flavour] += copies * block[flavour]
        total = sum(counts.values())

    share = 100.0 * counts["SL"] / total
    print(f"vt_mix: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%), limit {LIMIT_PCT}%")
    if share > LIMIT_PCT:
        print("FAIL vt_mix: SLVT share over the limit")
        return 1
    print("PASS vt_mix")
    return 0


if __name__ == "__main__":
    sys.exit(main())
