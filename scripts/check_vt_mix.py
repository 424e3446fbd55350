#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 28.0

def main():
    if len(sys.argv) != 2:
        print("usage: check_vt_mix.py NETLIST.v")
        return 2
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL vt_mix: cannot read {path}: {error}")
        return 1

    # cell instances of the standard-cell library, by flavour suffix
    counts = {"L": 0, "R": 0, "SL": 0, "SRAM": 0}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_(L|R|SL|SRAM))\s+\S+\s*\(", text, re.M):
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL vt_mix: no ASAP7 cell instance found in {path}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"vt_mix: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%), limit {LIMIT_PCT}%")
    if share > LIMIT_PCT:
        print("FAIL vt_mix: SLVT share over the limit")
        return 1
    print("PASS vt_mix")
    return 0

if __name__ == "__main__":
    sys.exit(main())
