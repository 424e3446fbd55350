#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

TOTAL_PCT = 3.0
TOP_PCT = 2.4
LANE_PCT = 0.6
RAILS = ("VDD", "VSS")
LANE_INSTANCE = re.compile(r"^g_lane\[(\d+)\]\.u_lane$")


class InputError(Exception):
    pass


def supply_volts(folder):
    path = os.path.join(folder, "VDD.log")
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", text, re.M)
    if not match:
        raise InputError(f"{path}: no supply voltage line")
    try:
        volts = float(match.group(1))
    except ValueError:
        raise InputError(f"{path}: cannot parse the supply voltage {match.group(1)!r}")
    if volts <= 0:
        raise InputError(f"{path}: supply voltage {volts} V")
    return volts


def voltage_rows(folder, rail):
    """(instance, x, y, volts) of every pin row of the solver's voltage file of a rail."""
    path = os.path.join(folder, f"{rail}.voltage.csv")
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    rows = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        columns = ("Instance", "X location", "Y location", "Voltage")
        if header is None or any(column not in header for column in columns):
            raise InputError(f"{path}: no header with {', '.join(columns)}")
        where = [header.index(column) for column in columns]
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                rows.append((fields[where[0]].replace("\\", ""), float(fields[where[1]]), float(fields[where[2]]),
                             float(fields[where[3]])))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {','.join(fields)!r}")
    if not rows:
        raise InputError(f"{path}: no pin rows")
    return rows


def drop(rail, volts, supply):
    return supply - volts if rail == "VDD" else volts


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each lane copy: the top's drop at its supply "
                                                 "pins plus the lane's own worst drop.")
    parser.add_argument("--top-ir", required=True, help="ir folder of the top's sign-off run")
    parser.add_argument("--lane-ir", required=True, help="ir folder of the lane's sign-off run")
    parser.add_argument("--lanes", type=int, default=12, help="lane copies that the top must hold")
    args = parser.parse_args()

    faults = []
    table = []
    try:
        supply = supply_volts(args.top_ir)
        lane_supply = supply_volts(args.lane_ir)
        if abs(supply - lane_supply) > 1e-6:
            raise InputError(f"supplies differ: top {supply} V, lane {lane_supply} V")
        for rail in RAILS:
            lane_rows = voltage_rows(args.lane_ir, rail)
            lane_worst = max(lane_rows, key=lambda row: drop(rail, row[3], supply))
            lane_drop = drop(rail, lane_worst[3], supply)
            copies = {}
            for row in voltage_rows(args.top_ir, rail):
                match = LANE_INSTANCE.match(row[0])
                if match:
                    copies.setdefault(int(match.group(1)), []).append(row)
            missing = [copy for copy in range(args.lanes) if copy not in copies]
            if missing:
                raise InputError(f"{args.top_ir}/{rail}.voltage.csv: no row for lane copies "
                                 f"{', '.join(map(str, missing))}")
            extra = sorted(set(copies) - set(range(args.lanes)))
            if extra:
                raise InputError(f"{args.top_ir}/{rail}.voltage.csv: rows for lane copies beyond {args.lanes - 1}: "
                                 f"{', '.join(map(str, extra))}")
            for copy in range(args.lanes):
                worst = max(copies[copy], key=lambda row: drop(rail, row[3], supply))
                top_drop = drop(rail, worst[3], supply)
                table.append((copy, rail, top_drop, lane_drop, worst, len(copies[copy])))
            print(f"lane worst {rail}: {1e3 * lane_drop:.2f} mV ({100 * lane_drop / supply:.3f}%) at "
                  f"{lane_worst[0]} ({lane_worst[1]:.3f}, {lane_worst[2]:.3f}) of the lane")
    except InputError as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    print(f"supply {supply} V; limits: {TOTAL_PCT}% in all, top {TOP_PCT}%, lane {LANE_PCT}%")
    print(f"{'copy':<6}{'rail':<6}{'top mV':>8}{'top %':>8}{'lane mV':>9}{'lane %':>8}{'sum mV':>8}{'sum %':>8}"
          f"  top's worst pin row (of rows)")
    for copy, rail, top_drop, lane_drop, worst, rows in table:
        total = top_drop + lane_drop
        shares = [100 * value / supply for value in (top_drop, lane_drop, total)]
        print(f"{copy:<6}{rail:<6}{1e3 * top_drop:>8.2f}{shares[0]:>8.3f}{1e3 * lane_drop:>9.2f}{shares[1]:>8.3f}"
              f"{1e3 * total:>8.2f}{shares[2]:>8.3f}  ({worst[1]:.3f}, {worst[2]:.3f}) of {rows}")
        for name, share, limit in (("in all", shares[2], TOTAL_PCT), ("top", shares[0], TOP_PCT),
                                   ("lane", shares[1], LANE_PCT)):
            if share > limit:
                faults.append(f"lane copy {copy} {rail} {name} {share:.3f}% over {limit}%")
    worst = max(table, key=lambda row: row[2] + row[3])
    print(f"worst: copy {worst[0]} {worst[1]} {1e3 * (worst[2] + worst[3]):.2f} mV "
          f"({100 * (worst[2] + worst[3]) / supply:.3f}%)")
    if faults:
        for fault in faults:
            print(f"FAIL ir_sum: {fault}")
        return 1
    print(f"PASS ir_sum: {len(table)} copy rails within {TOTAL_PCT}% in all and the split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
