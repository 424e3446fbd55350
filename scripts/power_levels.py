#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys
import tomllib


class Fault(Exception):
    pass


def read_run(folder):
    """Power figures of one sign-off run, from its report and its table of instances."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Fault(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if check is None:
        raise Fault(f"{path}: no power check in the run")
    if check.get("status") != "pass":
        raise Fault(f"{path}: the power check is {check.get('status')}, not pass")
    run = {"folder": folder, "top": report.get("top")}
    for key in ("power_mw", "clock_power_mw", "leakage_power_mw"):
        figure = check.get("figures", {}).get(key)
        value = figure.get("value") if isinstance(figure, dict) else None
        if not isinstance(value, (int, float)):
            raise Fault(f"{path}: no figure {key} in the power check")
        run[key] = float(value)
    run["gbaud"] = report.get("figures", {}).get("throughput_gbaud")

    # Power by cell, and the count of each cell
    run["cell_mw"] = {}
    run["cell_count"] = {}
    table = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(table) as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            if not rows.fieldnames or not {"cell", "total_w"} <= set(rows.fieldnames):
                raise Fault(f"{table}: no columns cell and total_w")
            for number, row in enumerate(rows, 2):
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    raise Fault(f"{table}:{number}: cannot read the power {row.get('total_w')!r}")
                cell = row["cell"]
                run["cell_mw"][cell] = run["cell_mw"].get(cell, 0.0) + 1000.0 * watts
                run["cell_count"][cell] = run["cell_count"].get(cell, 0) + 1
    except OSError as error:
        raise Fault(f"{table}: {error}")
    if not run["cell_mw"]:
        raise Fault(f"{table}: no instances")
    return run


def macro_power(config, seen=None):
    """power.macro_mw of a sign-off configuration, its included files first."""
    seen = seen or set()
    if config in seen:
        raise Fault(f"{config} includes itself")
    seen.add(config)
    try:
        with open(config, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Fault(f"{config}: {error}")
    included = data.get("include", [])
    macros = {}
    for path in [included] if isinstance(included, str) else included:
        macros.update(macro_power(path, seen))
    macros.update(data.get("power", {}).get("macro_mw", {}))
    return macros


def main():
    parser = argparse.ArgumentParser(
        description="Power on the workload of a top with hardened blocks, per level and in all, from the "
        "sign-off runs of the top and of the block."
    )
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--config", required=True, help="sign-off configuration of the top, for power.macro_mw")
    parser.add_argument("--block", required=True, action="append",
                        help="sign-off folder of the block, once, or once for each copy")
    parser.add_argument("--block-cell", required=True)
    parser.add_argument("--copies", type=int, required=True)
    parser.add_argument("--plan-pj", type=float, required=True, help="energy a symbol of the plan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = read_run(args.top)
        blocks = [read_run(folder) for folder in args.block]
        macros = macro_power(args.config)
        if len(blocks) not in (1, args.copies):
            raise Fault(f"{len(blocks)} block runs for {args.copies} copies")
        if top["cell_count"].get(args.block_cell, 0) != args.copies:
            raise Fault(f"{args.top}: {top['cell_count'].get(args.block_cell, 0)} instances of {args.block_cell}, "
                        f"expected {args.copies}")
        if not isinstance(top["gbaud"], (int, float)) or top["gbaud"] <= 0:
            raise Fault(f"{args.top}: no figure throughput_gbaud")
    except Fault as error:
        print(f"FAIL power levels: {error}")
        return 1

    # SIGN-OFF'S ADDITIONS
    # The top's total holds its table's instances, each macro_mw of the configuration for every
    # instance of that macro, and each block copy at its own run's power, which the table leaves out.
    copy_mw = [run["power_mw"] for run in blocks] * (args.copies if len(blocks) == 1 else 1)
    blocks_mw = sum(copy_mw)
    table_mw = sum(top["cell_mw"].values())
    macro_added_mw = sum(float(mw) * top["cell_count"].get(name, 0) for name, mw in macros.items()
                         if name != args.block_cell)
    rest_mw = top["power_mw"] - table_mw - macro_added_mw
    if abs(rest_mw - blocks_mw) > 0.01 * top["power_mw"]:
        print(f"FAIL power levels: the top's run gives {top['power_mw']:.1f} mW, its instances {table_mw:.1f} mW "
              f"and macro_mw {macro_added_mw:.1f} mW, which leaves {rest_mw:.1f} mW, but the {args.copies} "
              f"{args.block_cell} runs give {blocks_mw:.1f} mW")
        return 1
    top_own_mw = top["power_mw"] - blocks_mw
    total_mw = top["power_mw"]
    gbaud = float(top["gbaud"])
    plan_mw = args.plan_pj * gbaud

    rows = [
        ("level", "power_mw", "clock_mw", "leakage_mw", "run"),
        (f"{args.block_cell}, one copy", f"{blocks[0]['power_mw']:.1f}", f"{blocks[0]['clock_power_mw']:.1f}",
         f"{blocks[0]['leakage_power_mw']:.2f}", blocks[0]["folder"]),
        (f"{args.block_cell}, {args.copies} copies", f"{blocks_mw:.1f}", "", "", ""),
        (f"{top['top']} own", f"{top_own_mw:.1f}", f"{top['clock_power_mw']:.1f}",
         f"{top['leakage_power_mw']:.2f}", top["folder"]),
        ("all", f"{total_mw:.1f}", "", "", ""),
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join("\t".join(row) for row in rows) + "\n")
    for row in rows:
        print(f"{row[0]:<28s} {row[1]:>9s} {row[2]:>9s} {row[3]:>10s}  {row[4]}")
    print(f"own part of the top: {top_own_mw:.1f} mW, of which {macro_added_mw:.1f} mW macro_mw of its macros; "
          f"the block copies' {blocks_mw:.1f} mW are their runs' power, {top['cell_mw'].get(args.block_cell, 0):.2f} mW "
          f"at their pins in the top's table")
    print(f"energy {total_mw / gbaud:.2f} pJ a symbol at {gbaud:.2f} GBd; {total_mw:.1f} mW against the plan's "
          f"{plan_mw:.1f} mW at {args.plan_pj:g} pJ a symbol ({100.0 * (total_mw / plan_mw - 1):+.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
