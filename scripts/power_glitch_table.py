#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import (REGISTER_CELL, InputError, Netlist, groups_of, ordered_groups,  # noqa: E402
                          read_power)

REPORT_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+0-9.eE]+)"
REPORT_LINE = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[0-9.]+%$")


def read_report(path):
    """{group: (internal, switching, leakage, total)} in mW from a report_power log."""
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    found = {}
    for line in text.splitlines():
        match = REPORT_LINE.match(line.strip())
        if match and match.group(1) in REPORT_GROUPS:
            found[match.group(1)] = tuple(float(value) * 1e3 for value in match.groups()[1:])
    missing = [group for group in REPORT_GROUPS if group not in found]
    if missing:
        raise InputError(f"{path}: no report_power line for {', '.join(missing)}")
    return found


def read_activity(path):
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            activity[fields[0]] = float(fields[1])
    return activity


def main():
    parser = argparse.ArgumentParser(description="Power of the zero-delay and the timed run side by side.")
    parser.add_argument("--zero", required=True, help="folder of the zero-delay run")
    parser.add_argument("--timed", required=True, help="folder of the timed run")
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        reports = {run: read_report(os.path.join(folder, "power.log"))
                   for run, folder in (("zero", args.zero), ("timed", args.timed))}
        tables = {run: read_power(os.path.join(folder, "instances.tsv"))
                  for run, folder in (("zero", args.zero), ("timed", args.timed))}
        activity = {run: read_activity(os.path.join(folder, "pins.txt"))
                    for run, folder in (("zero", args.zero), ("timed", args.timed))}
        netlist = Netlist(args.netlist)
        group = groups_of(netlist)
        if set(tables["zero"]) != set(tables["timed"]):
            raise InputError("the two power tables hold different instances")
        if set(activity["zero"]) != set(activity["timed"]):
            raise InputError("the two activity files hold different pins")
    except InputError as error:
        print(f"FAIL power glitch table: {error}")
        return 1

    # REPORT_POWER GROUPS
    print(f"{'report_power, mW':<16}{'internal':>22}{'switching':>22}{'leakage':>12}{'total':>22}")
    print(f"{'':<16}" + f"{'zero':>8}{'timed':>8}{'+%':>6}" * 2 + f"{'zero':>12}" + f"{'zero':>8}{'timed':>8}{'+%':>6}")
    for name in REPORT_GROUPS:
        zero, timed = reports["zero"][name], reports["timed"][name]
        cells = []
        for column in (0, 1, 3):
            rise = 100.0 * (timed[column] - zero[column]) / zero[column] if zero[column] else 0.0
            cells.append(f"{zero[column]:>8.3f}{timed[column]:>8.3f}{rise:>6.1f}")
        print(f"{name:<16}{cells[0]}{cells[1]}{zero[2]:>12.3f}{cells[2]}")
    total_zero, total_timed = reports["zero"]["Total"][3], reports["timed"]["Total"][3]
    print(f"glitch power {total_timed - total_zero:.3f} mW, {100.0 * (total_timed - total_zero) / total_zero:.1f}% "
          f"of the zero-delay total")
    print()

    # DESIGN GROUPS
    rows = {run: collections.Counter() for run in tables}
    for run, table in tables.items():
        for instance, (cell, values) in table.items():
            rows[run][group.get(instance, "fill and taps")] += values[3] * 1e3
    print(f"{'group, mW':<24}{'zero':>9}{'timed':>9}{'added':>9}{'+%':>7}")
    for name in ordered_groups(group.values()) + ["fill and taps"]:
        zero, timed = rows["zero"][name], rows["timed"][name]
        if not zero and not timed:
            continue
        rise = 100.0 * (timed - zero) / zero if zero else 0.0
        print(f"{name:<24}{zero:>9.3f}{timed:>9.3f}{timed - zero:>9.3f}{rise:>7.1f}")
    print()

    # TRANSITIONS
    # A register output changes once a cycle at most in either run, so the same counts on every one
    # show that the timed run went through the same states as the zero-delay run.
    outputs = [f"{instance}/QN" for instance, cell in netlist.cells.items() if REGISTER_CELL.match(cell)]
    outputs = [pin for pin in outputs if pin in activity["zero"]]
    differing = [pin for pin in outputs if abs(activity["zero"][pin] - activity["timed"][pin]) > 1e-6]
    sum_zero = sum(activity["zero"].values())
    sum_timed = sum(activity["timed"].values())
    print(f"pin transitions per ns: zero {sum_zero:.1f}, timed {sum_timed:.1f}, "
          f"+{100.0 * (sum_timed - sum_zero) / sum_zero:.1f}%")
    print(f"register outputs with other transition counts in the timed run: {len(differing)} of {len(outputs)}"
          + (f", such as {differing[0]}" if differing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
