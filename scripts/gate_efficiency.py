#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from clock_gating import clock_source
from power_groups import GATE_CELL, REGISTER_CELL, InputError, Netlist, groups_of, ordered_groups

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<name>(?:[^"\\]|\\.)+)\)" \{(?P<toggles>\S+) (?P<duty>\S+)\}$')


def read_activity(path):
    """Toggle rate and duty of every pin and port, keyed as instance.pin with Tcl escapes removed."""
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    activity = {}
    with handle:
        in_applier = False
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if in_applier or not text:
                continue

            # The file ends with the loop that hands the table to the power run, which is not data.
            if text.startswith("foreach "):
                in_applier = True
                continue

            match = ACTIVITY_LINE.match(text)
            if match is None:
                raise InputError(f"{path}:{number}: cannot parse {text[:100]!r}")
            try:
                toggles = float(match.group("toggles"))
                duty = float(match.group("duty"))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {text[:100]!r}")
            if not 0.0 <= duty <= 1.0 + 1e-9 or toggles < 0.0:
                raise InputError(f"{path}:{number}: duty {duty} or toggle rate {toggles} out of range")
            name = re.sub(r"\\(.)", r"\1", match.group("name"))
            if name in activity:
                raise InputError(f"{path}:{number}: {name} appears twice")
            activity[name] = (toggles, min(duty, 1.0))
    if not activity:
        raise InputError(f"{path}: no activity line")
    return activity


def unit_of(instance):
    if "." not in instance:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", instance.rsplit(".", 1)[0])


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Share of workload cycles in which each clock gate stops "
                                                 "its registers, and the register-weighted mean by group.")
    parser.add_argument("netlist", help="flat netlist, as judged by the power run")
    parser.add_argument("activity", help="activity.tcl of the workload run on the same netlist")
    parser.add_argument("--group-by", choices=("group", "unit"), default="group",
                        help="summarize by power group or by unit path with indices starred")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        activity = read_activity(args.activity)
        group = groups_of(netlist)

        # GATES
        gates = sorted(instance for instance, cell in netlist.cells.items() if GATE_CELL.match(cell))
        if not gates:
            raise InputError(f"no clock gate in {args.netlist}")
        enable_low = {}
        scan_high = {}
        above = {}
        for gate in gates:
            if f"{gate}.ENA" not in activity:
                raise InputError(f"clock gate {gate} ({netlist.cells[gate]}) has no activity line for ENA "
                                 f"in {args.activity}")
            enable_low[gate] = 1.0 - activity[f"{gate}.ENA"][1]
            if f"{gate}.SE" in activity:
                scan_high[gate] = activity[f"{gate}.SE"][1]
            above[gate] = clock_source(netlist, gate)[1]

        # REGISTERS
        registers = sorted(instance for instance, cell in netlist.cells.items() if REGISTER_CELL.match(cell))
        if not registers:
            raise InputError(f"no register in {args.netlist}")
        behind = collections.defaultdict(list)
        stopped = {}
        chained = 0
        for register in registers:
            kind, source = clock_source(netlist, register)
            if kind == "port":
                stopped[register] = None
                continue
            behind[source].append(register)

            # Gates in series are all read, but their enables' overlap is not known from duty alone,
            # so the larger share stands as a lower bound of the time the clock is stopped.
            chain = [source]
            while above[chain[-1]] in enable_low:
                chain.append(above[chain[-1]])
                if len(chain) > len(gates):
                    raise InputError(f"clock gates in a loop above {source}")
            if len(chain) > 1:
                chained += 1
            stopped[register] = max(enable_low[gate] for gate in chain)
    except InputError as error:
        print(f"FAIL gate_efficiency: {error}")
        return 1

    # GATE TABLE
    def gate_group(gate):
        names = sorted({group[register] for register in behind[gate]})
        return "+".join(names) if names else group.get(gate, "other")

    width = max(len(gate) for gate in gates) + 2
    print(f"{'gate':<{width}}{'group':<24}{'registers':>10}{'enable low':>12}  clock from")
    for gate in sorted(gates, key=lambda gate: (-len(behind[gate]), gate)):
        print(f"{gate:<{width}}{gate_group(gate):<24}{len(behind[gate]):>10}"
              f"{100.0 * enable_low[gate]:>11.1f}%  {above[gate]}")
    print()

    # SUMMARY
    if args.group_by == "unit":
        key = unit_of
        names = sorted({unit_of(register) for register in registers})
        label, label_width = "unit", max(len(name) for name in names) + 2
    else:
        key = group.get
        present = {group[register] for register in registers}
        names = [name for name in ordered_groups(group.values()) if name in present]
        label, label_width = "group", 24
    rows = {name: collections.Counter() for name in names}
    for register in registers:
        row = rows[key(register)]
        row["registers"] += 1
        if stopped[register] is None:
            row["bare"] += 1
        else:
            row["gated"] += 1
            row["stopped"] += stopped[register]
    total = sum(rows.values(), collections.Counter())

    print(f"{label:<{label_width}}{'registers':>10}{'bare clock':>12}{'gated':>8}{'gated share':>13}"
          f"{'stopped':>9}{'stopped, gated':>16}")
    for name in names + ["total"]:
        row = total if name == "total" else rows[name]
        print(f"{name:<{label_width}}{row['registers']:>10}{row['bare']:>12}{row['gated']:>8}"
              f"{percent(row['gated'], row['registers']):>12.1f}%"
              f"{percent(row['stopped'], row['registers']):>8.1f}%"
              f"{percent(row['stopped'], row['gated']):>15.1f}%")
    print()

    # NOTES
    idle = sum(1 for gate in gates if not behind[gate])
    print(f"clock gates: {len(gates)}, {idle} with no register behind them")
    print(f"registers behind more than one gate: {chained}, taken at the larger enable-low share of their gates "
          "(a lower bound)")
    print("stopped: mean over registers of the share of workload cycles with the clock stopped (1 - duty of ENA "
          "at the gate), 0 on the bare clock")
    raised = [gate for gate, duty in scan_high.items() if duty > 0.0]
    if raised:
        print(f"gates with SE high in the workload: {len(raised)}, for at most "
              f"{100.0 * max(scan_high[gate] for gate in raised):.3f}% of it, which runs their clocks whatever ENA is")
    else:
        print(f"SE low throughout the workload at {len(scan_high)} of {len(gates)} gates"
              + ("" if len(scan_high) == len(gates) else ", the rest without an SE activity line"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
